# Functional ECO on the routed base database: the patch netlist's cells are added in free sites beside the
# pins that they join, clocked from the existing trees, scanned into a chain of their clock and routed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
set eco_dir $build_dir
set base_dir [flow_path ECO_BASE_DIR build]
source [file join [file dirname [info script]] eco_patch.tcl]

# The base database, with both corners
set build_dir $base_dir
read_corner_stage final
source $dont_use_tcl
set build_dir $eco_dir
set report_dir [stage_dir eco]
set block [ord::get_db_block]
set_placement_padding -masters $tie_master -left 1 -right 1
set start [clock seconds]
set lines {}

# Figures of the base before the change, on the base's own extraction: setup slack at the read data and
# error inputs, which the patch lengthens, and the slew at every clock leaf
proc pin_figure {name property} {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] ? $value : ""}]
}

proc read_pins {} {
  set names {}
  foreach {port connection} $::eco_connections {
    lassign $connection kind reference
    if {$kind eq "drive"} {
      lappend names $reference
    }
  }
  return $names
}

foreach {corner -} [list $corner_slow max $corner_fast min] {
  set spef [file join $base_dir handoff $design_top.$corner.spef]
  require_file $spef
  read_spef -corner $corner $spef
}
set read_slack_before [dict create]
foreach name [read_pins] {
  dict set read_slack_before $name [pin_figure $name slack_max]
}

# The detailed route of the ECO, which names the pins that it finds walled in and adds no antenna cells
source [flow_path WALLED_PINS_TCL tools/walled_pins.tcl]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets that carry one signal: the root and every net that plain buffers derive from it. The root is found
# from the reference net back through such buffers.
proc signal_nets {net buffer_pattern} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp $buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $buffer_pattern [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Of those, the nets that reach a register's clock pin directly: the leaves of a clock tree
proc leaf_nets {nets} {
  set leaves {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance ""
  foreach net $nets {
    set distance [net_distance $net $x $y]
    if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [read_patch $patch_netlist $eco_connections] patch_ports patch_cells

# Fill gives way to the new cells; it is placed again in the final stage
set fill_before 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    incr fill_before
  }
}
remove_fillers
set base_insts [$block getInsts]
set base_status [dict create]
set base_cells [dict create]
foreach inst $base_insts {
  dict set base_status $inst [$inst getPlacementStatus]
  dict set base_cells $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {!$eco_route_held} {
  global_route -start_incremental
}

# Base nets of each port: a fixed net, or a set of nets of one signal that each new pin picks from
set clock_buffers {__clkbuf_[0-9]+$}
set signal_buffers {__(clk)?buf_[0-9]+$|__dlygate|__clkdlybuf|__dlymetal}
set port_nets [dict create]
set intercepted {}
set touched [dict create]
dict for {port connection} $eco_connections {
  lassign $connection kind reference
  switch -- $kind {
    clock {
      dict set port_nets $port [leaf_nets [signal_nets [[find_pin $reference] getNet] $clock_buffers]]
    }
    signal - tree {
      dict set port_nets $port [signal_nets [[find_pin $reference] getNet] $signal_buffers]
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL"} {
        flow_fail "no port $reference"
      }
      # The patch takes a port through a buffer of its own beside the port's: the base's port buffers start
      # the APB read paths, and a load of the patch's on their nets cost those paths 0.4 ns
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] "${eco_prefix}port_buf_[plain_name $reference]"]
      set buffered [odb::dbNet_create $block "${eco_prefix}port_[plain_name $reference]"]
      [$buffer findITerm A] connect [$bterm getNet]
      [$buffer findITerm X] connect $buffered
      lassign [box_centre $bterm] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set touched [[$bterm getNet] getName] [$bterm getNet]
      dict set port_nets $port [list $buffered]
    }
    from {
      dict set port_nets $port [list [[find_pin $reference] getNet]]
    }
    drive {
      lappend intercepted $port [find_pin $reference]
    }
    default {
      flow_fail "unknown connection kind $kind for $port"
    }
  }
}

# Slew and clock arrival of every leaf before the change. Only leaves whose registers see the clock within
# eco_leaf_window of the mean of the clock's registers take new sinks, so that a new register and the ones
# it talks to see the clock alike.
set leaf_slew_before [dict create]
set leaf_arrival [dict create]
set leaf_tight [dict create]
dict for {port connection} $eco_connections {
  if {[lindex $connection 0] ne "clock"} {
    continue
  }
  set arrivals {}
  foreach net [dict get $port_nets $port] {
    set driver [net_driver $net]
    if {$driver ne ""} {
      dict set leaf_slew_before $net [pin_figure "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slew_max]
      set parent [[[$driver getInst] findITerm A] getNet]
      set parent_driver [net_driver $parent]
      if {$parent_driver ne ""} {
        set feed [[[$parent_driver getInst] findITerm A] getNet]
        set feed_driver [net_driver $feed]
        if {$feed_driver ne "" && ![dict exists $leaf_slew_before $feed]} {
          dict set leaf_slew_before $feed \
            [pin_figure "[[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]" slew_max]
        }
      }
    }
    set hold ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [[[$iterm getInst] getMaster] getName]]} {
        set arrival [clock_pin_arrival [[$iterm getInst] getName]]
        if {$arrival ne ""} {
          lappend arrivals $arrival
          if {![dict exists $leaf_arrival $net]} {
            dict set leaf_arrival $net $arrival
          }
        }
        set slack [pin_figure "[[$iterm getInst] getName]/D" slack_min]
        if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
          set hold $slack
        }
      }
    }
    if {$hold ne "" && $hold < $eco_leaf_hold} {
      dict set leaf_tight $net $hold
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set near {}
  foreach net [dict get $port_nets $port] {
    if {[dict exists $leaf_arrival $net] && abs([dict get $leaf_arrival $net] - $mean) <= [dict get $eco_leaf_window $port]
        && ![dict exists $leaf_tight $net]} {
      lappend near $net
    }
  }
  lappend lines [format "%s: %d of %d leaves within %.2f ns of the mean clock arrival %.3f ns and with %.2f ns of hold slack" \
    $port [llength $near] [llength [dict get $port_nets $port]] [dict get $eco_leaf_window $port] $mean $eco_leaf_hold]
  utl::report [lindex $lines end]
  dict set port_nets $port $near
}

