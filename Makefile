# ictcp_tmo build. Stages are redone when the content of their inputs changes (scripts/stamp.py).

TOP := ictcp_tmo
CONFIG := $(TOP)
BLOCK_DIR := flow/$(CONFIG)
include $(BLOCK_DIR)/block.mk
BUILD := build
THREADS ?= 8
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A
SIGNOFF_DIR ?= /opt/signoff
DESIGN_JSON ?= design.json
LAYOUT_MK ?= flow/layout.mk
OPENROAD ?= openroad
export TOP PDK_ROOT BLOCK_DIR

STAMP := $(PYTHON) scripts/stamp.py
space := $(empty) $(empty)
comma := ,

.DELETE_ON_ERROR:
.PHONY: all tech synth equiv equiv-final equiv-selftest rtl-check early bench-sim ci FORCE
all: place

# Kit views
KIT_CELLS := $(KIT)/libs.ref/sky130_fd_sc_hd
KIT_LIB := $(KIT_CELLS)/lib/sky130_fd_sc_hd__
KIT_TECH_LEF := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef
KIT_TRACKS := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
KIT_RC_RULES := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
KIT_SRAM_LIB := $(KIT)/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
KIT_SRAM_LEF := $(KIT)/libs.ref/sky130_sram_macros/lef/$(SRAM).lef

