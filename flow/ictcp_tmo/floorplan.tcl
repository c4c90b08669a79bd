# Floorplan: outline, macro columns, channels, regions, fences, pins and taps

source [file join [file dirname [info script]] .. setup.tcl]
set scan_procs_only 1
source [file join [file dirname [info script]] .. scan.tcl]

read_libraries
require_file $netlist_file
read_verilog $netlist_file
link_design $design_top
read_constraints
set report_dir [stage_dir floorplan]
check_constraints [file join $report_dir check_setup.rpt]

# Cell area with scan flops in
set block [ord::get_db_block]
lassign [scan_candidates] swap_flops kept_flops
set netlist_area [cell_area [$block getInsts]]
set scan_increase [scan_area_increase $swap_flops]
set cell_area_scan [expr {$netlist_area + $scan_increase}]

set macros [macro_instances]
if {[llength $macros] != 6} {
  flow_fail "expected 6 $sram_master, found [llength $macros]"
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set macro_area [expr {6 * $macro_width * $macro_height}]

# Outline. The core's top edge, and so every macro top, must sit inside the window above a router line.
lassign $die_area - - die_width die_height
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_free [expr {$core_width * $core_height - $macro_area}]
set top_offset [expr {fmod($core_y1, $gcell_pitch)}]
if {$top_offset < [lindex $macro_top_window 0] || $top_offset > [lindex $macro_top_window 1]} {
  flow_fail [format "the core top is %.2f um above a router line, outside %s um" $top_offset $macro_top_window]
}

# Channel height: the macro pitch (macro height plus channel) is kept a whole number of router cells, so every
# macro top edge lands at the same offset above a grid line. The south channel takes the rest.
set free_height [expr {$core_height - 3 * $macro_height - $south_channel_min}]
set pitch_cells [expr {int(floor(($macro_height + $free_height / 2.0) / $gcell_pitch))}]
set channel_height [expr {$pitch_cells * $gcell_pitch - $macro_height}]
set south_channel [expr {$core_height - 3 * $macro_height - 2 * $channel_height}]
if {$channel_height < $channel_min} {
  flow_fail [format "channels of %.2f um are under %.0f um: the core (%.1f um tall) is too short for three macros a column, reconsider the floorplan" \
    $channel_height $channel_min $core_height]
}

# The upper channels (W1, E1) take up to upper_channel_cells more router cells where the south channel can
# spare them
set upper_cells 0
while {$upper_cells < $upper_channel_cells && $south_channel - $gcell_pitch >= $south_channel_min} {
  incr upper_cells
  set south_channel [expr {$south_channel - $gcell_pitch}]
}
set upper_channel_height [expr {$channel_height + $upper_cells * $gcell_pitch}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
require_file $tracks_tcl
source $tracks_tcl

# Macro columns, flush north and one gap off the outer core edge
set west_x [expr {ceil(($core_x0 + $macro_edge_gap) / $site_width) * $site_width}]
set east_x [expr {floor(($core_x1 - $macro_edge_gap - $macro_width) / $site_width) * $site_width}]
set plan_macros {}
foreach {side column} $macro_columns {
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set y [expr {$core_y1 - $macro_height}]
  foreach {wrapper orient} $column gap [list $upper_channel_height $channel_height 0] {
    set inst [macro_of_wrapper $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set plan_macros $wrapper [dict create name [$inst getName] side $side orient $orient \
      x $x y $y x1 [expr {$x + $macro_width}] y1 [expr {$y + $macro_height}]]
    set y [expr {$y - $gap - $macro_height}]
  }
}

proc macro_box {wrapper} {
  set macro [dict get $::plan_macros $wrapper]
  return [list [dict get $macro x] [dict get $macro y] [dict get $macro x1] [dict get $macro y1]]
}

# Channel boxes, from the macros' slots a, b and c, north to south in each column
foreach {side column} $macro_columns {
  foreach {wrapper orient} $column slot {a b c} {
    dict set slot_boxes $side $slot [macro_box $wrapper]
  }
}
lassign [dict get $slot_boxes west a] - west_a_y0 west_x1 -
lassign [dict get $slot_boxes west b] - west_b_y0 - west_b_y1
lassign [dict get $slot_boxes west c] - west_c_y0 - west_c_y1
lassign [dict get $slot_boxes east a] east_x0 east_a_y0 - -
lassign [dict get $slot_boxes east b] - east_b_y0 - east_b_y1
lassign [dict get $slot_boxes east c] - east_c_y0 - east_c_y1
set channels [dict create \
  W1 [list $core_x0 [expr {$west_b_y1 + $macro_halo}] [expr {$west_x1 + $macro_halo}] [expr {$west_a_y0 - $macro_halo}]] \
  W2 [list $core_x0 [expr {$west_c_y1 + $macro_halo}] [expr {$west_x1 + $macro_halo}] [expr {$west_b_y0 - $macro_halo}]] \
  E1 [list [expr {$east_x0 - $macro_halo}] [expr {$east_b_y1 + $macro_halo}] $core_x1 [expr {$east_a_y0 - $macro_halo}]] \
  E2 [list [expr {$east_x0 - $macro_halo}] [expr {$east_c_y1 + $macro_halo}] $core_x1 [expr {$east_b_y0 - $macro_halo}]] \
  S [list $core_x0 $core_y0 $core_x1 [expr {$west_c_y0 - $macro_halo}]]]

set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set corridor_x0 [expr {$centre_x - $corridor_width / 2.0}]
set corridor_x1 [expr {$centre_x + $corridor_width / 2.0}]

# Rows: none under the keep-outs, and none too short to take a tap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Keep-outs round the macros, and the gap to the outer core edge
foreach wrapper [dict keys $plan_macros] {
  lassign [macro_box $wrapper] x0 y0 x1 y1
  set side [dict get $plan_macros $wrapper side]
  if {$side eq "west"} {
    set x0 $core_x0
  } else {
    set x1 $core_x1
  }
  create_blockage -region [list [expr {$x0 - ($side eq "east" ? $macro_halo : 0)}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + ($side eq "west" ? $macro_halo : 0)}] [expr {min($y1 + $macro_halo, $core_y1)}]]
}

# Soft blockages in front of the channel mouths, where the placer otherwise piles logic
set mouths {}
foreach name {W1 W2} {
  lassign [dict get $channels $name] - y0 x1 y1
  lappend mouths [list $x1 $y0 [expr {$x1 + $mouth_depth}] $y1]
}
foreach name {E1 E2} {
  lassign [dict get $channels $name] x0 y0 - y1
  lappend mouths [list [expr {$x0 - $mouth_depth}] $y0 $x0 $y1]
}
foreach box $mouths {
  create_blockage -region $box -soft
}

# Regions
proc add_region {name type boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  foreach inst $insts {
    $region addInst $inst
  }
  return $region
}

proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

proc member_area {insts swap_flops} {
  set swapped {}
  foreach inst $insts {
    if {[lsearch -exact $swap_flops $inst] >= 0} {
      lappend swapped $inst
    }
  }
  return [expr {[cell_area $insts] + [scan_area_increase $swapped]}]
}

# Each region is its channel. The south channel is cut in three: S west of the corridor fence, SE under the
# east column, where the vertex port-1 data leaves its macro, and the part under the band between them, which
# the band needs (the band at 66% overflowed without it). Band logic placed under the east column stands at a
# dead end: the macros and the keep-out at the core edge leave no room for repeaters on its way north, and
# flip-flops there drove 950 um of wire to the east channels at 2 ns of slew.
lassign [dict get $channels S] - south_y0 - south_y1
set region_boxes [dict create \
  W1 [list [dict get $channels W1]] \
  W2 [list [dict get $channels W2]] \
  E1 [list [dict get $channels E1]] \
  E2 [list [dict get $channels E2]] \
  S [list [list $core_x0 $south_y0 [expr {$corridor_x0 - $macro_halo}] $south_y1]] \
  SE [list [list [expr {$east_x0 - $macro_halo}] $south_y0 $core_x1 $south_y1]]]

set region_lines {}
set region_overfull {}
set plan_regions {}
set region_members_found [region_instances $region_members]
foreach {channel specs} $region_members {
  set name "channel_$channel"
  set insts [dict get $region_members_found $channel]
  foreach spec $specs {
    set matched 0
    foreach inst $insts {
      lassign [name_parts [$inst getName]] unit register
      if {$unit eq [lindex $spec 0] && ([lindex $spec 1] eq "" || $register eq [lindex $spec 1])} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      flow_fail "region $name: nothing matches $spec"
    }
  }
  set boxes [dict get $region_boxes $channel]
  add_region $name EXCLUSIVE $boxes $insts
  set need [member_area $insts $swap_flops]
  set have [box_area $boxes]
  set fill [expr {$need / $have}]
  set units [lsort -unique [lmap spec $specs {lindex $spec 0}]]
  lappend region_lines [format "%-14s %6d cells %10.0f um2 in %10.0f um2  %5.1f%%  (%s)" \
    $name [llength $insts] $need $have [expr {100 * $fill}] $units]
  if {$fill > $region_density} {
    lappend region_overfull $name
  }
  dict set plan_regions $name [dict create channel $channel units $units boxes $boxes]
}

if {[llength $region_overfull] > 0} {
  utl::report [join $region_lines "\n"]
  flow_fail "regions over [expr {round(100 * $region_density)}]% full: $region_overfull"
}

# Fences for the frame-store stages at the two corridor ends
set plan_fences {}
foreach {name patterns} $fence_members {
  set insts {}
  foreach pattern $patterns {
    set found [pattern_instances $pattern]
    if {[llength $found] == 0} {
      flow_fail "fence $name: nothing matches $pattern"
    }
    lappend insts {*}$found
  }
  set need [member_area $insts $swap_flops]
  set height [expr {ceil($need / $fence_density / $corridor_width / $row_height) * $row_height}]
  if {$name eq "fs_north"} {
    set box [list $corridor_x0 [expr {$core_y1 - $height}] $corridor_x1 $core_y1]
  } else {
    set box [list $corridor_x0 $core_y0 $corridor_x1 [expr {$core_y0 + $height}]]
  }
  add_region $name EXCLUSIVE [list $box] $insts
  lappend region_lines [format "%-14s %6d cells %10.0f um2 in %10.0f um2  %5.1f%%  (%s)" \
    $name [llength $insts] $need [box_area [list $box]] [expr {100 * $need / [box_area [list $box]]}] $patterns]
  dict set plan_fences $name [dict create patterns $patterns boxes [list $box]]
}

# The central band, with the south channel east of the corridor, takes all logic outside the channels
# and fences
set placed_need 0.0
foreach line $region_lines {
  set placed_need [expr {$placed_need + [lindex $line 3]}]
}
set band_boxes [list \
  [list [expr {$west_x1 + $macro_halo}] $south_y1 [expr {$east_x0 - $macro_halo}] $core_y1] \
  [list [expr {$corridor_x0 - $macro_halo}] $south_y0 $core_x1 $south_y1]]
set band_need [expr {$cell_area_scan - $placed_need}]
set band_have [expr {[box_area $band_boxes] - [box_area [dict get $plan_fences fs_north boxes]] \
  - [box_area [dict get $plan_fences fs_south boxes]]}]
lappend region_lines [format "%-14s %6s       %10.0f um2 in %10.0f um2  %5.1f%%" \
  central_band - $band_need $band_have [expr {100 * $band_need / $band_have}]]

# Pins by interface
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

lassign [dict get $channels W1] - w1_y0 - w1_y1
lassign [dict get $channels E1] - e1_y0 - e1_y1
set band_x0 [expr {$west_x1 + $macro_halo}]
set band_x1 [expr {$east_x0 - $macro_halo}]
set pin_spans [dict create \
  W1 [list [expr {$w1_y0 + 4}] [expr {$w1_y1 - 4}]] \
  E1 [list [expr {$e1_y0 + 4}] [expr {$e1_y1 - 4}]] \
  corridor [list $corridor_x0 $corridor_x1] \
  band_west [list [expr {$band_x0 + 10}] [expr {$corridor_x0 - 10}]] \
  band_east [list [expr {$corridor_x1 + 10}] [expr {$band_x1 - 10}]]]
set edge_sides {west left east right north top south bottom}
set pin_groups {}
foreach {name edge span patterns} $pin_interfaces {
  lassign [dict get $pin_spans $span] from to
  lappend pin_groups $name [dict get $edge_sides $edge] $from $to $patterns
}
set placed_ports {}
set plan_pins {}
foreach {name edge from to patterns} $pin_groups {
  set ports [ports_matching $patterns]
  if {[llength $ports] == 0} {
    flow_fail "pin group $name matches no port"
  }
  set_io_pin_constraint -pin_names $ports -region "$edge:[format %.2f $from]-[format %.2f $to]"
  lappend placed_ports {*}$ports
  dict set plan_pins $name [dict create edge $edge from $from to $to patterns $patterns count [llength $ports]]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    flow_fail "port [$bterm getName] has no pin group"
  }
}
place_pins -hor_layers met3 -ver_layers {met2 met4} -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# Taps at the kit's latch-up distance
tapcell -distance 14 -tapcell_master $tap_master

# Macro legality
set problems {}
foreach wrapper [dict keys $plan_macros] {
  set inst [macro_of_wrapper $wrapper]
  set bbox [$inst getBBox]
  set core [$block getCoreArea]
  if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
    lappend problems "$wrapper outside the core"
  }
  if {[$inst getOrient] ne [dict get $plan_macros $wrapper orient]} {
    lappend problems "$wrapper is [$inst getOrient]"
  }
  foreach other [dict keys $plan_macros] {
    set other_box [[macro_of_wrapper $other] getBBox]
    if {$other ne $wrapper && [$bbox xMin] < [$other_box xMax] && [$other_box xMin] < [$bbox xMax] \
        && [$bbox yMin] < [$other_box yMax] && [$other_box yMin] < [$bbox yMax]} {
      lappend problems "$wrapper overlaps $other"
    }
  }
}
if {[llength $problems] > 0} {
  flow_fail "illegal macro placement: [join $problems {; }]"
}

