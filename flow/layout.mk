# Layout stages: floorplan, power grid, scan swap, placement. Included by the Makefile.

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)
LAYOUT_ENV = FLOW_BUILD_DIR=$(BUILD) SYNTH_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) \
  SLOW_LIB=$(LIB_SS) SRAM_SLOW_LIB=$(SRAM_LIB_SS) SRAM_LEF=$(SRAM_LEF) DONT_USE_TCL=$(DONT_USE_TCL) \
  TRACKS_TCL=$(TRACKS_TCL) LAYER_RC_TCL=$(LAYER_RC_TCL)
LAYOUT_COMMON := flow/setup.tcl flow/platform.tcl flow/regions.tcl $(BLOCK_SETTINGS) flow/layout.mk $(TECH_FILES)

.PHONY: floorplan pdn scan place layout-pictures check-floorplan check-floorplan-selftest check-floorplan-slot-selftest

floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

# Each stage's stamp covers its scripts, its inputs and the command line
define layout_stamp
	@mkdir -p $(dir $@)
	@$(STAMP) $@ --text "$(PNR_TOOL_VERSION)" --text "$(PNR) $(LAYOUT_ENV)" $(LAYOUT_COMMON) $(1)
endef

# Stage directory, script
define layout_run
	$(LAYOUT_ENV) $(PNR) -log $(BUILD)/$(1)/$(1).log $(2) > $(BUILD)/$(1)/$(1).out 2>&1 \
	  || { grep -h 'FLOW ERROR\|ERROR\|Error' $(BUILD)/$(1)/$(1).out | tail -n 20; exit 1; }
endef

$(BUILD)/floorplan/inputs.sha: $(TECH_FILES) FORCE
	$(call layout_stamp,$(FLOORPLAN_FILES) flow/scan.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(SDC_FILES))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call layout_run,floorplan,$(BLOCK_DIR)/floorplan.tcl)
	cat $(BUILD)/floorplan/floorplan.rpt

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call layout_stamp,flow/pdn.tcl $(BUILD)/floorplan/$(TOP).def $(BUILD)/floorplan/plan.tcl)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(call layout_run,pdn,flow/pdn.tcl)
	cat $(BUILD)/pdn/pdn.rpt

$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call layout_stamp,flow/scan.tcl $(BUILD)/pdn/$(TOP).def)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(call layout_run,scan,flow/scan.tcl)
	head -n 4 $(BUILD)/scan/scan.rpt

# PLACE_SEED draws the global placement anew, so that a change can be judged over several draws; the
# released layout leaves it empty, for the placer's own draw
PLACE_SEED ?=
export PLACE_SEED

$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(TOP).odb FORCE
	$(call layout_stamp,--text PLACE_SEED=$(PLACE_SEED) flow/place.tcl $(BUILD)/scan/$(TOP).def)

$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v &: $(BUILD)/place/inputs.sha
	$(call layout_run,place,flow/place.tcl)
	cat $(BUILD)/place/cells.rpt $(BUILD)/place/timing.rpt $(BUILD)/place/route_trial.rpt

# Pictures of the placed layout and of the trial route's congestion
layout-pictures: $(BUILD)/place/layout.png $(BUILD)/place/congestion.png

$(BUILD)/place/layout.png: $(BUILD)/place/$(TOP).def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ $(LAYOUT_ENV) \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BUILD)/place/layout_picture.log 2>&1

$(BUILD)/place/congestion.png: $(BUILD)/place/$(TOP).odb scripts/congestion_picture.py
	$(PYTHON) scripts/congestion_picture.py --plan $(BUILD)/floorplan/plan.json \
	  --report $(BUILD)/place/congestion.rpt --out $(BUILD)/place

# Floorplan check of the placed layout, and its self-test on a pin moved to the wrong edge
check-floorplan: $(BUILD)/place/$(TOP).def $(BUILD)/scan/$(TOP).odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --scan-def $(BUILD)/scan/$(TOP).def

check-floorplan-selftest: $(BUILD)/place/$(TOP).def $(BUILD)/scan/$(TOP).odb
	@mkdir -p $(BUILD)/check_floorplan
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --move-pin '$(FLOORPLAN_SELFTEST_PIN)' \
	  --write $(BUILD)/check_floorplan/pin_on_east_edge.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/check_floorplan/pin_on_east_edge.def \
	    --scan-def $(BUILD)/scan/$(TOP).def > $(BUILD)/check_floorplan/selftest.log 2>&1; then \
	  cat $(BUILD)/check_floorplan/selftest.log; echo "self-test failed: the check passed a pin on the wrong edge"; exit 1; \
	elif grep -q -F "FAIL: pin $(FLOORPLAN_SELFTEST_PIN)" $(BUILD)/check_floorplan/selftest.log; then \
	  grep "FAIL" $(BUILD)/check_floorplan/selftest.log; echo "self-test passed: the check refused the moved pin"; \
	else \
	  cat $(BUILD)/check_floorplan/selftest.log; echo "self-test failed: the check stopped for another reason"; exit 1; \
	fi

# The check of a derivative's die against its slot, on a copy of its settings whose slot is 10 um narrower
SLOT_SELFTEST_DIR := $(BUILD)/check_floorplan/slot

check-floorplan-slot-selftest: $(BUILD)/place/$(TOP).def $(BUILD)/scan/$(TOP).odb
	@mkdir -p $(SLOT_SELFTEST_DIR)
	printf 'source %s\nset outline_slot [list [expr {[lindex $$outline_slot 0] - 10.0}] [lindex $$outline_slot 1]]\n' \
	  $(abspath $(BLOCK_DIR)/setup.tcl) > $(SLOT_SELFTEST_DIR)/setup.tcl
	@if BLOCK_DIR=$(SLOT_SELFTEST_DIR) $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def \
	    --scan-def $(BUILD)/scan/$(TOP).def > $(SLOT_SELFTEST_DIR)/selftest.log 2>&1; then \
	  cat $(SLOT_SELFTEST_DIR)/selftest.log; echo "self-test failed: the check passed a die wider than its slot"; exit 1; \
	elif grep -q "^FAIL: die .* exceeds the slot" $(SLOT_SELFTEST_DIR)/selftest.log \
	    && [ $$(grep -c "^FAIL" $(SLOT_SELFTEST_DIR)/selftest.log) -eq 1 ]; then \
	  grep "FAIL" $(SLOT_SELFTEST_DIR)/selftest.log; echo "self-test passed: the check refused the die against the narrower slot"; \
	else \
	  cat $(SLOT_SELFTEST_DIR)/selftest.log; echo "self-test failed: the check stopped for another reason"; exit 1; \
	fi
