# Placement: global placement, repair at the slow corner, legalization and a trial global route

source [file join [file dirname [info script]] setup.tcl]

read_stage scan
read_layer_rc
apply_dont_use
source [file join $build_dir floorplan plan.tcl]
set report_dir [stage_dir place]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters $tie_master -left 1 -right 1

# Global placement
# Placement is not timing-driven. Timing-driven placement keeps the buffers of its trial repairs, which it
# makes while the cells still lie in a heap, and that added a fifth to the cell area and left timing worse
# than repair after a plain placement.
set start [clock seconds]
set seed_args {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set seed_args [list -random_seed $::env(PLACE_SEED)]
}
global_placement -density $place_density -routability_target_rc_metric $place_routability_target {*}$seed_args
set time_global [expr {[clock seconds] - $start}]

# Repair at the slow corner, with the placement stage margin on the pixel clock. scan_en is held at 0 by
# case analysis in func mode, and repair passes constant nets by, so the case is lifted while repair_design
# builds the scan_en buffer tree.
set start [clock seconds]
buffer_outer_macro_inputs
set macro_drive_buffers [buffer_far_macro_outputs]
estimate_parasitics -placement
with_ports_free scan_en {
  repair_design -slew_margin $estimate_limit_margin -cap_margin $estimate_limit_margin
}
adopt_new_cells
detailed_placement
hold_macro_drive_buffers $macro_drive_buffers
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
adopt_new_cells
detailed_placement
set time_repair [expr {[clock seconds] - $start}]
check_placement -verbose
estimate_parasitics -placement
check_constraints [file join $report_dir check_setup.rpt]

# Timing by clock
proc clock_slack {clock} {
  set worst {}
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}
set timing_lines [list [format "%-8s %9s %11s" clock "WNS (ns)" "TNS (ns)"]]
set margin_met 1
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [clock_slack $name] wns tns
  if {$wns eq ""} {
    lappend timing_lines [format "%-8s %9s %11s" $name - -]
    continue
  }
  lappend timing_lines [format "%-8s %9.3f %11.3f" $name $wns $tns]
  if {$name eq $place_margin_clock && $wns < $place_setup_margin} {
    set margin_met 0
  }
}
lappend timing_lines [format "stage margin on %s: %.2f ns %s" $place_margin_clock $place_setup_margin \
  [expr {$margin_met ? "met" : "NOT MET"}]]
write_report [file join $report_dir timing.rpt] [join $timing_lines "\n"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > [file join $report_dir worst_paths.rpt]

# Cells and utilization
set counts [dict create]
set logic_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[is_filler [$master getName]]} {
    dict incr counts physical
  } else {
    dict incr counts cells
    lappend logic_insts $inst
    if {[is_register [$master getName]]} {
      dict incr counts registers
    }
  }
}
set logic_area [cell_area $logic_insts]
set all_area [cell_area [$block getInsts]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - [dict get $plan macro_area]}]
set lines [list \
  [format "standard cells (no taps, fill, decap)  %7d" [dict get $counts cells]] \
  [format "registers                              %7d" [dict get $counts registers]] \
  [format "taps and other physical cells          %7d" [dict get $counts physical]] \
  [format "macros                                 %7d" [dict get $counts macros]] \
  [format "cell area                              %10.1f um2" $logic_area] \
  [format "utilization at the floorplan           %6.2f%%" [expr {100 * [dict get $plan utilization]}]] \
  [format "utilization after placement            %6.2f%% (%.2f%% with taps)" \
    [expr {100 * $logic_area / $free_area}] [expr {100 * $all_area / $free_area}]] \
  [format "global placement %d s, repair and legalization %d s" $time_global $time_repair]]
write_report [file join $report_dir cells.rpt] [join $lines "\n"]

save_stage place
write_verilog [file join $report_dir $design_top.v]

# Guides on full track capacity, against which scripts/route_growth.py measures what the tree and the
# later repairs add to the band
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
global_route -allow_congestion -guide_file [file join $report_dir full_capacity.guide]

# Trial global route; the mouths of the macro channels are read off the congestion report
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file [file join $report_dir congestion.rpt]
file delete -force $congestion_file
set start [clock seconds]
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $congestion_file
set route_log [utl::teeStringEnd]
set time_route [expr {[clock seconds] - $start}]
set overflow_lines {}
foreach line [split $route_log "\n"] {
  if {[regexp {GRT-9012|GRT-0115|Total overflow|^Total\s} $line]} {
    lappend overflow_lines $line
  }
}

set mouth_counts {}
foreach box [dict get $plan mouths] name {W1 W2 E1 E2} {
  lappend mouth_counts $name 0
}
set overflow_cells 0
set overflow_tracks 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  set text [read $stream]
  close $stream
  foreach {- excess} [regexp -all -inline {congestion:([0-9]+)} $text] {
    incr overflow_cells
    incr overflow_tracks $excess
  }
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach box [dict get $plan mouths] name {W1 W2 E1 E2} {
      lassign $box mx0 my0 mx1 my1
      set reach 60.0
      if {$x1 > $mx0 - $reach && $x0 < $mx1 + $reach && $y1 > $my0 && $y0 < $my1} {
        dict incr mouth_counts $name
      }
    }
  }
}
if {![file exists $congestion_file] && [string match "*GRT-0115*" $route_log]} {
  flow_fail "global route reports congestion but wrote no congestion report"
}
set lines [list "global route trial ($time_route s), adjustments $route_adjustments" {*}$overflow_lines \
  [format "overflowing router cells %d, tracks over capacity %d" $overflow_cells $overflow_tracks] \
  "overflowing router cells within 60 um of the channel mouths:"]
dict for {name count} $mouth_counts {
  lappend lines [format "  %-3s %5d" $name $count]
}
write_report [file join $report_dir route_trial.rpt] [join $lines "\n"]
write_guides [file join $report_dir $design_top.guide]