# Register names of the patched RTL's own netlist. The suffix after the register's name tells the kind of
# flip-flop that synthesis found, which the patch's synthesis, on its own, may see differently.
set synthesized [synthesized_registers $synth_netlist]

# Cells of the patch. Registers take the names of the patched RTL's netlist, which the equivalence proof
# pairs with the RTL; other cells and nets take a prefix.
set new_nets [dict create]
foreach {port iterm} $intercepted {
  set net [odb::dbNet_create $block "$eco_prefix[plain_name $port]"]
  dict set new_nets $port $net
}
set new_insts {}
set register_insts {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  # Registers other than a synchronizer's first stage are made as their scan twins
  if {[is_register $master_name] && ![regexp $eco_unscanned_pattern $name]} {
    set master_name [string map {__df __sdf __edf __sedf} $master_name]
  }
  set inst [patch_cell $name $master_name $synthesized $eco_prefix]
  lappend new_insts $inst
  if {[is_register $master_name]} {
    lappend register_insts $inst
  }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "no pin $pin on $master_name"
    }
    if {[dict exists $port_nets $net_name]} {
      continue
    }
    if {![dict exists $new_nets $net_name]} {
      dict set new_nets $net_name [odb::dbNet_create $block "$eco_prefix[plain_name $net_name]"]
    }
    $iterm connect [dict get $new_nets $net_name]
  }
}
foreach {port iterm} $intercepted {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $port]
}
lappend lines "patch: [llength $new_insts] cells, [llength $register_insts] of them registers, [dict size $new_nets] nets"

# Places: each new cell goes to the mean of what it connects to, base pins fixed and new cells as they
# stand, in rounds. Data signals and the intercepted pins count at their reference; clocks, trees and ports
# count nowhere, since their pins join whichever of their nets lies nearest once the cells stand.
set anchors [dict create]
set links [dict create]
foreach inst $new_insts cell $patch_cells {
  lassign $cell name master_name pins
  dict set anchors $inst {}
  dict set links $inst {}
  dict for {pin net_name} $pins {
    if {[dict exists $eco_connections $net_name]} {
      lassign [dict get $eco_connections $net_name] kind reference
      if {$kind eq "signal"} {
        dict lappend anchors $inst [list {*}[inst_centre [[find_pin $reference] getInst]] 1.0]
      } elseif {$kind eq "from"} {
        dict lappend anchors $inst [list {*}[inst_centre [[find_pin $reference] getInst]] $eco_intercept_weight]
      } elseif {$kind eq "drive"} {
        foreach {port iterm} $intercepted {
          if {$port eq $net_name} {
            dict lappend anchors $inst [list {*}[inst_centre [$iterm getInst]] $eco_intercept_weight]
          }
        }
      }
    }
  }
}
# A net of k new cells links each pair of them with a weight of 1 / (k - 1), so that a wide net such as an
# enable does not pull its loads together; a base pin counts 1
dict for {name net} $new_nets {
  set members {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend members [$iterm getInst]
    }
  }
  set weight [expr {1.0 / max(1, [llength $members] - 1)}]
  foreach inst $members {
    foreach other $members {
      if {$other ne $inst} {
        dict lappend links $inst [list $other $weight]
      }
    }
  }
}
set all_anchors [concat {*}[dict values $anchors]]
if {[llength $all_anchors] == 0} {
  flow_fail "no new cell connects to the base"
}
set sum_x 0
set sum_y 0
foreach point $all_anchors {
  lassign $point x y weight
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set position [dict create]
set placed_at [dict create]
foreach inst $new_insts {
  dict set position $inst [list [expr {$sum_x / [llength $all_anchors]}] [expr {$sum_y / [llength $all_anchors]}]]
  foreach {pattern target} $eco_targets {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      dict set position $inst [lmap value $target {dbu $value}]
      dict set placed_at $inst 1
    }
  }
}
# A gate without a base pin of its own follows the registers it joins most, by link weight, where those
# have a place of their own: the count's gates then stand beside its registers rather than at the middle
# of a long wire
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $placed_at $inst] || [llength [dict get $anchors $inst]] > 0} {
      continue
    }
    set votes [dict create]
    foreach link [dict get $links $inst] {
      lassign $link other weight
      if {[dict exists $placed_at $other]} {
        set target [dict get $position $other]
        set sum [expr {[dict exists $votes $target] ? [dict get $votes $target] : 0.0}]
        dict set votes $target [expr {$sum + $weight}]
      }
    }
    set best ""
    dict for {target weight} $votes {
      if {$best eq "" || $weight > [lindex $best 1]} {
        set best [list $target $weight]
      }
    }
    if {$best ne ""} {
      dict set position $inst [lindex $best 0]
      dict set placed_at $inst 1
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    if {[dict exists $placed_at $inst]} {
      dict set next $inst [dict get $position $inst]
      continue
    }
    set points [dict get $anchors $inst]
    foreach link [dict get $links $inst] {
      lassign $link other weight
      lappend points [list {*}[dict get $position $other] $weight]
    }
    if {[llength $points] == 0} {
      dict set next $inst [dict get $position $inst]
      continue
    }
    set x 0.0
    set y 0.0
    set total 0.0
    foreach point $points {
      lassign $point px py weight
      set x [expr {$x + $weight * $px}]
      set y [expr {$y + $weight * $py}]
      set total [expr {$total + $weight}]
    }
    dict set next $inst [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
  }
  set position $next
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Supplies, regions and legal sites. The base cells are locked, so that only the new ones move.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$} -power
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$} -ground
global_connect
foreach inst $new_insts {
  join_region_at [$inst getITerms] [dict get $position $inst]
}

