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

# Equivalence: the placed netlist against the RTL
# The run needs real paths below its working folder, and build/ may be a link.
EQUIV_WALL_S ?= 3600
EQUIV_RESET_CYCLES ?= 8
EQUIV_IGNORED := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_2

# Job keys that both equivalence runs share, after their input_paths; $(1) is the run's wall-clock budget
equivalence_job_keys = echo "verilog_design1_top: '$(TOP)'"; echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: ['in/$(notdir $(LIB_SS))', 'in/$(notdir $(SRAM_LIB_SS))']"; echo "mode: replace"; \
  echo "clock: [clk_pix, clk_fs, clk_apb]"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_pix_n: 0, rst_apb_n: 0}"; echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
  echo "ignored_cells: [$(subst $(space),$(comma) ,$(EQUIV_IGNORED))]"; echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(1)"; echo "report_json: 'report.json'"; echo "log_file: 'equiv.log'"

define run_equivalence
test -n "$(realpath $(BUILD))"
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
cp $(LIB_SS) $(SRAM_LIB_SS) $(EQUIV_DIR)/in/
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
$(GATESYN) ref --top $(TOP) --lib $(LIB_SS) --lib $(SRAM_LIB_SS) --remove-port scan_out \
  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
$(PYTHON) scripts/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings > $(EQUIV_DIR)/x_findings.txt || true
if [ -s $(EQUIV_DIR)/x_findings.txt ]; then echo "golden_x: dont_care, because the RTL leaves values open:"; \
  cat $(EQUIV_DIR)/x_findings.txt; echo dont_care > $(EQUIV_DIR)/golden_x; else echo free > $(EQUIV_DIR)/golden_x; fi
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  $(call equivalence_job_keys,$(EQUIV_WALL_S)); \
  echo "golden_x: $$(cat $(EQUIV_DIR)/golden_x)"; \
  echo "coarse_cells: true"; \
  echo "hints: ['in/stages']"; } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -n 15 run.log; echo "equivalence exit $$status"; test $$status -eq 0
endef

# Equivalence of the placed netlist and the synthesized one, register by register: both keep every register
# under its name, so the proof pairs them one to one and needs no search.
NETLIST_EQUIV_WALL_S ?= 900

define run_netlist_equivalence
test -n "$(realpath $(BUILD))"
rm -rf $(NETLIST_EQUIV_DIR) && mkdir -p $(NETLIST_EQUIV_DIR)/in
cp $(LIB_SS) $(SRAM_LIB_SS) $(NETLIST_EQUIV_DIR)/in/
$(GATESYN) ref --top $(TOP) --lib $(LIB_SS) --lib $(SRAM_LIB_SS) --remove-port scan_out \
  -o $(NETLIST_EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(NETLIST_EQUIV_DIR)/ref.log 2>&1 \
  || { tail -n 30 $(NETLIST_EQUIV_DIR)/ref.log; exit 1; }
$(PYTHON) scripts/strip_ports.py $(SYNTH_NETLIST) $(NETLIST_EQUIV_DIR)/in/synth.v scan_out
$(PYTHON) scripts/strip_ports.py $(PLACED_NETLIST) $(NETLIST_EQUIV_DIR)/in/net.v scan_out
{ echo "input_paths:"; \
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  $(call equivalence_job_keys,$(NETLIST_EQUIV_WALL_S)); \
  echo "registers: paired"; \
  echo "golden_x: free"; } > $(NETLIST_EQUIV_DIR)/job.yaml
cd $(NETLIST_EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -n 3 run.log; echo "equivalence exit $$status"; test $$status -eq 0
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