# Plan for later stages and the floorplan check
set utilization [expr {$cell_area_scan / $core_free}]
proc json_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  if {[llength $value] == 1} {
    return "\"$value\""
  }
  return "\[[join [lmap item $value {json_value $item}] ,]\]"
}
set plan [dict create \
  die [list 0 0 $die_width $die_height] \
  core [list $core_x0 $core_y0 $core_x1 $core_y1] \
  netlist_area $netlist_area scan_area_increase $scan_increase cell_area $cell_area_scan \
  macro_area $macro_area utilization $utilization \
  target_utilization $target_utilization aspect_ratio $aspect_ratio \
  channel_height $channel_height upper_channel_height $upper_channel_height south_channel $south_channel macro_halo $macro_halo macro_edge_gap $macro_edge_gap \
  gcell_pitch $gcell_pitch macro_top_window $macro_top_window corridor [list $corridor_x0 $corridor_x1] \
  signal_layers {met1 met2 met3 met4} supply_layers {met1 met4 met5}]
set text "{\n"
foreach key [dict keys $plan] {
  append text "  \"$key\": [json_value [dict get $plan $key]],\n"
}
foreach {key value} [list macros $plan_macros channels $channels regions $plan_regions fences $plan_fences pins $plan_pins] {
  append text "  \"$key\": {\n"
  set entries {}
  dict for {name entry} $value {
    if {$key eq "channels"} {
      lappend entries "    \"$name\": [json_value $entry]"
      continue
    }
    set fields {}
    dict for {field item} $entry {
      lappend fields "\"$field\": [json_value $item]"
    }
    lappend entries "    \"$name\": {[join $fields {, }]}"
  }
  append text "[join $entries ",\n"]\n  },\n"
}
append text "  \"mouths\": [json_value $mouths]\n}"
set stream [open [file join $report_dir plan.json] w]
puts $stream $text
close $stream
dict set plan macros $plan_macros
dict set plan channels $channels
dict set plan mouths $mouths
set stream [open [file join $report_dir plan.tcl] w]
puts $stream [list set plan $plan]
close $stream

