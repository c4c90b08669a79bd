# Functional ECO 1: the out-of-gamut count on the base's routed database (Functional ECO 1 in doc/).
# The base's RTL and scripts stay as they are; the ECO's patches go to a copy of the sources under build/,
# and its layout stages work in a folder of their own, starting from the base's final database.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SOURCES := $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/* model/*.py) $(shell find tests -type f) $(ECO1_PATCHES) signoff/pending \
  scripts/eco_sources.py

.PHONY: eco1-src eco1-cases-check

eco1-src: $(ECO1_DESIGN)

$(ECO1_DIR)/src.sha: FORCE
	@mkdir -p $(ECO1_DIR)
	@$(STAMP) $@ $(ECO1_SOURCES)

$(ECO1_DESIGN): $(ECO1_DIR)/src.sha
	$(PYTHON) scripts/eco_sources.py --patches $(ECO1_PATCHES) --out $(ECO1_SRC)

# The cases that the patches carry, against those that the patched model writes
eco1-cases-check: $(ECO1_DESIGN)
	$(PYTHON) scripts/eco_sources.py --patches $(ECO1_PATCHES) --out $(ECO1_DIR)/cases_check --regenerate
	diff -r $(ECO1_SRC)/tests/cases $(ECO1_DIR)/cases_check/tests/cases
	@echo "the ECO's cases equal those of its model"

# Patch netlist: the new unit and the read data change, synthesized with the block's settings
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_PATCH_NETLIST := $(ECO1_PATCH_DIR)/tmo_eco1_patch.v
ECO1_PATCH_RTL = $(ECO1_SRC)/rtl/tmo_sync.sv $(ECO1_SRC)/rtl/tmo_gamut_count.sv eco/eco1/tmo_eco1_patch.sv

$(ECO1_PATCH_DIR)/inputs.sha: $(ECO1_DESIGN) $(TECH_FILES) FORCE
	@mkdir -p $(ECO1_PATCH_DIR)
	@$(STAMP) $@ --text "$(SYNTH_TOOL_VERSION)" --text "$(THREADS)" tools/synth_patch.tcl eco/eco1/patch.sdc \
	  $(ECO1_PATCH_RTL) $(LIB_SS) $(TECH_LEF) $(CELL_LEF) $(LAYER_RC_TCL) $(DONT_USE_LIST)

$(ECO1_PATCH_NETLIST): $(ECO1_PATCH_DIR)/inputs.sha
	$(call run_patch_synthesis,tmo_eco1_patch,$(ECO1_PATCH_DIR),$(ECO1_PATCH_RTL),eco/eco1/patch.sdc)
	$(PYTHON) scripts/cell_report.py $@ $(LIB_SS) $(SRAM_LIB_SS) > $(ECO1_PATCH_DIR)/cell_count.txt
	head -n 1 $(ECO1_PATCH_DIR)/cell_count.txt

.PHONY: eco1-patch
eco1-patch: $(ECO1_PATCH_NETLIST)

# The patched RTL synthesized whole, with the base's recipe. It names the patch's registers in the layout and
# is the reference of make equiv-eco1.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_DESIGN) $(TECH_FILES) FORCE
	@$(shell mkdir -p $(ECO1_SYNTH_DIR))$(file >$(ECO1_SYNTH_DIR)/recipe.txt,$(value run_synthesis))
	@$(STAMP) $@ --text "$(SYNTH_TOOL_VERSION)" --text "$(THREADS)" tools/synth.tcl $(ECO1_SYNTH_DIR)/recipe.txt \
	  $(ECO1_DESIGN) $(ECO1_RTL_FILES) $(SDC_FILES) $(SIGNOFF_DIR)/sdc.tcl $(LIB_SS) $(SRAM_LIB_SS) $(TECH_LEF) \
	  $(CELL_LEF) $(SRAM_LEF) $(LAYER_RC_TCL) $(DONT_USE_LIST)

$(ECO1_SYNTH_NETLIST): SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_NETLIST): RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	$(run_synthesis)
	$(PYTHON) scripts/cell_report.py $@ $(LIB_SS) $(SRAM_LIB_SS) > $(ECO1_SYNTH_DIR)/cell_count.txt
	head -n 1 $(ECO1_SYNTH_DIR)/cell_count.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_NETLIST)

