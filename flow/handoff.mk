# Hand-off views of the final layout, included by the Makefile after backend.mk

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SDC_MODES := func shift
STA ?= sta

HANDOFF_FUNC_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP).shift.$(corner).lib)
HANDOFF_LIBS := $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP).$(mode).$(corner).sdc))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v \
  $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff

MODEL_CHECKS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views_$(corner)/model_check_$(mode).txt))

handoff: $(HANDOFF_VIEWS) $(MODEL_CHECKS)
	$(CHECK_VIEWS)

# GDS and netlists as the final stage wrote them; the LEF abstract comes from the final stage itself
$(addprefix $(HANDOFF_DIR)/$(TOP).,gds v pg.v): $(HANDOFF_DIR)/$(TOP).%: $(BUILD)/final/$(TOP).%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# SPEF, timing and a Liberty model of each corner, each corner in a session of its own
define view_rule
$(HANDOFF_DIR)/$(TOP).$(1).lib $(HANDOFF_DIR)/$(TOP).$(1).spef &: $(BUILD)/final/$(TOP).odb flow/views.tcl $(SDC_FILES) \
    $(TABLE_TIMING_TCL)
	mkdir -p $(BUILD)/views_$(1)
	VIEW_CORNER=$(1) TABLE_TIMING_TCL=$(TABLE_TIMING_TCL) $(BACKEND_ENV) $(PNR) -log $(BUILD)/views_$(1)/views.log flow/views.tcl \
	  > $(BUILD)/views_$(1)/views.out 2>&1 || { grep -h 'ERROR\|Error' $(BUILD)/views_$(1)/views.out | tail -n 20; exit 1; }
	cat $(BUILD)/final/timing_$(1).rpt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

# Liberty model of the shift mode, in a session of its own on the SPEF of the corner
define shift_view_rule
$(HANDOFF_DIR)/$(TOP).shift.$(1).lib: $(HANDOFF_DIR)/$(TOP).$(1).spef $(BUILD)/final/$(TOP).odb flow/views.tcl $(SDC_FILES) \
    $(TABLE_TIMING_TCL)
	VIEW_MODE=shift VIEW_CORNER=$(1) TABLE_TIMING_TCL=$(TABLE_TIMING_TCL) $(BACKEND_ENV) $(PNR) -log $(BUILD)/views_$(1)/views_shift.log flow/views.tcl \
	  > $(BUILD)/views_$(1)/views_shift.out 2>&1 || { grep -h 'ERROR\|Error' $(BUILD)/views_$(1)/views_shift.out | tail -n 20; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call shift_view_rule,$(corner))))

# SDC of each mode and corner, with nothing sourced. Two fresh timer sessions then read the hand-off netlist and
# SPEF, one with the mode's own constraints and one with the written SDC, and the check compares the slack at
# every port and the timing setup report.
CORNER_LIBS_ss_100C_1v60 := $(LIB_SS) $(SRAM_LIB_SS)
CORNER_LIBS_tt_025C_1v80 := $(LIB_TT) $(SRAM_LIB_TT)
CORNER_LIBS_ff_n40C_1v95 := $(LIB_FF) $(SRAM_LIB_FF)

# $(1) mode, $(2) corner, $(3) SDC, $(4) 1 for the reference session
define sdc_check
CHECK_REFERENCE=$(4) CHECK_LIBS="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  CHECK_SPEF=$(HANDOFF_DIR)/$(TOP).$(2).spef CHECK_SDC=$(3) CHECK_TABLE=$(BUILD)/views_$(2)/ports_$(1).txt \
  $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/handoff_sdc_check.tcl
endef