proc legalize_new {base_insts} {
  foreach inst $base_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $base_insts {
    $inst setPlacementStatus [dict get $::base_status $inst]
  }
}
legalize_new $base_insts
set moved 0
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  set location [$inst getLocation]
  set distance [microns [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]]
  if {$distance > $moved} {
    set moved $distance
  }
}
lappend lines [format "legalized: new cells within %.1f um of their targets" $moved]

# Clocks: each clock's new registers get a branch of their own, as deep as the base's: a branch buffer beside
# them, fed from the net two levels above a base leaf whose registers see the clock near the mean, of those
# nets the one whose driver stands nearest, and leaf buffers that each take at most eco_leaf_sinks of the
# registers, gathered by place. The leaf buffers are sized as the base's leaf, at least as eco_leaf_buffer. The base leaves
# keep their sinks, and the net above them only gains one buffer's load.
set new_leaves {}
set new_branches {}
set clock_pins [dict create]
foreach inst $new_insts cell $patch_cells {
  lassign $cell name master_name pins
  dict for {pin net_name} $pins {
    if {[dict exists $eco_connections $net_name] && [lindex [dict get $eco_connections $net_name] 0] eq "clock"} {
      dict lappend clock_pins $net_name [list $inst $pin]
    }
  }
}

proc place_buffer {name master input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centre_of {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign [inst_centre [lindex $item 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

dict for {port items} $clock_pins {
  lassign [centre_of $items] x y
  set best ""
  foreach leaf [dict get $port_nets $port] {
    set leaf_buffer [[net_driver $leaf] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_driver [net_driver $parent]
    if {$parent_driver eq ""} {
      continue
    }
    set parent_buffer [$parent_driver getInst]
    set feed [[$parent_buffer findITerm A] getNet]
    set feed_driver [net_driver $feed]
    if {$feed_driver eq ""} {
      continue
    }
    lassign [inst_centre [$feed_driver getInst]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf_buffer $feed]
    }
  }
  if {$best eq ""} {
    flow_fail "no leaf of $port near the mean arrival"
  }
  lassign $best - leaf_buffer feed
  set floor [[ord::get_db] findMaster $eco_leaf_buffer]
  set leaf_master [expr {[[$leaf_buffer getMaster] getWidth] < [$floor getWidth] ? $floor : [$leaf_buffer getMaster]}]
  set branch_master [[ord::get_db] findMaster $eco_branch_buffer]
  set branch_net [odb::dbNet_create $block "${eco_prefix}clk_${port}_branch"]
  $branch_net setSigType CLOCK
  set branch [place_buffer "${eco_prefix}clkbuf_${port}_branch" $branch_master $feed $branch_net $x $y]
  dict set touched [$feed getName] $feed
  dict set touched [$branch_net getName] $branch_net
  lappend new_branches [list $port $branch $feed]

  set keyed {}
  foreach item $items {
    lassign [inst_centre [lindex $item 0]] px py
    lappend keyed [list [expr {int($py / [dbu 50.0])}] $px $item]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [expr {int(ceil([llength $keyed] / double($eco_leaf_sinks)))}]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $keyed] / $count}]
    set last [expr {($group + 1) * [llength $keyed] / $count - 1}]
    set members [lmap entry [lrange $keyed $first $last] {lindex $entry 2}]
    lassign [centre_of $members] gx gy
    set clock_net [odb::dbNet_create $block "${eco_prefix}clk_${port}_$group"]
    $clock_net setSigType CLOCK
    set buffer [place_buffer "${eco_prefix}clkbuf_${port}_$group" $leaf_master $branch_net $clock_net $gx $gy]
    foreach item $members {
      lassign $item inst pin
      [$inst findITerm $pin] connect $clock_net
    }
    dict set touched [$clock_net getName] $clock_net
    lappend new_leaves [list $port $buffer $clock_net $branch_net [llength $members] [$feed getName]]
  }
}

# Other pins of signals with a set of nets join the one nearest to their cell
foreach inst $new_insts cell $patch_cells {
  lassign $cell name master_name pins
  lassign [inst_centre $inst] x y
  dict for {pin net_name} $pins {
    if {![dict exists $port_nets $net_name] || [lindex [dict get $eco_connections $net_name] 0] eq "clock"} {
      continue
    }
    set net [nearest_net [dict get $port_nets $net_name] $x $y]
    if {$net eq ""} {
      flow_fail "no base net for $net_name near $x $y"
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# Scan: every new scan register takes scan_en from the nearest net of its tree and is stitched into the
# nearest chain of its clock, ahead of the chain's register nearest to the new ones
proc read_chains {file} {
  set chains {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^([0-9]+)\t(\S+)\t([0-9]+)\t(.*)$} $line -> chain clock length flops]} {
      lappend chains [list $chain $clock [split $flops " "]]
    }
  }
  close $stream
  return $chains
}

set chains_file [file join $base_dir stitch chains.txt]
require_file $chains_file
set chains [read_chains $chains_file]
set scan_en_nets [signal_nets [[find_pin $eco_scan_enable_reference] getNet] $signal_buffers]
set scanned [dict create]
foreach inst $register_insts {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [inst_centre $inst] x y
  set net [nearest_net $scan_en_nets $x $y]
  [$inst findITerm SCE] connect $net
  dict set touched [$net getName] $net
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name ""
  foreach leaf $new_leaves {
    lassign $leaf port buffer net
    if {$net eq $clock_net} {
      set clock_name [dict get $eco_clock_names $port]
    }
  }
  if {$clock_name eq ""} {
    flow_fail "no clock for [$inst getName]"
  }
  dict lappend scanned $clock_name $inst
}

set chain_lines {}
dict for {clock insts} $scanned {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]
  set best ""
  foreach entry $chains {
    lassign $entry chain chain_clock flops
    if {$chain_clock ne $clock} {
      continue
    }
    foreach flop $flops position_index [lsearch -all $flops *] {
      set inst [$block findInst $flop]
      if {$inst eq "NULL"} {
        flow_fail "chain $chain names $flop, which the base lacks"
      }
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position_index $inst]
      }
    }
  }
  if {$best eq ""} {
    flow_fail "no chain of $clock"
  }
  lassign $best - chain index next_inst

  # Order: from the register nearest to the chain's way in, each time to the nearest one left
  set scan_in [[$next_inst findITerm SCD] getNet]
  lassign [inst_centre $next_inst] x y
  set order {}
  set left $insts
  while {[llength $left] > 0} {
    set nearest ""
    foreach inst $left {
      lassign [inst_centre $inst] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    set inst [lindex $nearest 1]
    lappend order $inst
    set left [lsearch -all -inline -not -exact $left $inst]
    lassign [inst_centre $inst] x y
  }
  set order [lreverse $order]

  set previous $scan_in
  dict set touched [$scan_in getName] $scan_in
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  [$next_inst findITerm SCD] disconnect
  [$next_inst findITerm SCD] connect $previous
  dict set touched [$previous getName] $previous

  # The chain list gains the new registers ahead of that register
  set updated {}
  foreach entry $chains {
    lassign $entry entry_chain entry_clock flops
    if {$entry_chain == $chain} {
      set flops [linsert $flops $index {*}[lmap inst $order {string map {\\ {}} [$inst getName]}]]
    }
    lappend updated [list $entry_chain $entry_clock $flops]
  }
  set chains $updated
  lappend chain_lines "chain $chain ($clock): [llength $order] registers stitched in ahead of [string map {\\ {}} [$next_inst getName]]"
}
lappend lines {*}$chain_lines

