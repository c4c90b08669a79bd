# Back-end stages: scan stitching, clock trees, routing, ECO, fill and GDS.
# Included by the Makefile after the layout stages, and ahead of the hand-off views (handoff.mk).

BACKEND_COMMON := flow/setup.tcl flow/platform.tcl flow/regions.tcl flow/backend.tcl $(BLOCK_SETTINGS) flow/backend.mk \
  $(TECH_FILES)
HANDOFF_DIR := $(BUILD)/handoff
BACKEND_ENV = $(LAYOUT_ENV) FAST_LIB=$(LIB_FF) SRAM_FAST_LIB=$(SRAM_LIB_FF) HANDOFF_DIR=$(HANDOFF_DIR) \
  LENGTH_BOUND_TCL=$(LENGTH_BOUND_TCL)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Stages and their results
.PHONY: stitch cts route eco eco2 final gds backend

stitch: $(BUILD)/stitch/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
eco2: $(BUILD)/eco2/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
backend: gds handoff-views $(BUILD)/final/antenna_pins.txt

define backend_stamp
	@mkdir -p $(dir $@)
	@$(STAMP) $@ --text "$(PNR_TOOL_VERSION)" --text "$(PNR) $(BACKEND_ENV)" $(BACKEND_COMMON) $(1)
endef

# Stage directory, script; the log goes beside the stage's results
define backend_run
	$(BACKEND_ENV) $(PNR) -log $(BUILD)/$(1)/$(1).log $(2) > $(BUILD)/$(1)/$(1).out 2>&1 \
	  || { grep -h 'FLOW ERROR\|ERROR\|Error' $(BUILD)/$(1)/$(1).out | tail -n 20; exit 1; }
endef

$(BUILD)/stitch/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call backend_stamp,flow/stitch.tcl flow/scan.tcl $(BUILD)/place/$(TOP).def)

$(BUILD)/stitch/$(TOP).odb $(BUILD)/stitch/$(TOP).def $(BUILD)/stitch/chains.txt &: $(BUILD)/stitch/inputs.sha
	$(call backend_run,stitch,flow/stitch.tcl)
	cat $(BUILD)/stitch/stitch.rpt

$(BUILD)/cts/inputs.sha: $(BUILD)/stitch/$(TOP).odb FORCE
	$(call backend_stamp,flow/cts.tcl $(CLOCK_SETTINGS) flow/scan.tcl $(BUILD)/stitch/$(TOP).def $(LIB_FF) $(SRAM_LIB_FF))

$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).def &: $(BUILD)/cts/inputs.sha
	$(call backend_run,cts,flow/cts.tcl)
	cat $(BUILD)/cts/cts.rpt

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call backend_stamp,flow/route.tcl $(LENGTH_BOUND_TCL) $(BUILD)/cts/$(TOP).def $(LIB_FF) $(SRAM_LIB_FF))

$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def &: $(BUILD)/route/inputs.sha
	$(call backend_run,route,flow/route.tcl)
	cat $(BUILD)/route/route.rpt

# Sign-off reads the DEF with the flow platform's LEFs, and its antenna check then faults nets that the
# router's own check passes. The same check lists them for the ECO, and again on the final layout.
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_LEF_DIR ?= $(FLOW_HOME)/platforms/sky130hd/lef

define antenna_check
	TECH_LEF_FILE=$(SIGNOFF_LEF_DIR)/sky130_fd_sc_hd.tlef CELL_LEF_FILE=$(SIGNOFF_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  MACRO_LEF_FILE=$(SRAM_LEF) ROUTED_DEF=$(1) ANTENNA_REPORT=$(2) ANTENNA_PINS=$(3) \
	  $(OPENROAD) -no_init -exit scripts/antenna_nets.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -n 20 $(basename $(2)).log; exit 1; }
	tail -n 1 $(basename $(2)).log
endef

$(BUILD)/eco/antenna_pins.txt: $(BUILD)/route/$(TOP).def scripts/antenna_nets.tcl
	mkdir -p $(dir $@)
	$(call antenna_check,$<,$(BUILD)/eco/antenna_route.rpt,$@)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb $(BUILD)/eco/antenna_pins.txt FORCE
	$(call backend_stamp,flow/eco.tcl $(ECO_SETTINGS) $(BUILD)/route/$(TOP).def $(BUILD)/eco/antenna_pins.txt $(LIB_FF) $(SRAM_LIB_FF))

$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def &: $(BUILD)/eco/inputs.sha
	$(call backend_run,eco,flow/eco.tcl)
	cat $(BUILD)/eco/eco.rpt

# A second ECO pass on the first one's result, for the antenna faults that its new wires brought
$(BUILD)/eco2/antenna_pins.txt: $(BUILD)/eco/$(TOP).def scripts/antenna_nets.tcl
	mkdir -p $(dir $@)
	$(call antenna_check,$<,$(BUILD)/eco2/antenna_route.rpt,$@)

$(BUILD)/eco2/inputs.sha: $(BUILD)/eco/$(TOP).odb $(BUILD)/eco2/antenna_pins.txt FORCE
	$(call backend_stamp,flow/eco.tcl $(ECO_SETTINGS) $(BUILD)/eco/$(TOP).def $(BUILD)/eco2/antenna_pins.txt $(LIB_FF) $(SRAM_LIB_FF))

$(BUILD)/eco2/$(TOP).odb $(BUILD)/eco2/$(TOP).def &: $(BUILD)/eco2/inputs.sha
	ECO_FROM=eco ECO_STAGE=eco2 $(call backend_run,eco2,flow/eco.tcl)
	cat $(BUILD)/eco2/eco.rpt

$(BUILD)/final/inputs.sha: $(BUILD)/eco2/$(TOP).odb FORCE
	$(call backend_stamp,flow/finish.tcl $(BUILD)/eco2/$(TOP).def)

$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).pg.v \
    $(HANDOFF_DIR)/$(TOP).lef &: $(BUILD)/final/inputs.sha
	mkdir -p $(HANDOFF_DIR)
	$(call backend_run,final,flow/finish.tcl)
	cat $(BUILD)/final/final.rpt

$(BUILD)/final/antenna_pins.txt: $(BUILD)/final/$(TOP).def scripts/antenna_nets.tcl
	$(call antenna_check,$<,$(BUILD)/final/antenna.rpt,$@)

# GDS: the kit's cell and SRAM layouts merged into the streamed DEF
KIT_CELL_GDS := $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds
KIT_SRAM_GDS := $(KIT)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
KIT_LAYER_MAP := $(KIT)/libs.tech/klayout/tech/sky130A.map

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --lef $(KIT_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --map $(KIT_LAYER_MAP) --gds $(KIT_CELL_GDS) $(KIT_SRAM_GDS) --out $@ > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }
	tail -n 1 $(BUILD)/final/gds.log

# Picture of the routed layout, beside the placed one of layout-pictures
layout-pictures: $(BUILD)/final/layout.png

$(BUILD)/final/layout.png: $(BUILD)/final/$(TOP).def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ $(BACKEND_ENV) \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BUILD)/final/picture.log 2>&1