define sdc_rule
$(HANDOFF_DIR)/$(TOP).$(1).$(2).sdc: $(BUILD)/final/$(TOP).odb $(HANDOFF_DIR)/$(TOP).$(2).spef $(HANDOFF_DIR)/$(TOP).v \
    flow/handoff_sdc.tcl scripts/port_slack.tcl scripts/handoff_sdc_check.tcl $(SDC_FILES) $(SIGNOFF_DIR)/sdc.tcl
	mkdir -p $(BUILD)/views_$(2)
	SDC_MODE=$(1) VIEW_CORNER=$(2) $(BACKEND_ENV) $(PNR) -log $(BUILD)/views_$(2)/sdc_$(1).log flow/handoff_sdc.tcl \
	  > $(BUILD)/views_$(2)/sdc_$(1).out 2>&1 || { grep -h 'ERROR\|Error' $(BUILD)/views_$(2)/sdc_$(1).out | tail -n 20; exit 1; }
	$(call sdc_check,$(1),$(2),constraints/$(1).sdc,1) > $(BUILD)/views_$(2)/sdc_reference_$(1).log 2>&1 \
	  || { tail -n 25 $(BUILD)/views_$(2)/sdc_reference_$(1).log; exit 1; }
	$(call sdc_check,$(1),$(2),$$@,0) > $(BUILD)/views_$(2)/sdc_check_$(1).log 2>&1 \
	  || { tail -n 25 $(BUILD)/views_$(2)/sdc_check_$(1).log; exit 1; }
	grep -A 2 '^$(TOP)' $(BUILD)/views_$(2)/sdc_check_$(1).log
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_rule,$(mode),$(corner)))))

# Liberty model against the block's own port timing. Two fresh timer sessions read the hand-off SDC of the
# mode and corner, one with the netlist and SPEF and one with a wrapper around the model cell, and the
# comparison writes its table into views_CORNER.
MODEL_LIB_func = $(HANDOFF_DIR)/$(TOP).$(1).lib
MODEL_LIB_shift = $(HANDOFF_DIR)/$(TOP).shift.$(1).lib

# $(1) block or model, $(2) mode, $(3) corner, $(4) model, $(5) table
define model_timing
MODEL_ROLE=$(1) MODEL_LIBS="$(CORNER_LIBS_$(3))" MODEL_LIBERTY=$(4) MODEL_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  MODEL_SPEF=$(HANDOFF_DIR)/$(TOP).$(3).spef MODEL_SDC=$(HANDOFF_DIR)/$(TOP).$(2).$(3).sdc MODEL_TABLE=$(5) \
  $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/model_timing.tcl
endef

# $(1) mode, $(2) corner, $(3) model, $(4) its timing table, $(5) result
define model_compare
$(PYTHON) scripts/model_check.py compare --block $(BUILD)/views_$(2)/model_block_$(1).txt --model $(4) \
  --sdc $(HANDOFF_DIR)/$(TOP).$(1).$(2).sdc --title "$(notdir $(3)) against the block, $(1) mode" --out $(5)
endef

define model_check_rule
$(BUILD)/views_$(2)/model_check_$(1).txt: $(call MODEL_LIB_$(1),$(2)) $(HANDOFF_DIR)/$(TOP).$(1).$(2).sdc \
    $(HANDOFF_DIR)/$(TOP).$(2).spef $(HANDOFF_DIR)/$(TOP).v scripts/model_timing.tcl scripts/port_slack.tcl scripts/model_check.py
	@rm -f $$@ $(BUILD)/views_$(2)/model_check_$(1).failed.txt
	$(call model_timing,block,$(1),$(2),,$(BUILD)/views_$(2)/model_block_$(1).txt) > $(BUILD)/views_$(2)/model_block_$(1).log 2>&1 \
	  || { tail -n 20 $(BUILD)/views_$(2)/model_block_$(1).log; exit 1; }
	$(call model_timing,model,$(1),$(2),$(call MODEL_LIB_$(1),$(2)),$(BUILD)/views_$(2)/model_cell_$(1).txt) \
	  > $(BUILD)/views_$(2)/model_cell_$(1).log 2>&1 || { tail -n 20 $(BUILD)/views_$(2)/model_cell_$(1).log; exit 1; }
	$(call model_compare,$(1),$(2),$(call MODEL_LIB_$(1),$(2)),$(BUILD)/views_$(2)/model_cell_$(1).txt,$$@.new) \
	  || { mv $$@.new $(BUILD)/views_$(2)/model_check_$(1).failed.txt; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_check_rule,$(mode),$(corner)))))