# Technology set-up, copied and derived from the kit at run time
TECH_DIR := $(BUILD)/tech
TECH_LEF := $(TECH_DIR)/sky130_fd_sc_hd__nom.tlef
LIB_SS := $(TECH_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TT := $(TECH_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FF := $(TECH_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LEF := $(TECH_DIR)/$(SRAM).lef
SRAM_LIB_SS := $(TECH_DIR)/sram_ss.lib
SRAM_LIB_TT := $(TECH_DIR)/sram_tt.lib
SRAM_LIB_FF := $(TECH_DIR)/sram_ff.lib
DONT_USE_LIST := $(TECH_DIR)/dont_use.txt
DONT_USE_TCL := $(TECH_DIR)/dont_use.tcl
TRACKS_TCL := $(TECH_DIR)/tracks.tcl
LAYER_RC_TCL := $(TECH_DIR)/layer_rc.tcl
TECH_FILES := $(TECH_LEF) $(LIB_SS) $(LIB_TT) $(LIB_FF) $(SRAM_LEF) $(SRAM_LIB_SS) $(SRAM_LIB_TT) $(SRAM_LIB_FF) \
              $(DONT_USE_LIST) $(DONT_USE_TCL) $(TRACKS_TCL) $(LAYER_RC_TCL)
# Pre-route RC fitted on a routed layout of this block (make rc-fit)
RC_FITTED := flow/tech/rc_fitted.txt
TECH_SOURCES := $(wildcard flow/tech/*.py) $(RC_FITTED) $(KIT_TECH_LEF) $(KIT_LIB)ss_100C_1v60.lib $(KIT_LIB)tt_025C_1v80.lib \
                $(KIT_LIB)ff_n40C_1v95.lib $(KIT_TRACKS) $(KIT_RC_RULES) $(KIT_SRAM_LIB) $(KIT_SRAM_LEF)

tech: $(TECH_FILES)

# Names under which the layout scripts read the set-up
SLOW_LIB := $(LIB_SS)
SRAM_SLOW_LIB := $(SRAM_LIB_SS)
export TECH_DIR TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB SRAM_SLOW_LIB DONT_USE_TCL TRACKS_TCL LAYER_RC_TCL

$(TECH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(TECH_SOURCES)

$(TECH_FILES) &: $(TECH_DIR)/inputs.sha
	mkdir -p $(TECH_DIR)
	cp $(KIT_TECH_LEF) $(TECH_LEF)
	cp $(KIT_LIB)ss_100C_1v60.lib $(LIB_SS)
	cp $(KIT_LIB)tt_025C_1v80.lib $(LIB_TT)
	cp $(KIT_LIB)ff_n40C_1v95.lib $(LIB_FF)
	$(PYTHON) flow/tech/dont_use.py --lib $(LIB_TT) --out $(TECH_DIR)
	$(PYTHON) flow/tech/tracks.py --tracks $(KIT_TRACKS) --lef $(TECH_LEF) --out $(TRACKS_TCL)
	$(PYTHON) flow/tech/rc.py --rules $(KIT_RC_RULES) --lef $(TECH_LEF) --fit $(RC_FITTED) --tcl $(LAYER_RC_TCL) \
	  --table $(TECH_DIR)/layer_rc.txt
	$(PYTHON) flow/tech/sram_views.py --macro $(SRAM) --macro-lib $(KIT_SRAM_LIB) --macro-lef $(KIT_SRAM_LEF) \
	  --slow $(LIB_SS) --typical $(LIB_TT) --fast $(LIB_FF) --out $(TECH_DIR)

# Tools
include tools/flow.mk

# Sources
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Synthesis; SYNTH_PARAMETERS overrides parameters of the top for a size study (KNOTS=12)
SYNTH_PARAMETERS ?=
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNTH_NETLIST

synth: $(SYNTH_NETLIST)

# The stamp takes the synthesis recipe as written, so that edits elsewhere in the tools' include redo nothing
$(SYNTH_DIR)/inputs.sha: $(TECH_FILES) FORCE
	@$(shell mkdir -p $(SYNTH_DIR))$(file >$(SYNTH_DIR)/recipe.txt,$(value run_synthesis))
	@$(STAMP) $@ --text "$(SYNTH_TOOL_VERSION)" --text "$(THREADS)" --text "$(SYNTH_PARAMETERS)" tools/synth.tcl $(SYNTH_DIR)/recipe.txt $(DESIGN_JSON) \
	  $(RTL_FILES) $(SDC_FILES) $(SIGNOFF_DIR)/sdc.tcl $(LIB_SS) $(SRAM_LIB_SS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  $(LAYER_RC_TCL) $(DONT_USE_LIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(run_synthesis)
	$(PYTHON) scripts/cell_report.py $@ $(LIB_SS) $(SRAM_LIB_SS) > $(SYNTH_DIR)/cell_count.txt
	head -n 1 $(SYNTH_DIR)/cell_count.txt
	for mode in func shift; do \
	  TIMING_LIBS="$(LIB_SS) $(SRAM_LIB_SS)" NETLIST=$@ SDC=constraints/$$mode.sdc \
	    $(OPENROAD) -no_init -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing_$$mode.txt 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/timing_$$mode.txt; exit 1; }; \
	  grep '^constraints of' $(SYNTH_DIR)/timing_$$mode.txt; \
	done
	$(synthesis_timing_lines) > $(SYNTH_DIR)/timing_summary.txt
	grep -E '^Path from' $(SYNTH_DIR)/estimate.txt >> $(SYNTH_DIR)/timing_summary.txt

# Layout: floorplan, power grid, scan, placement
# The project's own checks that make signoff runs after the sign-off command, with the report that reads
# where the RC correlation's estimate and extraction part
OWN_CHECKS := equiv-final check-floorplan scan-flush reset-xcheck rc-correlation rc-diagnosis stage-margins \
  route-growth exception-report handoff-check $(BLOCK_CHECKS)

include $(LAYOUT_MK)
include flow/backend.mk
include flow/handoff.mk
include flow/signoff.mk
include flow/checks.mk
include flow/eco1.mk
include flow/compact.mk
include flow/pictures.mk

# The floorplan stamp hashes the netlist, so synthesis must run first
$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST)

PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v
PLACED_DEF ?= $(BUILD)/place/$(TOP).def

# Equivalence of the flow's netlists and the RTL: CI proves the placed netlist, make signoff the final one.
# The self-test proves a copy of the placed netlist with one gate changed, and passes only on a difference
# with its trace.
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
EQUIV_PLACE_DIR = $(realpath $(BUILD))/equiv_place
EQUIV_FINAL_DIR = $(realpath $(BUILD))/equiv_final
EQUIV_SELFTEST_DIR = $(realpath $(BUILD))/equiv_selftest
EQUIV_SELFTEST_CELLS := sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 u_lms_matrix.
RTL_CHECK_DIR := $(BUILD)/signoff_rtl

equiv: $(PLACED_NETLIST)
	$(call run_equivalence,$(PLACED_NETLIST),$(EQUIV_PLACE_DIR))
	test "$$(cat $(EQUIV_PLACE_DIR)/status)" -eq 0

equiv-final: $(FINAL_NETLIST)
	$(call run_equivalence,$(FINAL_NETLIST),$(EQUIV_FINAL_DIR))
	test "$$(cat $(EQUIV_FINAL_DIR)/status)" -eq 0

equiv-selftest: $(PLACED_NETLIST)
	mkdir -p $(BUILD)/equiv_selftest_netlist
	$(PYTHON) scripts/swap_cell.py $(PLACED_NETLIST) $(BUILD)/equiv_selftest_netlist/$(TOP).v $(EQUIV_SELFTEST_CELLS)
	$(call run_equivalence,$(BUILD)/equiv_selftest_netlist/$(TOP).v,$(EQUIV_SELFTEST_DIR))
	test "$$(cat $(EQUIV_SELFTEST_DIR)/status)" -eq 1 && test -s $(EQUIV_SELFTEST_DIR)/difference.vcd
	grep -h -m 3 -i 'differ' $(EQUIV_SELFTEST_DIR)/run.log
	@echo "self-test passed: the changed netlist was refused with a trace"

# The sign-off command's RTL check on the placed layout, for a look between layouts
rtl-check: $(PLACED_DEF) $(SYNTH_NETLIST)
	signoff run signoff/$(CONFIG).toml --only rtl -j $(THREADS) -D layout_def=$(PLACED_DEF) --out $(RTL_CHECK_DIR)

# Early sign-off: constraints and taps of the placed layout
early: $(PLACED_DEF)
	signoff run signoff/$(CONFIG).toml --early $(PLACED_DEF)

# The bench's runs in the team's four-state simulator, beside the sign-off's own runs
BENCH_SIM_DIR := $(BUILD)/bench_sim

bench-sim:
	sh scripts/sim_models.sh $(BENCH_SIM_DIR)/models
	SIM="$(SIM)" $(PYTHON) scripts/bench_sim.py --models $(BENCH_SIM_DIR)/models --out $(BENCH_SIM_DIR)

# Continuous integration, the README's test command. The steps run in this order and the first failure
# ends the run.
ci:
	$(PYTHON) model/test_model.py
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage
	$(MAKE) bench-sim
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-selftest
	$(MAKE) equiv equiv-selftest
	$(MAKE) early
	$(MAKE) eco1-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff_eco1_ci
	signoff run signoff/$(TOP)_compact.toml --only lock,design --out $(BUILD)/signoff_compact_ci
	$(MAKE) compact-place
	$(MAKE) compact-check-floorplan compact-check-floorplan-slot-selftest compact-early
