# Hand-off views of the final layout, included by the Makefile after backend.mk. H_BUILD and H_DIR name the
# build folder whose final layout they come from and the folder they go to; an ECO's views are made by
# make handoff with its own pair.
H_BUILD ?= $(BUILD)
H_DIR ?= $(HANDOFF_DIR)
H_ENV = $(BACKEND_ENV) FLOW_BUILD_DIR=$(H_BUILD) HANDOFF_DIR=$(H_DIR)

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SDC_MODES := func shift

# The checks of the views time the block in fresh sessions of the flow's own timer, the one that writes the
# views, with the same timing by the tables. The standalone OpenSTA 3.1.0 passes no clock through a clock gate
# whose enable is held at 0 while its test enable is 1, as in the shift mode, and so leaves the registers
# behind such gates and the scan ports of chains that start or end there untimed.
BLOCK_TIMING_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
MODEL_TIMING_LEFS = $(TECH_LEF) $(H_DIR)/$(TOP).lef

HANDOFF_FUNC_LIBS := $(foreach corner,$(VIEW_CORNERS),$(H_DIR)/$(TOP).$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(H_DIR)/$(TOP).shift.$(corner).lib)
HANDOFF_LIBS := $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(H_DIR)/$(TOP).$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(H_DIR)/$(TOP).$(mode).$(corner).sdc))
HANDOFF_VIEWS := $(H_DIR)/$(TOP).gds $(H_DIR)/$(TOP).lef $(H_DIR)/$(TOP).v $(H_DIR)/$(TOP).pg.v \
  $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-views handoff-check

MODEL_CHECKS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(H_BUILD)/views_$(corner)/model_check_$(mode).txt))

# The views, and their checks against the block's own timing and against one another, which make signoff
# runs among the project's checks
handoff-views: $(HANDOFF_VIEWS)

handoff-check: $(HANDOFF_VIEWS) $(MODEL_CHECKS)
	$(CHECK_VIEWS)

handoff: handoff-check

# GDS and netlists as the final stage wrote them; the LEF abstract comes from the final stage itself
$(addprefix $(H_DIR)/$(TOP).,gds v pg.v): $(H_DIR)/$(TOP).%: $(H_BUILD)/final/$(TOP).%
	mkdir -p $(H_DIR)
	cp $< $@

# SPEF, timing and a Liberty model of each corner, each corner in a session of its own
define view_rule
$(H_DIR)/$(TOP).$(1).lib $(H_DIR)/$(TOP).$(1).spef &: $(H_BUILD)/final/$(TOP).odb flow/views.tcl $(SDC_FILES) \
    $(TABLE_TIMING_TCL)
	mkdir -p $(H_BUILD)/views_$(1)
	VIEW_CORNER=$(1) TABLE_TIMING_TCL=$(TABLE_TIMING_TCL) $(H_ENV) $(PNR) -log $(H_BUILD)/views_$(1)/views.log flow/views.tcl \
	  > $(H_BUILD)/views_$(1)/views.out 2>&1 || { grep -h 'ERROR\|Error' $(H_BUILD)/views_$(1)/views.out | tail -n 20; exit 1; }
	cat $(H_BUILD)/final/timing_$(1).rpt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

# Liberty model of the shift mode, in a session of its own on the SPEF of the corner
define shift_view_rule
$(H_DIR)/$(TOP).shift.$(1).lib: $(H_DIR)/$(TOP).$(1).spef $(H_BUILD)/final/$(TOP).odb flow/views.tcl $(SDC_FILES) \
    $(TABLE_TIMING_TCL)
	VIEW_MODE=shift VIEW_CORNER=$(1) TABLE_TIMING_TCL=$(TABLE_TIMING_TCL) $(H_ENV) $(PNR) -log $(H_BUILD)/views_$(1)/views_shift.log flow/views.tcl \
	  > $(H_BUILD)/views_$(1)/views_shift.out 2>&1 || { grep -h 'ERROR\|Error' $(H_BUILD)/views_$(1)/views_shift.out | tail -n 20; exit 1; }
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
CHECK_REFERENCE=$(4) CHECK_LEFS="$(BLOCK_TIMING_LEFS)" CHECK_LIBS="$(CORNER_LIBS_$(2))" \
  CHECK_NETLIST=$(H_DIR)/$(TOP).v CHECK_SPEF=$(H_DIR)/$(TOP).$(2).spef CHECK_SDC=$(3) \
  CHECK_TABLE=$(H_BUILD)/views_$(2)/ports_$(1).txt TABLE_TIMING_TCL=$(TABLE_TIMING_TCL) \
  $(PNR) scripts/handoff_sdc_check.tcl
endef