set lines [list \
  [format "netlist cell area      %10.1f um2 (%d flops to scan, %d first synchronizer stages kept)" $netlist_area [llength $swap_flops] [llength $kept_flops]] \
  [format "scan increase          %10.1f um2" $scan_increase] \
  [format "cell area with scan    %10.1f um2" $cell_area_scan] \
  [format "macro area             %10.1f um2 (6 x %.2f x %.2f)" $macro_area $macro_width $macro_height] \
  [format "core outside macros    %10.1f um2" $core_free] \
  [format "core                   %.2f x %.2f um at (%.2f, %.2f), aspect %.3f" $core_width $core_height $core_x0 $core_y0 [expr {$core_width / $core_height}]] \
  [format "die                    %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "utilization            %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]] \
  [format "channels W1 W2 E1 E2   %.2f %.2f %.2f %.2f um (macro pitch %d x %.1f um, W1 and E1 %d more)" \
    $upper_channel_height $channel_height $upper_channel_height $channel_height $pitch_cells $gcell_pitch $upper_cells] \
  [format "south channel          %.2f um" $south_channel] \
  [format "macro top offset       %.2f um above a router line" [expr {fmod($core_y1, $gcell_pitch)}]]]
foreach wrapper [dict keys $plan_macros] {
  set macro [dict get $plan_macros $wrapper]
  lappend lines [format "  %-15s %-5s %-3s (%.2f, %.2f)-(%.2f, %.2f)" $wrapper [dict get $macro side] [dict get $macro orient] \
    [dict get $macro x] [dict get $macro y] [dict get $macro x1] [dict get $macro y1]]
}
lappend lines {*}$region_lines
write_report [file join $report_dir floorplan.rpt] [join $lines "\n"]

save_stage floorplan
