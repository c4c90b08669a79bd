# Own sign-off checks and their self-tests, included by the Makefile

# The checks read layout results as they stand and never rebuild them, so a missing input fails the check
CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT_S ?= 3600
CHECK_MODELS := $(CHECKS_DIR)/sim_models
SRAM_MODEL := $(CHECK_MODELS)/$(SRAM).v
KIT_VERILOG := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
CELL_DEFINES := FUNCTIONAL UNIT_DELAY=

.PHONY: checks checks-selftest check-models scan-flush scan-flush-selftest reset-xcheck reset-xcheck-selftest \
  rc-correlation rc-correlation-selftest rc-diagnosis rc-fit stage-margins stage-margins-selftest route-growth \
  route-growth-selftest check-views check-views-selftest handoff-sdc-selftest model-check-selftest

checks: scan-flush reset-xcheck rc-correlation stage-margins route-growth exception-report check-views
checks-selftest: scan-flush-selftest reset-xcheck-selftest rc-correlation-selftest stage-margins-selftest \
  route-growth-selftest exception-report-selftest check-views-selftest handoff-sdc-selftest model-check-selftest

check-models:
	sh scripts/sim_models.sh $(CHECK_MODELS) > /dev/null

# Scan flush
SCAN_NETLIST ?= $(BUILD)/final/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/stitch/chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan_flush

scan-flush: check-models
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_flush.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --define $(CELL_DEFINES) \
	  --cells $(CELL_MODELS) --models $(SRAM_MODEL) --out $(SCAN_DIR)
	$(call run_gate_sim,$(SCAN_DIR)/sources.f,scan_flush_tb,$(SCAN_DIR)/sim.log,+cycles=$$(cat $(SCAN_DIR)/cycles.txt) +trace=$(SCAN_DIR)/trace.txt) \
	  || { tail -n 20 $(SCAN_DIR)/sim.log; echo "SCAN FLUSH FAIL: the simulation stopped"; exit 1; }
	$(PYTHON) scripts/scan_flush.py check --chains $(SCAN_CHAINS) --trace $(SCAN_DIR)/trace.txt \
	  --cycles $(SCAN_DIR)/cycles.txt > $(SCAN_DIR)/result.txt; status=$$?; cat $(SCAN_DIR)/result.txt; exit $$status

# Two copies of the netlist: chain 1 with two scan connections swapped, and chain 4 with one cut
scan-flush-selftest: check-models
	@for mode in swap:1 cut:4; do \
	  kind=$${mode%:*}; chain=$${mode#*:}; dir=$(SCAN_DIR)_selftest/$$kind; \
	  rm -rf $$dir && mkdir -p $$dir || exit 1; \
	  $(PYTHON) scripts/scan_flush.py break --mode $$kind --chain $$chain --netlist $(SCAN_NETLIST) \
	    --chains $(SCAN_CHAINS) --out $$dir/broken.v || exit 1; \
	  $(PYTHON) scripts/scan_flush.py prepare --netlist $$dir/broken.v --chains $(SCAN_CHAINS) \
	    --define $(CELL_DEFINES) --cells $(CELL_MODELS) --models $(SRAM_MODEL) --out $$dir || exit 1; \
	  if ! $(call run_gate_sim,$$dir/sources.f,scan_flush_tb,$$dir/sim.log,+cycles=$$(cat $$dir/cycles.txt) +trace=$$dir/trace.txt); then \
	    tail -n 20 $$dir/sim.log; echo "self-test failed: the simulation of the $$kind copy stopped"; exit 1; \
	  fi; \
	  if $(PYTHON) scripts/scan_flush.py check --chains $(SCAN_CHAINS) --trace $$dir/trace.txt \
	      --cycles $$dir/cycles.txt > $$dir/result.txt 2>&1; then \
	    cat $$dir/result.txt; echo "self-test failed: the flush passed chain $$chain with a $$kind"; exit 1; \
	  elif grep -Eq "^ +$$chain .*FAIL" $$dir/result.txt && [ $$(grep -Ec "^ +[0-9]+ .*FAIL" $$dir/result.txt) -eq 1 ]; then \
	    grep -E "^ +$$chain |SCAN FLUSH FAIL" $$dir/result.txt; echo "self-test passed: the flush refused chain $$chain ($$kind)"; \
	  else \
	    cat $$dir/result.txt; echo "self-test failed: the flush did not single out chain $$chain"; exit 1; \
	  fi; \
	done

# Four-state reset check, on the RTL unless RESET_NETLIST names a netlist
RESET_NETLIST ?=
RESET_DIR := $(CHECKS_DIR)/reset_xcheck
RESET_SOURCES = $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST) --cells $(CELL_MODELS) --define $(CELL_DEFINES))
RESET_RUN = $(if $(RESET_NETLIST),run_gate_sim,run_four_state)
# The register whose reset the self-test removes: the block's tvalid output
RESET_MUTANT := rtl/tmo_video_out.sv tvalid_q