define sdc_rule
$(H_DIR)/$(TOP).$(1).$(2).sdc: $(H_BUILD)/final/$(TOP).odb $(H_DIR)/$(TOP).$(2).spef $(H_DIR)/$(TOP).v \
    flow/handoff_sdc.tcl scripts/port_slack.tcl scripts/handoff_sdc_check.tcl $(SDC_FILES) $(SIGNOFF_DIR)/sdc.tcl \
    $(TABLE_TIMING_TCL)
	mkdir -p $(H_BUILD)/views_$(2)
	SDC_MODE=$(1) VIEW_CORNER=$(2) $(H_ENV) $(PNR) -log $(H_BUILD)/views_$(2)/sdc_$(1).log flow/handoff_sdc.tcl \
	  > $(H_BUILD)/views_$(2)/sdc_$(1).out 2>&1 || { grep -h 'ERROR\|Error' $(H_BUILD)/views_$(2)/sdc_$(1).out | tail -n 20; exit 1; }
	$(call sdc_check,$(1),$(2),constraints/$(1).sdc,1) > $(H_BUILD)/views_$(2)/sdc_reference_$(1).log 2>&1 \
	  || { tail -n 25 $(H_BUILD)/views_$(2)/sdc_reference_$(1).log; exit 1; }
	$(call sdc_check,$(1),$(2),$$@,0) > $(H_BUILD)/views_$(2)/sdc_check_$(1).log 2>&1 \
	  || { tail -n 25 $(H_BUILD)/views_$(2)/sdc_check_$(1).log; exit 1; }
	grep -A 2 '^$(TOP)' $(H_BUILD)/views_$(2)/sdc_check_$(1).log
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_rule,$(mode),$(corner)))))

# Liberty model against the block's own port timing. Two fresh timer sessions read the hand-off SDC of the
# mode and corner, one with the netlist and SPEF and one with a wrapper around the model cell, and the
# comparison writes its table into views_CORNER.
MODEL_LIB_func = $(H_DIR)/$(TOP).$(1).lib
MODEL_LIB_shift = $(H_DIR)/$(TOP).shift.$(1).lib

# $(1) block or model, $(2) mode, $(3) corner, $(4) model, $(5) table
define model_timing
MODEL_ROLE=$(1) MODEL_LEFS="$(if $(4),$(MODEL_TIMING_LEFS),$(BLOCK_TIMING_LEFS))" MODEL_LIBS="$(CORNER_LIBS_$(3))" \
  MODEL_LIBERTY=$(4) MODEL_NETLIST=$(H_DIR)/$(TOP).v MODEL_SPEF=$(H_DIR)/$(TOP).$(3).spef \
  MODEL_SDC=$(H_DIR)/$(TOP).$(2).$(3).sdc MODEL_TABLE=$(5) TABLE_TIMING_TCL=$(TABLE_TIMING_TCL) \
  $(PNR) scripts/model_timing.tcl
endef

# $(1) mode, $(2) corner, $(3) model, $(4) its timing table, $(5) result
define model_compare
$(PYTHON) scripts/model_check.py compare --block $(H_BUILD)/views_$(2)/model_block_$(1).txt --model $(4) \
  --sdc $(H_DIR)/$(TOP).$(1).$(2).sdc --title "$(notdir $(3)) against the block, $(1) mode" --out $(5)
endef

define model_check_rule
$(H_BUILD)/views_$(2)/model_check_$(1).txt: $(call MODEL_LIB_$(1),$(2)) $(H_DIR)/$(TOP).$(1).$(2).sdc \
    $(H_DIR)/$(TOP).$(2).spef $(H_DIR)/$(TOP).v $(H_DIR)/$(TOP).lef scripts/model_timing.tcl scripts/port_slack.tcl \
    scripts/model_check.py $(TABLE_TIMING_TCL)
	@rm -f $$@ $(H_BUILD)/views_$(2)/model_check_$(1).failed.txt
	$(call model_timing,block,$(1),$(2),,$(H_BUILD)/views_$(2)/model_block_$(1).txt) > $(H_BUILD)/views_$(2)/model_block_$(1).log 2>&1 \
	  || { tail -n 20 $(H_BUILD)/views_$(2)/model_block_$(1).log; exit 1; }
	$(call model_timing,model,$(1),$(2),$(call MODEL_LIB_$(1),$(2)),$(H_BUILD)/views_$(2)/model_cell_$(1).txt) \
	  > $(H_BUILD)/views_$(2)/model_cell_$(1).log 2>&1 || { tail -n 20 $(H_BUILD)/views_$(2)/model_cell_$(1).log; exit 1; }
	$(call model_compare,$(1),$(2),$(call MODEL_LIB_$(1),$(2)),$(H_BUILD)/views_$(2)/model_cell_$(1).txt,$$@.new) \
	  || { mv $$@.new $(H_BUILD)/views_$(2)/model_check_$(1).failed.txt; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_check_rule,$(mode),$(corner)))))
