# Synthesis of ictcp_tmo with gatesyn

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# Libraries and views
# The slow corner sets the time unit, and the SRAM view comes last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $env(SYNTH_RC)

# Restricted cells
set handle [open $env(SYNTH_DONT_USE)]
set_dont_use [split [string trim [read $handle]] "\n"]
close $handle

# Registers
# Keep every register of the text under its own name and polarity, so that the RTL check of sign-off and
# the equivalence proof pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Module names stay on the cells of a flat netlist, so that the floorplan can place logic by module.
set_keep_hierarchy -all -across

# A parameter override of the top (SYNTH_PARAMETERS, such as KNOTS=12) serves size studies; by default the
# RTL's own values hold.
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach assignment $env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $assignment
    }
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Margins
# Synthesis aims 0.8 ns short of each clock, the stage margin of clk_pix after placement, and derates
# cells 5% more than layout does, because its wires and buffers are only estimated.
set placement_margin 0.8
foreach {clock uncertainty} {clk_pix 0.381 clk_fs 0.30 clk_apb 0.60} {
    set_clock_uncertainty -setup [expr {$uncertainty + $placement_margin}] [get_clocks $clock]
}
set_timing_derate -late 1.10 -cell_delay

# Clock gates
# The wrapped sdlclkp cells stay as written, also those whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/worst_endpoints.txt
report_checks -path_count 5 > $out/worst_paths.txt
file delete $out/worst_paths_by_clock.txt
foreach clock {clk_pix clk_fs clk_apb} {
    report_checks -path_count 3 -to [get_clocks $clock] >> $out/worst_paths_by_clock.txt
}
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

write_netlist -flat -paths $out/$top.v
