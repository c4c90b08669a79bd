# Constraints check and slow-corner timing of the synthesized netlist, with ideal clocks and no wires.
# High-fanout nets are still unbuffered here, so their paths read far too slow until placement repairs them.

foreach lef [list $env(TECH_LEF) $env(CELL_LEF) $env(SRAM_LEF)] {
    read_lef $lef
}
foreach lib $env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)

# Constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
    puts "constraints of $env(SDC): $problems"
    exit 1
}
puts "constraints of $env(SDC): check_setup clean"

# Worst endpoints
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 3 -format end
