# Global route with repair, antenna repair, detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [flow_path LENGTH_BOUND_TCL tools/length_bound.tcl]

set ::clock_tree_built 1
read_corner_stage cts
source $dont_use_tcl
set report_dir [stage_dir route]
set block [ord::get_db_block]
set_placement_padding -masters $tie_master -left 1 -right 1
set lines {}

proc overflow_lines {log} {
  set found {}
  foreach line [split $log "\n"] {
    if {[regexp {GRT-0115|GRT-901[02]|[Oo]verflow} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# Length bounds on the nets near the worst slack, ahead of every global route of this stage
lappend lines {*}[bound_net_lengths]

# Global route on the full track capacity, so that an overflow means a real one. The placement trial keeps
# a reserve for what the tree and the repairs add; the guides of this route, after repair, measure it
# (make route-growth).
set detail_route_adjustments {met1 0 met2 0 met3 0 met4 0}
foreach {layer adjustment} $detail_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file [file join $report_dir congestion_initial.rpt]
set log [utl::teeStringEnd]
lappend lines "global route ([elapsed $start] s):" {*}[overflow_lines $log]
estimate_parasitics -global_routing
lappend lines "after global route, before repair:" {*}[timing_table]

# Antennas ahead of timing repair, because the repeaters that the repair puts on long nets change their
# timing. The SRAM inputs count through the run-time LEF's gate areas.
set start [clock seconds]
repair_antennas $diode_master -iterations 5 -ratio_margin 30
lappend lines "antenna repair ([elapsed $start] s)"

# Repair on the global routes: setup at the slow corner with the stage margin, hold at the fast corner
# with scan_en free for the shift paths
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin $estimate_limit_margin -cap_margin $estimate_limit_margin
lappend lines {*}[apply_drive_rule]
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_hold
adopt_new_cells
detailed_placement
set congestion_file [file join $report_dir congestion.rpt]
file delete -force $congestion_file
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $congestion_file
set log [utl::teeStringEnd]
lappend lines "repair and incremental route ([elapsed $start] s):" {*}[overflow_lines $log]

check_placement -verbose
utl::teeStringBegin
check_antennas
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {ANT-|violat} $line]} {
    lappend lines "after repair: [string trim $line]"
  }
}

# The hold buffers, legalization and the new routes after the setup repair can take the pixel clock back
# under its stage margin (+0.231 ns for a margin of 0.25 on one build), so setup is repaired once more on
# the new routes when that happens.
estimate_parasitics -global_routing
set pixel_wns [lindex [clock_slack $pixel_clock max $corner_slow] 0]
if {$pixel_wns ne "" && $pixel_wns < $route_setup_margin} {
  set start [clock seconds]
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
  adopt_new_cells
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $congestion_file
  set log [utl::teeStringEnd]
  lappend lines [format "second setup repair from %.3f ns (%d s):" $pixel_wns [elapsed $start]] {*}[overflow_lines $log]
  estimate_parasitics -global_routing
}
# What the setup repair and the incremental routes leave of the drive rule is counted, not mended: applied
# once more at this point, after the setup repair, the rule left the correlation worse on two of three
# draws (run record 11).
lappend lines "at the end: [lindex [apply_drive_rule 0] 0]"
lappend lines "after global route repair:" {*}[report_stage_timing $report_dir timing_global.rpt]
write_guides [file join $report_dir $design_top.guide]
save_stage route_global

# The router must not start on an overflowing global route
set overflow 0
if {[file exists $congestion_file]} {
  set overflow [regexp -all {congestion:[0-9]+} [read [open $congestion_file]]]
}
lappend lines "gcell edges over capacity: $overflow"
if {$overflow > 0} {
  write_report [file join $report_dir route.rpt] [join $lines "\n"]
  flow_fail "global route overflows, see $congestion_file"
}

# Detailed route on met1 to met4; met5 carries only the straps
set start [clock seconds]
set drc_file [file join $report_dir drc.rpt]
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_file -verbose 1
set time_route [elapsed $start]
set markers 0
if {[file exists $drc_file]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $drc_file]]]
}
lappend lines "detailed route ($time_route s): $markers markers"
utl::teeStringBegin
check_antennas
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {ANT-|violat} $line]} {
    lappend lines "after detailed route: [string trim $line]"
  }
}
write_report [file join $report_dir route.rpt] [join $lines "\n"]
save_stage route