# Layout: the ECO on the base's final database (flow/eco1.tcl), which repairs its own new cells and nets and
# guards the antennas that the sign-off's check finds, then the base's final stage (flow/finish.tcl) on the
# ECO's folder. The base's timing and antenna ECO (flow/eco.tcl) is not run: it legalizes every cell, and on a
# first trial it moved 39 base cells and resized one.
ECO1_ENV = $(BACKEND_ENV) FLOW_BUILD_DIR=$(ECO1_DIR) HANDOFF_DIR=$(ECO1_DIR)/handoff ECO_BASE_DIR=$(BUILD) \
  ECO_PATCH_NETLIST=$(ECO1_PATCH_NETLIST) ECO_SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) ECO_CONNECTIONS=eco/eco1/connections.tcl WALLED_PINS_TCL=$(WALLED_PINS_TCL) \
  ECO_ANTENNA_TECH_LEF=$(SIGNOFF_LEF_DIR)/sky130_fd_sc_hd.tlef ECO_ANTENNA_CELL_LEF=$(SIGNOFF_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
  ECO_ANTENNA_TIMER=$(OPENROAD)
ECO1_BASE_FILES := $(BUILD)/final/$(TOP).odb $(BUILD)/stitch/chains.txt $(HANDOFF_DIR)/$(TOP).ss_100C_1v60.spef \
  $(HANDOFF_DIR)/$(TOP).ff_n40C_1v95.spef

define eco1_stamp
	@mkdir -p $(dir $@)
	@$(STAMP) $@ --text "$(PNR_TOOL_VERSION)" --text "$(PNR) $(ECO1_ENV)" $(BACKEND_COMMON) flow/eco1.mk $(1)
endef

# Stage directory, script
define eco1_run
	$(ECO1_ENV) $(PNR) -log $(ECO1_DIR)/$(1)/$(1).log $(2) > $(ECO1_DIR)/$(1)/$(1).out 2>&1 \
	  || { grep -h 'FLOW ERROR\|ERROR\|Error' $(ECO1_DIR)/$(1)/$(1).out | tail -n 20; exit 1; }
endef

.PHONY: eco1-layout eco1-gds
eco1-layout: $(ECO1_DIR)/final/$(TOP).odb
eco1-gds: $(ECO1_DIR)/final/$(TOP).gds

$(ECO1_DIR)/eco/inputs.sha: $(ECO1_PATCH_NETLIST) $(ECO1_SYNTH_NETLIST) $(ECO1_BASE_FILES) FORCE
	$(call eco1_stamp,flow/eco1.tcl flow/eco_patch.tcl $(WALLED_PINS_TCL) eco/eco1/connections.tcl scripts/antenna_nets.tcl $(ECO1_PATCH_NETLIST) $(ECO1_SYNTH_NETLIST) $(BUILD)/final/$(TOP).def \
	  $(BUILD)/stitch/chains.txt $(LIB_FF) $(SRAM_LIB_FF))

$(ECO1_DIR)/eco/$(TOP).odb $(ECO1_DIR)/eco/$(TOP).def $(ECO1_DIR)/eco/chains.txt &: $(ECO1_DIR)/eco/inputs.sha
	$(call eco1_run,eco,flow/eco1.tcl)
	cat $(ECO1_DIR)/eco/eco.rpt

# The base's final stage reads the database of a second ECO pass, which the functional ECO does not have
$(ECO1_DIR)/eco2/$(TOP).odb $(ECO1_DIR)/eco2/$(TOP).def &: $(ECO1_DIR)/eco/$(TOP).odb $(ECO1_DIR)/eco/$(TOP).def
	mkdir -p $(ECO1_DIR)/eco2
	cp $(ECO1_DIR)/eco/$(TOP).odb $(ECO1_DIR)/eco/$(TOP).def $(ECO1_DIR)/eco2/

$(ECO1_DIR)/final/inputs.sha: $(ECO1_DIR)/eco2/$(TOP).odb FORCE
	$(call eco1_stamp,flow/finish.tcl $(ECO1_DIR)/eco2/$(TOP).def)

$(ECO1_DIR)/final/$(TOP).odb $(ECO1_DIR)/final/$(TOP).def $(ECO1_DIR)/final/$(TOP).v $(ECO1_DIR)/final/$(TOP).pg.v \
    $(ECO1_DIR)/handoff/$(TOP).lef &: $(ECO1_DIR)/final/inputs.sha
	mkdir -p $(ECO1_DIR)/handoff
	$(call eco1_run,final,flow/finish.tcl)
	cat $(ECO1_DIR)/final/final.rpt

$(ECO1_DIR)/final/antenna_pins.txt: $(ECO1_DIR)/final/$(TOP).def scripts/antenna_nets.tcl
	$(call antenna_check,$<,$(ECO1_DIR)/final/antenna.rpt,$@)

$(ECO1_DIR)/final/$(TOP).gds: $(ECO1_DIR)/final/$(TOP).def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --lef $(KIT_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --map $(KIT_LAYER_MAP) --gds $(KIT_CELL_GDS) $(KIT_SRAM_GDS) --out $@ > $(ECO1_DIR)/final/gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/final/gds.log; exit 1; }
	tail -n 1 $(ECO1_DIR)/final/gds.log

# The ECO's synthesized reference, which the sign-off's equivalence check compares the ECO's final netlist
# with: the base's synthesized netlist, which the layout still carries, with the patch netlist wired in by the
# ECO's connections. A fresh synthesis of the whole patched RTL builds the chroma multipliers differently,
# and the check could not pair 42 of their registers.
ECO1_NETLIST := $(ECO1_DIR)/netlist/$(TOP).v

.PHONY: eco1-netlist
eco1-netlist: $(ECO1_NETLIST)

$(ECO1_DIR)/netlist/inputs.sha: $(ECO1_PATCH_NETLIST) $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call eco1_stamp,flow/eco1_netlist.tcl flow/eco_patch.tcl eco/eco1/connections.tcl $(ECO1_PATCH_NETLIST) \
	  $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST))

