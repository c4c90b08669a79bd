# Clock trees, the SRAM clock pins on the register tree, and repair after the tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set scan_procs_only 1
source [file join [file dirname [info script]] scan.tcl]

source [file join $block_dir clock.tcl]
read_corner_stage stitch
source $dont_use_tcl
set report_dir [stage_dir cts]
set block [ord::get_db_block]
set_placement_padding -masters $tie_master -left 1 -right 1
set lines {}

# The tree builder would put the SRAM clock pins on a macro tree of their own and clock them well ahead of
# the registers that drive and capture them, so they are taken off the clock net here and hung on the
# register tree once it stands.
set macro_clock_pins {}
foreach macro [macro_instances] {
  foreach pin {clk0 clk1} {
    set iterm [$macro findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      flow_fail "[$macro getName]/$pin has no clock"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# Trees
set start [clock seconds]
estimate_parasitics -placement
unset_dont_use $clock_tree_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -apply_ndr none \
  -max_sink_slew $clock_sink_slew
set time_tree [elapsed $start]

# The tree builder left the leaves of the registers in the W1 channel at its east end, each driving one or
# two registers up to 690 um away, which broke the 150 ps limit on clock pins at the typical corner. A
# leaf whose registers all stand in one channel moves to the middle of them: the long wire is then ahead
# of the leaf, on a net that a tree buffer drives and that has no register pin.
proc centre_channel_leaves {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set regions {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set region [$sink getRegion]
      lappend regions [expr {$region eq "NULL" ? "" : [$region getName]}]
      lassign [box_centre $sink] x y
      lappend xs $x
      lappend ys $y
    }
    set regions [lsort -unique $regions]
    if {[llength $xs] == 0 || [llength $regions] != 1 || ![string match channel_* [lindex $regions 0]]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [box_centre $inst] bx by
    if {abs($x - $bx) + abs($y - $by) > [dbu 50.0]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}
set centred [centre_channel_leaves]
lappend lines "leaf buffers moved to the middle of their channel registers: $centred"
adopt_new_cells

# Each SRAM clock pin gets a clock buffer of its own, fed from the net that feeds the leaf buffer nearest
# to it, so that the macro is clocked one buffer deep like the registers around it. The two ports' pins
# lie far apart, and one buffer for both broke the pins' 0.5 ns slew limit. The buffer stands just outside
# the macro edge of its pin where that is in a channel with the leaf near by, and joins the channel's
# region; else beside the leaf buffer, so that the leaf's own net stays short, and then a clkbuf_16 where
# the pin is far from it (clkbuf_8 there reached 0.61 ns at a pin on an outer edge, 680 um away).
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::clock_buffers $master] < 0} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Clock port ahead of a tree buffer, through tree buffers alone; empty behind a clock gate
proc ungated_root {buffer} {
  set iterm [$buffer findITerm A]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set leaves [leaf_buffers]
if {[llength $leaves] == 0} {
  flow_fail "the clock trees have no leaf buffers"
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_far_buffer_master [[ord::get_db] findMaster $sram_far_clock_buffer]
set channels [channel_regions]
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  set name [$macro getName]
  set pin [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    if {[ungated_root $leaf] ne $pixel_clock} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no leaf buffer of $pixel_clock for $name"
  }
  set label "[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"
  lassign [outside_macro $macro $iterm] out_x out_y
  set channel [channel_at $channels $out_x $out_y 0]
  if {$channel ne "" && $best_distance > [dbu $sram_far_pin]} {
    set channel ""
  }
  if {$channel ne ""} {
    set buffer_x $out_x
    set buffer_y $out_y
  } else {
    lassign [$best getLocation] buffer_x buffer_y
  }
  set master $sram_buffer_master
  if {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) > [dbu $sram_far_pin]} {
    set master $sram_far_buffer_master
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$label"]
  set sram_net [odb::dbNet_create $block "clk_sram_$label"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $sram_net
  foreach supply {VPWR VPB} {
    [$buffer findITerm $supply] connect [$block findNet VPWR]
  }
  foreach supply {VGND VNB} {
    [$buffer findITerm $supply] connect [$block findNet VGND]
  }
  $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
  $buffer setPlacementStatus PLACED
  if {$channel ne ""} {
    [lindex [dict get $channels $channel] 0] addInst $buffer
  }
  $iterm connect $sram_net
  lappend lines [format "%-22s %-4s clock from the net of %s, %.0f um away; %s %s" $name $pin [$best getName] \
    [microns $best_distance] [$master getName] [expr {$channel ne "" ? "in channel $channel" : "beside the leaf"}]]
}
detailed_placement
set_dont_use $clock_tree_cells

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
lappend lines "after the tree, before repair:" {*}[timing_table]
report_clock_skew -digits 3 > [file join $report_dir skew_before_repair.rpt]

# Setup at the slow corner with the stage margin, then hold at the fast corner. Hold repair runs with
# scan_en free, so that the shift paths from each Q to the next SCD are padded too.
set start [clock seconds]
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap
adopt_new_cells
detailed_placement
estimate_parasitics -placement
repair_hold
adopt_new_cells
detailed_placement
set time_repair [elapsed $start]
check_placement -verbose
estimate_parasitics -placement

lappend lines "after repair:" {*}[report_stage_timing $report_dir timing.rpt]
report_clock_skew -digits 3 > [file join $report_dir skew.rpt]
lappend lines {*}[port_register_spread]
lappend lines "tree $time_tree s, repair $time_repair s"
write_report [file join $report_dir cts.rpt] [join $lines "\n"]
save_stage cts