reset-xcheck: check-models
	rm -rf $(RESET_DIR)
	$(PYTHON) scripts/reset_xcheck.py --design $(DESIGN_JSON) --models $(CHECK_MODELS) $(RESET_SOURCES) --out $(RESET_DIR)
	$(call $(RESET_RUN),$(RESET_DIR)/sources.f,reset_xcheck_tb,$(RESET_DIR)/sim.log) \
	  || { grep -v warning $(RESET_DIR)/sim.log | tail -n 25; exit 1; }
	grep -q "X-CHECK PASSED" $(RESET_DIR)/sim.log
	grep "X-CHECK PASSED" $(RESET_DIR)/sim.log

reset-xcheck-selftest: check-models
	rm -rf $(RESET_DIR)_selftest
	$(PYTHON) scripts/reset_xcheck.py --models $(CHECK_MODELS) --drop-reset $(RESET_MUTANT) --out $(RESET_DIR)_selftest
	@if $(call run_four_state,$(RESET_DIR)_selftest/sources.f,reset_xcheck_tb,$(RESET_DIR)_selftest/sim.log); then \
	  grep -v warning $(RESET_DIR)_selftest/sim.log | tail -n 5; echo "self-test failed: the check passed an output register without reset"; exit 1; \
	elif grep -q "X-CHECK FAIL: vid_out_tvalid = x" $(RESET_DIR)_selftest/sim.log \
	    && grep -q "X-CHECK FAILED" $(RESET_DIR)_selftest/sim.log; then \
	  grep -m 2 "X-CHECK FAIL" $(RESET_DIR)_selftest/sim.log; echo "self-test passed: the check refused tvalid_q without reset"; \
	else \
	  grep -v warning $(RESET_DIR)_selftest/sim.log | tail -n 20; echo "self-test failed: the check stopped for another reason"; exit 1; \
	fi