$(ECO1_NETLIST): $(ECO1_DIR)/netlist/inputs.sha
	$(call eco1_run,netlist,flow/eco1_netlist.tcl)
	cat $(ECO1_DIR)/netlist/netlist.rpt

# The ECO's final netlist against the patched RTL, register by register
EQUIV_ECO1_DIR = $(realpath $(BUILD))/eco1/equiv_final

.PHONY: equiv-eco1 eco1-checks
equiv-eco1: RTL_FILES = $(ECO1_RTL_FILES)
equiv-eco1: SYNTH_DIR := $(ECO1_SYNTH_DIR)
equiv-eco1: $(ECO1_DIR)/final/$(TOP).v $(ECO1_SYNTH_NETLIST)
	$(call run_equivalence,$(ECO1_DIR)/final/$(TOP).v,$(EQUIV_ECO1_DIR))
	test "$$(cat $(EQUIV_ECO1_DIR)/status)" -eq 0

# The project's own checks that apply to the ECO's layout: scan flush over the chains at their new lengths,
# the four-state reset check on its netlist, the floorplan check and the exception report on its DEF. The RC
# correlation, its diagnosis, the stage margins and the route growth judge the flow's stages from placement
# to routing, which the ECO does not run again.
ECO1_CHECK_VARS = CHECKS_DIR=$(ECO1_DIR)/checks SCAN_NETLIST=$(ECO1_DIR)/final/$(TOP).v SCAN_CHAINS=$(ECO1_DIR)/eco/chains.txt \
  RESET_NETLIST=$(ECO1_DIR)/final/$(TOP).v EXCEPTION_DEF=$(ECO1_DIR)/final/$(TOP).def

eco1-checks: $(ECO1_DIR)/final/$(TOP).v $(ECO1_DIR)/eco/chains.txt
	status=0; for check in equiv-eco1 scan-flush reset-xcheck exception-report; do \
	  $(MAKE) $$check $(ECO1_CHECK_VARS) || status=1; done; \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO1_DIR)/final/$(TOP).def --scan-def $(BUILD)/scan/$(TOP).def || status=1; \
	test $$status -eq 0

# Hand-off views of the ECO'd block, by the base's rules on the ECO's folder
.PHONY: eco1-handoff eco1-backend
eco1-handoff: $(ECO1_DIR)/final/$(TOP).odb $(ECO1_DIR)/final/$(TOP).gds
	$(MAKE) handoff H_BUILD=$(ECO1_DIR) H_DIR=$(ECO1_DIR)/handoff

eco1-backend: $(ECO1_DIR)/final/$(TOP).gds $(ECO1_DIR)/final/antenna_pins.txt eco1-handoff $(ECO1_NETLIST)