set stream [open [file join $report_dir chains.txt] w]
puts $stream "# chain\tclock\tlength\tflops from scan_in to scan_out (instance names, unescaped)"
foreach entry $chains {
  lassign $entry chain clock flops
  puts $stream "$chain\t$clock\t[llength $flops]\t[join $flops { }]"
}
close $stream

# Repair on the placement estimate, with the base's cells and untouched nets left alone. A trial that let the
# repairs on the extracted wires resize the base gates ahead of the read data gates resized ten and moved
# four of them, to reach the setup margin on paths that met timing without them. With the route among held
# wires, the base's cells are also locked in place: with the nets that it freed open to it, a repair round
# moved eight base cells to make room for its buffers.
proc hold_base {on} {
  set block [ord::get_db_block]
  if {$on} {
    set new [dict create]
    foreach net [dict values $::new_nets] {
      dict set new $net 1
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $::touched [$net getName]] && ![dict exists $new $net]} {
        $net setDoNotTouch 1
      }
    }
    foreach inst $::base_insts {
      $inst setDoNotTouch 1
      if {$::eco_route_held && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  } else {
    foreach inst $::base_insts {
      $inst setDoNotTouch 0
      $inst setPlacementStatus [dict get $::base_status $inst]
    }
    foreach net [$block getNets] {
      if {[$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 0
      }
    }
  }
}

# Repairs of the new cells and nets, with scan_en free so that its tree's limits count as in the shift mode
proc repair_new_cells {} {
  hold_base 1
  with_ports_free scan_en {
    repair_design
  }
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
  repair_hold
  hold_base 0
}

estimate_parasitics -placement
repair_new_cells
set base_set [dict create]
foreach inst $base_insts {
  dict set base_set $inst 1
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_set $inst]} {
    lappend added $inst
  }
}
legalize_new $base_insts
lappend lines "after repair: [llength $added] cells added, [expr {[llength $added] - [llength $new_insts]}] of them by the repair"