# RC correlation after routing, at the slow corner
RC_ROUTED_DEF ?= $(BUILD)/route/$(TOP).def
RC_LAYOUT_LEFS ?= $(KIT_TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
RC_LAYOUT_LIBS ?= $(LIB_SS) $(SRAM_LIB_SS)
RC_LAYOUT_SDC ?= $(SDC_FUNC)
RC_TABLE ?= $(LAYER_RC_TCL)
RC_DIR ?= $(CHECKS_DIR)/rc_correlation
# Global routes of the flow's last stage before detailed routing, which the compared estimate reads
RC_GUIDES ?= $(BUILD)/route/$(TOP).guide
# 1 keeps ideal clocks, for a trial layout routed without a clock tree
RC_IDEAL_CLOCKS ?= 0

# $(1) layer RC script, $(2) run folder; the timer's run, then the comparison into result.txt
define rc_correlation_run
rm -rf $(2) && mkdir -p $(2)
RC_OUT=$(2) RC_PATHS=100 RC_DEF=$(RC_ROUTED_DEF) RC_LAYER_RC=$(1) RC_LEFS="$(RC_LAYOUT_LEFS)" \
  RC_LIBS="$(RC_LAYOUT_LIBS)" RC_SDC=$(RC_LAYOUT_SDC) RC_RULES=$(KIT_RC_RULES) RC_GUIDES=$(RC_GUIDES) RC_IDEAL_CLOCKS=$(RC_IDEAL_CLOCKS) \
  timeout $(CHECK_TIMEOUT_S) env $(PNR_CHECKS) scripts/rc_correlation.tcl > $(2)/run.log 2>&1 \
  || { tail -n 20 $(2)/run.log; echo "RC CORRELATION FAIL: the timer run stopped"; exit 1; }
endef

define rc_correlation_check
$(call rc_correlation_run,$(RC_TABLE),$(RC_DIR))
$(PYTHON) scripts/rc_correlation.py compare --dir $(RC_DIR) > $(RC_DIR)/result.txt; \
  status=$$?; cat $(RC_DIR)/result.txt; exit $$status
endef

define rc_correlation_selftest
$(PYTHON) scripts/rc_correlation.py scale --table $(RC_TABLE) --factor 1.5 --out $(RC_DIR)_scaled/layer_rc.tcl
$(call rc_correlation_run,$(RC_DIR)_scaled/layer_rc.tcl,$(RC_DIR)_selftest)
@if $(PYTHON) scripts/rc_correlation.py compare --dir $(RC_DIR)_selftest > $(RC_DIR)_selftest/result.txt 2>&1; then \
  cat $(RC_DIR)_selftest/result.txt; echo "self-test failed: the check passed an RC table scaled by 1.5"; exit 1; \
elif grep -q "FAIL: total wire capacitance differs" $(RC_DIR)_selftest/result.txt; then \
  grep -E "^global-route estimate|^largest|FAIL" $(RC_DIR)_selftest/result.txt; echo "self-test passed: the check refused the scaled table"; \
else \
  cat $(RC_DIR)_selftest/result.txt; echo "self-test failed: the check stopped for another reason"; exit 1; \
fi
endef

rc-correlation:
	$(rc_correlation_check)

rc-correlation-selftest:
	$(rc_correlation_selftest)

# Where the estimate and the extraction of make rc-correlation part: wire length by layer, capacitance by
# net length, place and driver, the stages of the worst path on each parasitics file, and the slack
# differences of the 20 endpoints that differ most shared out by cause (split.txt). A report, read from that
# check's folder, which it needs.
RC_DIAGNOSIS_DIR := $(CHECKS_DIR)/rc_diagnosis

# $(1) parasitics file of make rc-correlation, $(2) report name, $(3) file of driver pins to time the paths
# through (empty: the worst path)
define rc_path_nets
RC_DEF=$(RC_ROUTED_DEF) RC_LEFS="$(RC_LAYOUT_LEFS)" RC_LIBS="$(RC_LAYOUT_LIBS)" RC_SDC=$(RC_LAYOUT_SDC) \
  PATH_SPEF=$(RC_DIR)/$(1).spef PATH_ENDPOINTS=$(RC_DIAGNOSIS_DIR)/endpoints.txt PATH_THROUGH=$(3) \
  PATH_REPORT=$(RC_DIAGNOSIS_DIR)/paths_$(2).rpt \
  timeout $(CHECK_TIMEOUT_S) env $(PNR_CHECKS) scripts/path_nets.tcl > $(RC_DIAGNOSIS_DIR)/paths_$(2).log 2>&1 \
  || { tail -n 20 $(RC_DIAGNOSIS_DIR)/paths_$(2).log; echo "RC DIAGNOSIS ERROR: the timer run stopped"; exit 1; }
endef

rc-diagnosis:
	rm -rf $(RC_DIAGNOSIS_DIR) && mkdir -p $(RC_DIAGNOSIS_DIR)
	$(PYTHON) scripts/rc_diagnosis.py endpoints --dir $(RC_DIR) --count 20 > $(RC_DIAGNOSIS_DIR)/endpoints.txt \
	  || { cat $(RC_DIAGNOSIS_DIR)/endpoints.txt; exit 1; }
	$(call rc_path_nets,estimated,estimated,)
	$(call rc_path_nets,extracted,extracted,)
	$(PYTHON) scripts/rc_diagnosis.py throughs --endpoints $(RC_DIAGNOSIS_DIR)/endpoints.txt \
	  --paths-report $(RC_DIAGNOSIS_DIR)/paths_estimated.rpt > $(RC_DIAGNOSIS_DIR)/throughs.txt \
	  || { cat $(RC_DIAGNOSIS_DIR)/throughs.txt; exit 1; }
	$(call rc_path_nets,extracted,extracted_same,$(RC_DIAGNOSIS_DIR)/throughs.txt)
	$(PYTHON) scripts/rc_diagnosis.py report --dir $(RC_DIR) --def $(RC_ROUTED_DEF) --guides $(RC_GUIDES) \
	  --estimated-paths $(RC_DIAGNOSIS_DIR)/paths_estimated.rpt --extracted-paths $(RC_DIAGNOSIS_DIR)/paths_extracted.rpt \
	  > $(RC_DIAGNOSIS_DIR)/report.txt; status=$$?; cat $(RC_DIAGNOSIS_DIR)/report.txt; test $$status = 0
	$(PYTHON) scripts/rc_diagnosis.py split --dir $(RC_DIR) --def $(RC_ROUTED_DEF) --guides $(RC_GUIDES) \
	  --estimated-paths $(RC_DIAGNOSIS_DIR)/paths_estimated.rpt --extracted-paths $(RC_DIAGNOSIS_DIR)/paths_extracted.rpt \
	  --same-paths $(RC_DIAGNOSIS_DIR)/paths_extracted_same.rpt > $(RC_DIAGNOSIS_DIR)/split.txt; \
	  status=$$?; cat $(RC_DIAGNOSIS_DIR)/split.txt; exit $$status

# Refit of the pre-route RC on a routed layout into the committed coefficients, which the set-up then reads.
# RC_FIT_RUN names the run record of the layout.
RC_FIT := $(RC_FITTED)
RC_FIT_DIR ?= $(CHECKS_DIR)/rc_fit
RC_FIT_RUN ?=

rc-fit:
	@test -n "$(RC_FIT_RUN)" || { echo "RC FIT FAIL: name the layout's run record in RC_FIT_RUN"; exit 1; }
	rm -rf $(RC_FIT_DIR) && mkdir -p $(RC_FIT_DIR)
	FIT_OUT=$(RC_FIT_DIR) FIT_DEF=$(RC_ROUTED_DEF) FIT_GUIDES=$(RC_GUIDES) FIT_LEFS="$(RC_LAYOUT_LEFS)" \
	  FIT_LIBS="$(RC_LAYOUT_LIBS)" FIT_SDC=$(RC_LAYOUT_SDC) FIT_RULES=$(KIT_RC_RULES) \
	  timeout $(CHECK_TIMEOUT_S) env $(PNR_CHECKS) flow/tech/rc_fit.tcl > $(RC_FIT_DIR)/run.log 2>&1 \
	  || { tail -n 20 $(RC_FIT_DIR)/run.log; echo "RC FIT FAIL: the extraction and estimate run stopped"; exit 1; }
	$(PYTHON) flow/tech/rc_fit.py --dir $(RC_FIT_DIR) --lef $(KIT_TECH_LEF) --table $(RC_TABLE) \
	  --def $(RC_ROUTED_DEF) --guides $(RC_GUIDES) --rules $(KIT_RC_RULES) --run "$(RC_FIT_RUN)" --out $(RC_FIT) \
	  > $(RC_FIT_DIR)/fit.txt; status=$$?; cat $(RC_FIT_DIR)/fit.txt; exit $$status

# Stage margins of the pixel clock
STAGE_REPORT_PLACE ?= $(BUILD)/place/timing.rpt
STAGE_REPORT_CTS ?= $(BUILD)/cts/timing.rpt
STAGE_REPORT_GRT ?= $(BUILD)/route/timing_global.rpt
STAGE_SETTINGS ?= $(BLOCK_SETTINGS)
STAGE_DIR := $(CHECKS_DIR)/stage_margins

stage-margins:
	$(PYTHON) scripts/stage_margins.py --settings $(STAGE_SETTINGS) --report placement $(STAGE_REPORT_PLACE) \
	  --report "clock tree" $(STAGE_REPORT_CTS) --report "global route" $(STAGE_REPORT_GRT)

# A copy of the placement report with the pixel clock's WNS lowered to 0.70 ns
stage-margins-selftest:
	mkdir -p $(STAGE_DIR)
	test -f $(STAGE_REPORT_PLACE)
	sed -E 's/^(clk_pix +)[-0-9.]+/\10.700/' $(STAGE_REPORT_PLACE) > $(STAGE_DIR)/place_low.rpt
	@if $(PYTHON) scripts/stage_margins.py --settings $(STAGE_SETTINGS) --report placement $(STAGE_DIR)/place_low.rpt \
	    --report "clock tree" $(STAGE_REPORT_CTS) --report "global route" $(STAGE_REPORT_GRT) \
	    > $(STAGE_DIR)/selftest.log 2>&1; then \
	  cat $(STAGE_DIR)/selftest.log; echo "self-test failed: the check passed a placement WNS of 0.70 ns"; exit 1; \
	elif grep -q "FAIL: placement: WNS 0.700 ns below" $(STAGE_DIR)/selftest.log; then \
	  grep "placement" $(STAGE_DIR)/selftest.log; echo "self-test passed: the check refused the lowered WNS"; \
	else \
	  cat $(STAGE_DIR)/selftest.log; echo "self-test failed: the check stopped for another reason"; exit 1; \
	fi

# What the tree and the repairs add to the band's routing demand, against the trial route's reserve
GROWTH_PLACED ?= $(BUILD)/place/full_capacity.guide
GROWTH_ROUTED ?= $(BUILD)/route/$(TOP).guide
GROWTH_DIR := $(CHECKS_DIR)/route_growth
ROUTE_GROWTH = $(PYTHON) scripts/route_growth.py --placed $(GROWTH_PLACED) --routed $(GROWTH_ROUTED) \
  --plan $(BUILD)/floorplan/plan.tcl

route-growth:
	mkdir -p $(GROWTH_DIR)
	$(ROUTE_GROWTH) --settings $(BLOCK_SETTINGS) > $(GROWTH_DIR)/route_growth.rpt; \
	  status=$$?; cat $(GROWTH_DIR)/route_growth.rpt; exit $$status

# A copy of the settings with no reserve on any layer
route-growth-selftest:
	mkdir -p $(GROWTH_DIR)
	sed -E 's/^set route_adjustments .*/set route_adjustments {met1 0 met2 0 met3 0 met4 0}/' $(lastword $(BLOCK_SETTINGS)) \
	  > $(GROWTH_DIR)/setup_no_reserve.tcl
	@if $(ROUTE_GROWTH) --settings $(filter-out $(lastword $(BLOCK_SETTINGS)),$(BLOCK_SETTINGS)) $(GROWTH_DIR)/setup_no_reserve.tcl > $(GROWTH_DIR)/selftest.log 2>&1; then \
	  cat $(GROWTH_DIR)/selftest.log; echo "self-test failed: the check passed a trial route with no reserve"; exit 1; \
	elif grep -q "^FAIL: met2: reserve 0.000 under" $(GROWTH_DIR)/selftest.log; then \
	  grep "^FAIL" $(GROWTH_DIR)/selftest.log; echo "self-test passed: the check refused the missing reserve"; \
	else \
	  cat $(GROWTH_DIR)/selftest.log; echo "self-test failed: the check stopped for another reason"; exit 1; \
	fi

# Timing exceptions by mode, on the finished layout at the slow corner
EXCEPTION_DEF ?= $(BUILD)/final/$(TOP).def
EXCEPTION_LEFS ?= $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
EXCEPTION_LIBS ?= $(LIB_SS) $(SRAM_LIB_SS)
EXCEPTION_MODES ?= func shift
EXCEPTION_PHYSICAL ?= sky130_fd_sc_hd__diode_2
EXCEPTION_DIR := $(CHECKS_DIR)/exceptions
EXCEPTION_BAD_SDC := tests/cases/constraints/unmatched.sdc

# $(1) mode name, $(2) SDC file, $(3) run folder, $(4) layout; the timer's run, then the table into report.txt
define exception_report
rm -rf $(3) && mkdir -p $(3) && \
{ EXCEPTION_OUT=$(3) EXCEPTION_DEF=$(4) EXCEPTION_LEFS="$(EXCEPTION_LEFS)" EXCEPTION_LIBS="$(EXCEPTION_LIBS)" \
  EXCEPTION_PHYSICAL="$(EXCEPTION_PHYSICAL)" EXCEPTION_SDC=$(2) timeout $(CHECK_TIMEOUT_S) $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit \
  scripts/exception_report.tcl > $(3)/run.log 2>&1 \
  || { tail -n 5 $(3)/run.log; echo "EXCEPTION REPORT FAIL: the timer run stopped"; false; }; } && \
$(PYTHON) scripts/exception_report.py --dir $(3) --mode $(1) > $(3)/report.txt
endef

.PHONY: exception-report exception-report-selftest

exception-report:
	@status=0; for mode in $(EXCEPTION_MODES); do \
	  $(call exception_report,$$mode,constraints/$$mode.sdc,$(EXCEPTION_DIR)/$$mode,$(EXCEPTION_DEF)) || status=1; \
	  sed -n '1,/^Endpoints by/p' $(EXCEPTION_DIR)/$$mode/report.txt 2>/dev/null; \
	  grep -E "^(FINDING|FAIL|EXCEPTION)" $(EXCEPTION_DIR)/$$mode/report.txt 2>/dev/null; \
	done; exit $$status

# A mode file with an exception that matches nothing and a multicycle path without a proof, then a missing layout
exception-report-selftest:
	@if $(call exception_report,unmatched,$(EXCEPTION_BAD_SDC),$(EXCEPTION_DIR)_selftest/unmatched,$(EXCEPTION_DEF)); then \
	  echo "self-test failed: the report passed $(EXCEPTION_BAD_SDC)"; exit 1; \
	elif grep -q "^FAIL: .*set_false_path at unmatched.sdc:7: matches no endpoint" $(EXCEPTION_DIR)_selftest/unmatched/report.txt \
	    && grep -q "^FINDING: .*set_multicycle_path at unmatched.sdc:11: the comment points at no proof" $(EXCEPTION_DIR)_selftest/unmatched/report.txt; then \
	  grep -E "^(FAIL|FINDING)" $(EXCEPTION_DIR)_selftest/unmatched/report.txt; echo "self-test passed: the report refused both exceptions"; \
	else \
	  tail -n 20 $(EXCEPTION_DIR)_selftest/unmatched/report.txt; echo "self-test failed: the report stopped for another reason"; exit 1; \
	fi
	@if $(call exception_report,func,constraints/func.sdc,$(EXCEPTION_DIR)_selftest/missing,$(EXCEPTION_DIR)_selftest/none.def); then \
	  echo "self-test failed: the report ran without a layout"; exit 1; \
	elif grep -q "EXCEPTION REPORT ERROR: missing .*none.def" $(EXCEPTION_DIR)_selftest/missing/run.log; then \
	  echo "self-test passed: the report refused a missing layout"; \
	else \
	  tail -n 5 $(EXCEPTION_DIR)_selftest/missing/run.log; echo "self-test failed: the run stopped for another reason"; exit 1; \
	fi

# Hand-off views against one another: ports, directions and bus widths, pin edges and layers, supplies and
# obstructions, and the corner of each Liberty model. make handoff runs it too.
VIEWS_DIR := $(CHECKS_DIR)/views
check_views = $(PYTHON) scripts/check_views.py check --lef $(H_DIR)/$(TOP).lef --netlist $(H_DIR)/$(TOP).v \
  --pg-netlist $(H_DIR)/$(TOP).pg.v $(addprefix --liberty ,$(1))
CHECK_VIEWS = $(call check_views,$(HANDOFF_LIBS))

check-views:
	$(CHECK_VIEWS)

# Two copies of the slow Liberty model: one without the vid_out_tvalid pin, one with a line that is no Liberty
VIEWS_BAD_LIB := $(VIEWS_DIR)/$(TOP).ss_100C_1v60.lib

check-views-selftest:
	mkdir -p $(VIEWS_DIR)
	@for kind in dropped unreadable; do \
	  if [ $$kind = dropped ]; then \
	    $(PYTHON) scripts/check_views.py drop --liberty $(HANDOFF_DIR)/$(TOP).ss_100C_1v60.lib --port vid_out_tvalid \
	      --out $(VIEWS_BAD_LIB) || exit 1; \
	    expected="FAIL: vid_out_tvalid: in the netlist, missing from the $(TOP).ss_100C_1v60.lib"; \
	  else \
	    sed '/is_macro_cell/a\    area 12 ;' $(HANDOFF_DIR)/$(TOP).ss_100C_1v60.lib > $(VIEWS_BAD_LIB) || exit 1; \
	    expected="cannot read statement 'area'"; \
	  fi; \
	  if $(call check_views,$(VIEWS_BAD_LIB) $(filter-out %ss_100C_1v60.lib,$(HANDOFF_LIBS))) \
	      > $(VIEWS_DIR)/selftest_$$kind.log 2>&1; then \
	    cat $(VIEWS_DIR)/selftest_$$kind.log; echo "self-test failed: the check passed the $$kind model"; exit 1; \
	  elif grep -qF "$$expected" $(VIEWS_DIR)/selftest_$$kind.log && grep -q "VIEWS CHECK FAILED" $(VIEWS_DIR)/selftest_$$kind.log; then \
	    grep "FAIL" $(VIEWS_DIR)/selftest_$$kind.log; echo "self-test passed: the check refused the $$kind model"; \
	  else \
	    cat $(VIEWS_DIR)/selftest_$$kind.log; echo "self-test failed: the check stopped for another reason"; exit 1; \
	  fi; \
	done

# The hand-off SDC check on the mode's own constraints, which source other files, and on a copy of the
# func SDC at ss with the output delay of vid_out_tvalid raised by 1 ns
SDC_SELFTEST_DIR := $(CHECKS_DIR)/handoff_sdc

handoff-sdc-selftest:
	mkdir -p $(SDC_SELFTEST_DIR)
	awk '/^set_output_delay .* -max .*get_ports \{vid_out_tvalid\}/ { $$2 = sprintf("%.4f", $$2 + 1.0) } { print }' \
	  $(HANDOFF_DIR)/$(TOP).func.ss_100C_1v60.sdc > $(SDC_SELFTEST_DIR)/raised.sdc
	@for kind in sourced raised; do \
	  sdc=$(SDC_SELFTEST_DIR)/raised.sdc; expected="vid_out_tvalid setup: slack"; \
	  if [ $$kind = sourced ]; then sdc=$(SDC_FUNC); expected="sources another file"; fi; \
	  if $(call sdc_check,func,ss_100C_1v60,$$sdc,0) > $(SDC_SELFTEST_DIR)/selftest_$$kind.log 2>&1; then \
	    tail -n 5 $(SDC_SELFTEST_DIR)/selftest_$$kind.log; echo "self-test failed: the check passed the $$kind SDC"; exit 1; \
	  elif grep -qF "$$expected" $(SDC_SELFTEST_DIR)/selftest_$$kind.log; then \
	    grep -A 2 "SDC CHECK FAIL" $(SDC_SELFTEST_DIR)/selftest_$$kind.log; echo "self-test passed: the check refused the $$kind SDC"; \
	  else \
	    tail -n 20 $(SDC_SELFTEST_DIR)/selftest_$$kind.log; echo "self-test failed: the check stopped for another reason"; exit 1; \
	  fi; \
	done

# The model comparison at ss in the func mode on three bad inputs: a copy of the model with the arcs of
# vid_out_tvalid scaled by 1.1, one without the pin vid_in_tvalid, and the model's timing table with a line
# that is not a port. The block's own table is the one that make handoff wrote.
MODEL_SELFTEST_DIR := $(CHECKS_DIR)/model_check
MODEL_SELFTEST_BLOCK := $(BUILD)/views_ss_100C_1v60/model_block_func.txt

model-check-selftest:
	mkdir -p $(MODEL_SELFTEST_DIR)
	test -f $(MODEL_SELFTEST_BLOCK) || { echo "self-test failed: no block timing, run make handoff"; exit 1; }
	@for kind in scaled dropped unreadable; do \
	  lib=$(MODEL_SELFTEST_DIR)/$(TOP).$$kind.ss_100C_1v60.lib; table=$(MODEL_SELFTEST_DIR)/model_$$kind.txt; \
	  log=$(MODEL_SELFTEST_DIR)/selftest_$$kind.log; \
	  if [ $$kind = scaled ]; then \
	    $(PYTHON) scripts/model_check.py scale --liberty $(HANDOFF_DIR)/$(TOP).ss_100C_1v60.lib --pin vid_out_tvalid \
	      --factor 1.1 --out $$lib || exit 1; \
	    expected="FAIL: vid_out_tvalid late: block"; \
	  elif [ $$kind = dropped ]; then \
	    $(PYTHON) scripts/check_views.py drop --liberty $(HANDOFF_DIR)/$(TOP).ss_100C_1v60.lib --port vid_in_tvalid \
	      --out $$lib || exit 1; \
	    expected="vid_in_tvalid"; \
	  else \
	    lib=$(HANDOFF_DIR)/$(TOP).ss_100C_1v60.lib; expected="cannot read 'vid_in_tvalid in 1.0'"; \
	  fi; \
	  if ! $(call model_timing,model,func,ss_100C_1v60,$$lib,$$table) > $$log 2>&1; then \
	    if [ $$kind = dropped ] && grep -q "MODEL CHECK FAIL" $$log && grep -qF "$$expected" $$log; then \
	      grep -A 2 "MODEL CHECK FAIL" $$log; echo "self-test passed: the check refused the $$kind model"; continue; \
	    fi; \
	    tail -n 20 $$log; echo "self-test failed: the timing of the $$kind model stopped for another reason"; exit 1; \
	  fi; \
	  if [ $$kind = unreadable ]; then echo "vid_in_tvalid in 1.0" >> $$table; fi; \
	  if $(call model_compare,func,ss_100C_1v60,$$lib,$$table,$(MODEL_SELFTEST_DIR)/result_$$kind.txt) >> $$log 2>&1; then \
	    tail -n 5 $$log; echo "self-test failed: the check passed the $$kind model"; exit 1; \
	  elif grep -qF "$$expected" $$log && grep -q "MODEL CHECK FAILED" $$log; then \
	    grep "FAIL" $$log; echo "self-test passed: the check refused the $$kind model"; \
	  else \
	    tail -n 20 $$log; echo "self-test failed: the check stopped for another reason"; exit 1; \
	  fi; \
	done
