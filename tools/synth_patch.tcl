# Synthesis of an ECO's patch logic with gatesyn, with the settings of the block's own synthesis

set top $env(PATCH_TOP)
set out $env(PATCH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# Libraries and views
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

# Registers keep their names and polarity, as in the block's netlist, so that the patch's flip-flops carry
# the names that the equivalence proof pairs with the patched RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

read_rtl -top $top {*}$env(PATCH_RTL)
read_sdc $env(PATCH_SDC)

synthesize -effort high

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_check_types > $out/electrical.txt
write_netlist -flat -paths $out/$top.v