# Timing on the extracted wires
proc extract_corners {report_dir} {
  set rules_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
  foreach {corner rc} [list $::corner_slow max $::corner_fast min] {
    set spef [file join $report_dir $::design_top.$corner.spef]
    extract_parasitics -ext_model_file [file join $rules_dir rules.openrcx.sky130A.$rc.calibre]
    write_spef $spef
    read_spef -corner $corner $spef
  }
  read_constraints
}

# Route among held wires (eco_route_held): the other nets' wires stay as they are. While the changed nets are
# routed, every other routed net is made special, with its wire set aside and its shapes copied into special
# wires, which the global and the detailed route both take as fixed. The incremental route had 3,978 nets
# with other wires after the ECO, since the global route moved nets out of the congestion at the mouth of
# channel E2 and the detailed route ripped up neighbours to clear its violations. Trials of this route are
# in the record of release 1.4.1; it is off, since in twelve of them it either did not converge (seven, three
# of them ending in a route with every wire free that changed over 11,000 nets) or moved base cells (five).

# Routed nets that are neither special nor free, with their wires
proc routed_others {free} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && ![dict exists $free [$net getName]]} {
      lappend nets $net $wire
    }
  }
  return $nets
}

# The via of a via shape: a technology via, or else a via of the block
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Layers of a wire shape: a via's lower and upper layer, or a segment's layer twice
proc shape_layers {shape} {
  if {![$shape isVia]} {
    set name [[$shape getTechLayer] getName]
    return [list $name $name]
  }
  set via [shape_via $shape]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Keys of the grid cells of side step (database units) that a box covers, by columns
proc grid_keys {x0 y0 x1 y1 step} {
  set keys {}
  for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
    for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
      lappend keys "$gx,$gy"
    }
  }
  return $keys
}

