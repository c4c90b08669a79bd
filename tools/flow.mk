# Tools of the flow and their command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Versions go into the content stamps, so that a new tool redoes its stages
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>&1 | head -n 1)
PNR_TOOL_VERSION := $(shell $(LAYPNR) -version 2>&1 | head -n 1)

# Layout: OpenROAD command line, read by the layout stages
PNR := PNR_THREADS=$(THREADS) $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)

# Per-net length bounds of the router, a command of the layout tool's own, sourced by the route stage
LENGTH_BOUND_TCL := tools/length_bound.tcl

# Timing by the tables alone for the hand-off views, a command of the layout tool's own
TABLE_TIMING_TCL := tools/table_timing.tcl

# Detailed route that returns the pins the router reports as walled in, for the functional ECO's route
WALLED_PINS_TCL := tools/walled_pins.tcl

# Synthesis
define run_synthesis
mkdir -p $(SYNTH_DIR)
rm -rf $(SYNTH_DIR)/stages
SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
SYNTH_LIBS="$(LIB_SS) $(SRAM_LIB_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
SYNTH_RC=$(LAYER_RC_TCL) SYNTH_DONT_USE=$(DONT_USE_LIST) SYNTH_RTL="$(RTL_FILES)" \
SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_SDC=$(SDC_FUNC) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# Synthesis's own timing lines, for the summary beside the netlist
define synthesis_timing_lines
grep -h -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
endef

# Equivalence of a netlist of the flow and the RTL, register by register
# Synthesis keeps every register under its name and polarity, and the RTL declares every register from bit 0,
# so the reference and the netlist name each register bit alike and the proof pairs them one to one. Values
# that the reference leaves open (x) must then be unreachable: golden_x stays free, so a netlist passes only
# if it agrees for every value of such an x. The run needs real paths below its working folder, and build/
# may be a link.
EQUIV_WALL_S ?= 1200
EQUIV_RESET_CYCLES ?= 8
EQUIV_IGNORED := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_2

# $(1) netlist, $(2) folder of the run; the exit status of the tool is kept in $(2)/status
define run_equivalence
test -n "$(realpath $(BUILD))"
rm -rf $(2) && mkdir -p $(2)/in
cp $(LIB_SS) $(SRAM_LIB_SS) $(2)/in/
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
$(GATESYN) ref --top $(TOP) --lib $(LIB_SS) --lib $(SRAM_LIB_SS) --remove-port scan_out \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
  || { tail -n 30 $(2)/ref.log; exit 1; }
grep -E '^(x|z|undriven|full_case|parallel_case) ' $(2)/in/ref.findings | sed 's/^/reference leaves open: /' || true
$(PYTHON) scripts/strip_ports.py $(1) $(2)/in/net.v scan_out
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: ['in/$(notdir $(LIB_SS))', 'in/$(notdir $(SRAM_LIB_SS))']"; \
  echo "mode: replace"; echo "registers: paired"; echo "golden_x: free"; echo "coarse_cells: true"; \
  echo "clock: [clk_pix, clk_fs, clk_apb]"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_pix_n: 0, rst_apb_n: 0}"; echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
  echo "ignored_cells: [$(subst $(space),$(comma) ,$(EQUIV_IGNORED))]"; echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; echo "hints: ['in/stages']"; \
  echo "report_json: 'report.json'"; echo "log_file: 'equiv.log'"; echo "trace_vcd: 'difference.vcd'"; } > $(2)/job.yaml
cd $(2) && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status; \
  grep -h 'Verdict' run.log | sed 's/.*\] //' | tee verdict.txt; echo "equivalence exit $$(cat status)"
endef

# Layout tool for the project's own checks, on their own thread budget
CHECK_THREADS ?= 2
PNR_CHECKS = PNR_THREADS=$(CHECK_THREADS) $(LAYPNR) -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Simulation in four states, for the project's own checks: $(1) file list, $(2) top, $(3) log, $(4) plusargs.
# Gate-level runs take the kit's functional cell models without their specify blocks.
SIM_THREADS ?= $(CHECK_THREADS)
SIM_TIMEOUT_S ?= 900
SIM = $(POPPY) sim --threads $(SIM_THREADS) --seed 1

define run_four_state
timeout $(SIM_TIMEOUT_S) $(SIM) --top $(2) -f $(1) $(4) > $(3) 2>&1
endef

define run_gate_sim
timeout $(SIM_TIMEOUT_S) $(SIM) -nospecify --top $(2) -f $(1) $(4) > $(3) 2>&1
endef

# Synthesis of an ECO's patch netlist: $(1) top module, $(2) folder, $(3) RTL files, $(4) SDC
define run_patch_synthesis
mkdir -p $(2)
PATCH_TOP=$(1) PATCH_OUT=$(2) PATCH_RTL="$(3)" PATCH_SDC=$(4) THREADS=$(THREADS) \
SYNTH_LIBS="$(LIB_SS) $(SRAM_LIB_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
SYNTH_RC=$(LAYER_RC_TCL) SYNTH_DONT_USE=$(DONT_USE_LIST) \
$(GATESYN) --run-record $(2)/run.json tools/synth_patch.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]' $(2)/synth.log || true
endef