proc hold_wires {free} {
  set held {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach {net wire} [routed_others $free] {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [shape_via $shape] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $held
}

proc release_wires {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Held nets to free so that each of the pins can be reached. A pin is reached from met1 at a point on a met1
# track over it (at the pin's middle or on a met2 track); a held met1 wire or via closer than the met1
# spacing to the landing there blocks that point. A pin whose every point is blocked frees the nets that
# block its least blocked point. This stands for the router's own pin access, which finds none on a pin
# that base wires cover: the base was routed before the new cells stood there.
proc access_frees {iterms free} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rows [[$block findTrackGrid [$tech findLayer met1]] getGridY]
  set columns [[$block findTrackGrid [$tech findLayer met2]] getGridX]
  set reach [ord::microns_to_dbu [expr {0.085 + 0.14}]]
  set step [ord::microns_to_dbu 5.0]
  set grid [dict create]
  set points [dict create]
  set index 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set xs [list [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach x $columns {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
    set ys {}
    foreach y $rows {
      if {$y >= [$box yMin] && $y <= [$box yMax]} {
        lappend ys $y
      }
    }
    set pin_points {}
    foreach y $ys {
      foreach x [lsort -unique -integer $xs] {
        set landing [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
        dict set points $index [list $landing {}]
        lappend pin_points $index
        foreach key [grid_keys {*}$landing $step] {
          dict lappend grid $key $index
        }
        incr index
      }
    }
    dict set pin_points_of $iterm $pin_points
  }
  set nets_of [dict create]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach {net wire} [routed_others $free] {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {"met1" ni [shape_layers $shape]} {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      set seen {}
      foreach key [grid_keys $sx0 $sy0 $sx1 $sy1 $step] {
        if {![dict exists $grid $key]} {
          continue
        }
        foreach point [dict get $grid $key] {
          if {$point in $seen} {
            continue
          }
          lappend seen $point
          lassign [lindex [dict get $points $point] 0] x0 y0 x1 y1
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            dict lappend nets_of $point [$net getName]
          }
        }
      }
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  set found [dict create]
  set blocked 0
  foreach iterm $iterms {
    set best ""
    foreach point [dict get $pin_points_of $iterm] {
      set nets {}
      if {[dict exists $nets_of $point]} {
        set nets [lsort -unique [dict get $nets_of $point]]
      }
      if {$best eq "" || [llength $nets] < [llength $best]} {
        set best $nets
      }
    }
    if {[llength $best] > 0} {
      incr blocked
    }
    foreach name $best {
      dict set found $name [$block findNet $name]
    }
  }
  return [list $blocked $found]
}

# Held nets with wires or vias on the layers (a via by its lower layer) that cross one of the boxes (x0 y0 x1
# y1, database units)
proc nets_in_boxes {boxes layers free} {
  set step [ord::microns_to_dbu 10.0]
  set grid [dict create]
  foreach box $boxes {
    foreach key [grid_keys {*}$box $step] {
      dict lappend grid $key $box
    }
  }
  set found [dict create]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach {net wire} [routed_others $free] {
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      if {[lindex [shape_layers $shape] 0] ni $layers} {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      foreach key [grid_keys $sx0 $sy0 $sx1 $sy1 $step] {
        if {$hit} {
          break
        }
        if {![dict exists $grid $key]} {
          continue
        }
        foreach box [dict get $grid $key] {
          lassign $box x0 y0 x1 y1
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $found
}

proc grown_box {x0 y0 x1 y1 distance} {
  set grow [ord::microns_to_dbu $distance]
  return [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

# Held nets on met1 and met2 within a distance (um) of one of the pins
proc nets_near {iterms distance free} {
  set boxes {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend boxes [grown_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $distance]
  }
  return [nets_in_boxes $boxes {li1 met1 met2} $free]
}

# Pins of the walled or unreachable pins that the router names
proc named_iterms {pins} {
  set block [ord::get_db_block]
  set iterms {}
  foreach name $pins {
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
      flow_fail "unread walled pin $name"
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      set inst [$block findInst [odb_name $instance]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      flow_fail "no walled pin $name in the block"
    }
    lappend iterms [$inst findITerm $pin]
  }
  return $iterms
}

# Markers of the detailed route's report, the nets that they name and their boxes (database units)
proc route_markers {drc_file} {
  set count 0
  set nets {}
  set boxes {}
  if {[file exists $drc_file]} {
    set stream [open $drc_file]
    set text [read $stream]
    close $stream
    set count [regexp -all -line {^\s*violation type} $text]
    foreach {- names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach name $names {
        if {[regexp {^net:(.+)$} $name -> net_name]} {
          lappend nets $net_name
        }
      }
    }
    set pattern {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)}
    foreach {- x0 y0 x1 y1} [regexp -all -inline -line $pattern $text] {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    }
    if {[llength $boxes] != $count} {
      flow_fail "[llength $boxes] marker boxes read of $count markers in $drc_file"
    }
  }
  return [list $count [lsort -unique $nets] $boxes]
}

# Routes the changed nets among held wires. The held nets that leave a new cell's pin no point of access go
# with them (access_frees); a trial that did the same for every pin of the changed nets and of the nets so
# freed, three times over, freed 1,300 nets and did not converge in eight routes. Where the router
# still finds a pin walled in, the held nets that block it are freed, or those within eco_wall_distance of it
# where the model sees no blocker; where it leaves markers, the held nets that they name, or where they name
# none, those within eco_marker_distance of them. Either way the route runs again, up to eco_route_attempts
# times, and every net routed again joins the ECO's touched nets. Markers left after that go to a detailed
# route with every wire free. A trial that freed every net with met1 within the spacing of a changed net's
# pin freed 468 at the start, and the router then found 20 of their own pins walled in by their neighbours.
proc route_held {touched report_dir} {
  set block [ord::get_db_block]
  set new_pins {}
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      if {![dict exists $::base_set [$iterm getInst]]} {
        lappend new_pins $iterm
      }
    }
  }
  lassign [access_frees $new_pins $touched] blocked more
  set freed_access [dict size $more]
  set free [dict merge $touched $more]
  set freed_walls 0
  set freed_markers 0
  set drc_file [file join $report_dir drc.rpt]
  set unrouted $free
  for {set attempt 1} {1} {incr attempt} {
    dict for {name net} $unrouted {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set held [hold_wires $free]
    global_route -allow_congestion
    file delete -force $drc_file
    set walled [detailed_route_walled -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_file -verbose 1]
    release_wires $held
    lassign [route_markers $drc_file] markers marker_nets marker_boxes
    lappend ::lines [format "  route attempt %d: %d nets routed, %d pins walled in, %d markers" $attempt [dict size $free] \
      [llength $walled] $markers]
    utl::report [lindex $::lines end]
    if {$markers == 0 || $attempt >= $::eco_route_attempts} {
      break
    }
    if {[llength $walled] > 0} {
      set more [lindex [access_frees [named_iterms $walled] $free] 1]
      if {[dict size $more] == 0} {
        set more [nets_near [named_iterms $walled] $::eco_wall_distance $free]
      }
      incr freed_walls [dict size $more]
    } else {
      set more [dict create]
      foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $free $name]} {
          dict set more $name $net
        }
      }
      if {[dict size $more] == 0} {
        set boxes [lmap box $marker_boxes {grown_box {*}$box $::eco_marker_distance}]
        set more [nets_in_boxes $boxes {li1 met1 met2 met3 met4} $free]
      }
      incr freed_markers [dict size $more]
    }
    if {[dict size $more] == 0} {
      break
    }
    set free [dict merge $free $more]
    # After walled pins the router made no rounds, and its wires are a poor start: all are routed anew
    set unrouted [expr {[llength $walled] > 0 ? $free : $more}]
  }
  dict for {name net} $free {
    dict set ::touched $name $net
  }
  lappend ::lines [format "route: %d changed nets; freed: %d for %d blocked new pins, %d around walled pins, %d by markers; %d attempts" \
    [dict size $touched] $freed_access $blocked $freed_walls $freed_markers $attempt]
  # Where the held wires leave markers after the last attempt, a detailed route with every wire free goes on
  # from the wires, and may move neighbours to clear them
  if {$markers > 0} {
    detailed_route_walled -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_file -verbose 1
    set markers [lindex [route_markers $drc_file] 0]
    lappend ::lines "  route with every wire free, after the held ones left markers: $markers markers"
  }
  return $markers
}

# Routes the changed nets incrementally among the others, which the global route may move and the detailed
# route may rip up. It routes the whole ECO unless eco_route_held is set, and the repair and antenna rounds
# after a route among held wires, whose few changed cells stand among wires routed around the first route's
# nets: a trial that held the other wires in the repair rounds too left 1,700 to 2,000 markers after six
# routes, and freeing what the markers named then took 3,571 more nets.
proc route_incremental {touched report_dir} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_file [file join $report_dir drc.rpt]
  set options [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_file -verbose 1]
  if {$::eco_route_held} {
    detailed_route_walled {*}$options
  } else {
    detailed_route {*}$options
  }
  return [lindex [route_markers $drc_file] 0]
}

# Nets to route again: every net of a new cell, and the base nets whose pins changed
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {$eco_route_held} {
  set markers [route_held $touched $report_dir]
} else {
  set markers [route_incremental $touched $report_dir]
}
lappend lines "nets routed again: [dict size $touched], router markers: $markers" "fill removed: $fill_before cells"
if {$markers > 0} {
  write_report [file join $report_dir eco.rpt] [join $lines "\n"]
  flow_fail "$markers router markers after the ECO, see [file join $report_dir drc.rpt]"
}

extract_corners $report_dir
lappend lines "extracted, after the ECO's first route:" {*}[report_stage_timing $report_dir timing.rpt]

# Repair on the extracted wires, of the new cells and nets alone, in rounds until setup and hold are met:
# the placement estimate saw neither the detours nor the legalized places of the new cells
proc timing_clean {table} {
  foreach line $table {
    if {[regexp {^\S+\s+(setup|hold)\s+\S+\s+(-[0-9.]+)} $line]} {
      return 0
    }
  }
  return 1
}

# Pins over their slew, capacitance or fanout limit, with scan_en free so that its tree counts as in the
# shift mode of the sign-off
proc limit_violations {} {
  set count 0
  with_ports_free scan_en {
    foreach option {-max_slew -max_capacitance -max_fanout} {
      sta::redirect_string_begin
      report_check_types $option -violators
      set count [expr {$count + [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]}]
    }
  }
  return $count
}
set limits [limit_violations]
lappend lines "pins over their slew, capacitance or fanout limit: $limits"

for {set round 1} {$round <= $eco_rounds && !([timing_clean [lrange $lines end-10 end]] && $limits == 0)} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_new_cells
  legalize_new $base_insts
  set round_touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set round_touched [$net getName] $net
        dict set touched [$net getName] $net
      }
    }
  }
  if {$changed == 0} {
    lappend lines "repair round $round: nothing left that the new cells can mend"
    break
  }
  set markers [route_incremental $round_touched $report_dir]
  lappend lines "repair round $round: $changed new cells added or changed, [dict size $round_touched] nets routed again, router markers: $markers"
  if {$markers > 0} {
    write_report [file join $report_dir eco.rpt] [join $lines "\n"]
    flow_fail "$markers router markers after repair round $round"
  }
  extract_corners $report_dir
  lappend lines "extracted, after repair round $round:" {*}[report_stage_timing $report_dir timing.rpt]
  set limits [limit_violations]
  lappend lines "pins over their slew, capacitance or fanout limit: $limits"
}

# Antennas as the sign-off checks them, with the kit's abstracts of the flow platform, which fault nets that
# the router's own check passes: a cell input on such a net gets a buf_8 beside it, as in the base's ECO
proc signoff_antenna_pins {report_dir} {
  set def [file join $report_dir antenna_check.def]
  write_def $def
  set pins_file [file join $report_dir antenna_pins.txt]
  exec env TECH_LEF_FILE=$::env(ECO_ANTENNA_TECH_LEF) CELL_LEF_FILE=$::env(ECO_ANTENNA_CELL_LEF) \
    MACRO_LEF_FILE=$::sram_lef ROUTED_DEF=$def ANTENNA_REPORT=[file join $report_dir antenna.rpt] \
    ANTENNA_PINS=$pins_file $::env(ECO_ANTENNA_TIMER) -no_init -exit [file join $::flow_root scripts antenna_nets.tcl] \
    > [file join $report_dir antenna.log] 2>@1
  file delete $def
  set stream [open $pins_file]
  set pins [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
  close $stream
  return $pins
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set pins [signoff_antenna_pins $report_dir]
  lappend lines "sign-off antenna check, round $round: [llength $pins] pins on nets that break a rule"
  if {[llength $pins] == 0} {
    break
  }
  global_route -start_incremental
  set round_touched [dict create]
  foreach entry $pins {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $entry -> net_name instance pin]} {
      flow_fail "unread antenna entry: $entry"
    }
    set inst [$block findInst [string map {\\ {}} $instance]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $instance]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      flow_fail "antenna pin $instance/$pin is no cell input that the ECO can guard"
    }
    lassign [[$inst findITerm $pin] getAvgXY] - x y
    set buffer [insert_buffer -buffer_cell $repeater_master -load_pins [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] \
      -location [list [microns $x] [microns $y]] -buffer_name ${eco_prefix}antenna_buf -net_name ${eco_prefix}antenna_net]
    set_dont_touch $buffer
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set round_touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  legalize_new $base_insts
  foreach inst [$block getInsts] {
    if {[regexp "^${eco_prefix}antenna_buf" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set round_touched [[$iterm getNet] getName] [$iterm getNet]
          dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  set markers [route_incremental $round_touched $report_dir]
  if {$markers > 0} {
    write_report [file join $report_dir eco.rpt] [join $lines "\n"]
    flow_fail "$markers router markers after antenna round $round"
  }
  extract_corners $report_dir
  lappend lines "extracted, after antenna round $round:" {*}[report_stage_timing $report_dir timing.rpt]
}
set new_set [dict create]
foreach inst $register_insts {
  dict set new_set $inst 1
}
set stream [open [file join $report_dir new_registers.rpt] w]
puts $stream [format "%-64s %-8s %8s %8s %8s" register clock arrival "- mean" "hold"]
dict for {port clock_name} $eco_clock_names {
  set arrivals {}
  set new_lines {}
  set leaf_nets [dict get $port_nets $port]
  foreach leaf $new_leaves {
    if {[lindex $leaf 0] eq $port} {
      lappend leaf_nets [lindex $leaf 2]
    }
  }
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![is_register [[$inst getMaster] getName]]} {
        continue
      }
      set arrival [clock_pin_arrival [$inst getName]]
      if {$arrival eq ""} {
        continue
      }
      lappend arrivals $arrival
      if {[dict exists $new_set $inst]} {
        set slack [get_property [get_pins "[string map {\\ {}} [$inst getName]]/D"] slack_min]
        lappend new_lines [list [string map {\\ {}} [$inst getName]] $arrival $slack]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set worst 0.0
  foreach item $new_lines {
    lassign $item name arrival slack
    puts $stream [format "%-64s %-8s %8.3f %+8.3f %8.3f" $name $clock_name $arrival [expr {$arrival - $mean}] $slack]
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
    }
  }
  lappend lines [format "%-8s %d new registers on the tree, mean arrival %.3f ns over %d registers, worst new one %+.3f ns from it" \
    $clock_name [llength $new_lines] $mean [llength $arrivals] $worst]
}
# Base registers that launch into the new ones
set launchers {}
dict for {port connection} $eco_connections {
  lassign $connection kind reference
  if {$kind eq "signal" && [regexp {^(.*)/Q$} $reference -> instance]} {
    lappend launchers [list $instance [clock_pin_arrival $instance]]
  }
}
puts $stream "\nbase registers that launch into new ones"
set low ""
set high ""
foreach item [lsort -unique $launchers] {
  lassign $item instance arrival
  puts $stream [format "%-64s %8.3f" $instance $arrival]
  if {$low eq "" || $arrival < $low} {
    set low $arrival
  }
  if {$high eq "" || $arrival > $high} {
    set high $arrival
  }
}
close $stream
lappend lines [format "base registers that launch into new ones: clock arrivals %.3f to %.3f ns (new_registers.rpt)" $low $high]

set stream [open [file join $report_dir read_slack.rpt] w]
puts $stream [format "%-48s %10s %10s" "read data and error inputs" "before" "after"]
set worst_read ""
foreach name [read_pins] {
  set after [pin_figure $name slack_max]
  puts $stream [format "%-48s %10s %10s" [string map {\\ {}} $name] [dict get $read_slack_before $name] $after]
  if {$after ne "" && ($worst_read eq "" || $after < $worst_read)} {
    set worst_read $after
  }
}
close $stream
lappend lines [format "setup slack at the read data and error inputs: worst %.3f ns after the ECO (read_slack.rpt)" $worst_read]

set stream [open [file join $report_dir clock_leaves.rpt] w]
puts $stream [format "%-28s %-28s %6s %10s" "new clock buffer" "master" sinks "slew (ns)"]
foreach branch $new_branches {
  lassign $branch port buffer feed
  set driver [net_driver $feed]
  puts $stream [format "%-28s %-28s %6s %10s   fed from %s, slew %s before and %s after" [$buffer getName] \
    [[$buffer getMaster] getName] - [pin_figure "[$buffer getName]/X" slew_max] [$feed getName] \
    [dict get $leaf_slew_before $feed] [pin_figure "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slew_max]]
}
set worst_slew 0.0
foreach leaf $new_leaves {
  lassign $leaf port buffer net parent sinks
  set slew [pin_figure "[$buffer getName]/X" slew_max]
  puts $stream [format "%-28s %-28s %6d %10s" [$buffer getName] [[$buffer getMaster] getName] $sinks $slew]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
  }
}
close $stream
lappend lines [format "new clock buffers: %d branch and %d leaf buffers, at most %d registers a leaf, worst leaf slew %.3f ns (clock_leaves.rpt)" \
  [llength $new_branches] [llength $new_leaves] $eco_leaf_sinks $worst_slew]

# Every base cell keeps its master and place
set changed_base {}
foreach inst $base_insts {
  if {[dict get $base_cells $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed_base [string map {\\ {}} [$inst getName]]
  }
}
lappend lines "base cells resized or moved: [llength $changed_base] [lrange $changed_base 0 9]"
if {[llength $changed_base] > 0} {
  write_report [file join $report_dir eco.rpt] [join $lines "\n"]
  flow_fail "[llength $changed_base] base cells resized or moved"
}

lappend lines "ECO [elapsed $start] s"
write_report [file join $report_dir eco.rpt] [join $lines "\n"]
save_stage eco
