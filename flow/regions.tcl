# Channel regions, and the cells that later steps add to them

# Channel regions: name -> {region {{x0 y0 x1 y1} ...}} in database units
proc channel_regions {} {
  set result [dict create]
  foreach region [[ord::get_db_block] getRegions] {
    if {![regexp {^channel_(.*)$} [$region getName] -> name]} {
      continue
    }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set result $name [list $region $boxes]
  }
  return $result
}

# Distance in database units from a point to a channel's boxes, and the nearest point of them
proc channel_distance {boxes x y} {
  set best {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  return $best
}

# The channel whose boxes lie within reach of a point, or ""
proc channel_at {channels x y reach} {
  dict for {name entry} $channels {
    lassign [channel_distance [lindex $entry 1] $x $y] distance
    if {$distance <= $reach} {
      return $name
    }
  }
  return ""
}

# The channel nearest a point: {name distance x y}, the point moved 2 um into the channel
proc nearest_channel {channels x y} {
  set best {}
  set inset [dbu 2.0]
  dict for {name entry} $channels {
    lassign [channel_distance [lindex $entry 1] $x $y] distance cx cy
    if {$best eq "" || $distance < [lindex $best 1]} {
      foreach box [lindex $entry 1] {
        lassign $box x0 y0 x1 y1
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
          set cx [expr {min(max($cx, $x0 + $inset), $x1 - $inset)}]
          set cy [expr {min(max($cy, $y0 + $inset), $y1 - $inset)}]
        }
      }
      set best [list $name $distance $cx $cy]
    }
  }
  return $best
}

# Distance from x to the end of a channel's boxes that faces the band, the end nearer the die's middle
proc mouth_distance {boxes x} {
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set best {}
  foreach box $boxes {
    lassign $box x0 - x1 -
    set distance [expr {($x0 + $x1) / 2 < $middle ? $x1 - $x : $x - $x0}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Centre of an instance's or a port's box
proc box_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ports lie on the die edge, outside the core: they count for the channel whose end they face
proc port_reach {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [expr {max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin], [$die xMax] - [$core xMax], \
    [$die yMax] - [$core yMax]) + [dbu 1.0]}]
}

# The channel of a net's pin: a member of a channel region, a macro pin on a channel's edge, or ""
proc iterm_channel {channels iterm} {
  set inst [$iterm getInst]
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    if {[regexp {^channel_(.*)$} [$region getName] -> name]} {
      return $name
    }
    return ""
  }
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] - x y
    return [channel_at $channels $x $y [dbu [expr {$::macro_halo + 1.0}]]]
  }
  return ""
}

# Adds the cells of the last step to the channels that they serve. Buffers and inverters of the synthesized
# netlist stay where the placer put them: one that drove only a channel's registers from the band joined
# the channel, 930 um away, and left its driver the whole wire. A cell joins a channel
#  - when it stands in the channel and one of its nets has a pin of the channel (a repeater only when it
#    stands away from the mouth),
#  - when a port on the channel's end or a macro pin on its edge drives it, or
#  - when every load of its output is a pin of that one channel (members, macro pins, ports on its end).
# A signal buffer that a port drives, or whose only load is a port, also moves to the port's end of the
# channel. Rounds go on until no cell joins, so that chains of repeaters along a channel follow.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set channels [channel_regions]
  if {[dict size $channels] == 0} {
    return 0
  }
  set port_reach [port_reach]
  set port_channel [dict create]
  foreach bterm [$block getBTerms] {
    lassign [box_centre $bterm] x y
    set name [channel_at $channels $x $y $port_reach]
    if {$name ne ""} {
      dict set port_channel [$bterm getName] [list $name $x $y]
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" \
        && [$inst getPlacementStatus] ne "LOCKED" && [regexp $::added_cell_pattern [[$inst getMaster] getName]] \
        && ![is_synthesized_cell [$inst getName]]} {
      lappend candidates $inst
    }
  }
  set adopted 0
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      lassign [box_centre $inst] x y
      set here [channel_at $channels $x $y 0]
      set source ""
      set source_port ""
      set net_channels {}
      set load_channels {}
      set load_port ""
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$net getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
          if {$other eq $iterm} {
            continue
          }
          set name [iterm_channel $channels $other]
          lappend net_channels $name
          if {$input && [$other isOutputSignal] && $name ne "" && [[[$other getInst] getMaster] isBlock]} {
            set source $name
          }
          if {!$input && [$other isInputSignal]} {
            lappend load_channels $name
          }
        }
        foreach bterm [$net getBTerms] {
          set entry [expr {[dict exists $port_channel [$bterm getName]] ? [dict get $port_channel [$bterm getName]] : ""}]
          set name [lindex $entry 0]
          lappend net_channels $name
          if {$input} {
            if {$name ne ""} {
              set source $name
              set source_port $entry
            }
          } else {
            lappend load_channels $name
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
              set load_port $entry
            }
          }
        }
      }
      set target ""
      if {$here ne "" && ![regexp $::pin_cell_pattern [[$inst getMaster] getName]] \
          && [mouth_distance [lindex [dict get $channels $here] 1] $x] < [dbu $::mouth_keep]} {
        set here ""
      }
      if {$here ne "" && [lsearch -exact $net_channels $here] >= 0} {
        set target $here
      } elseif {$source ne ""} {
        set target $source
      } else {
        set load_channels [lsort -unique $load_channels]
        if {[llength $load_channels] == 1 && [lindex $load_channels 0] ne ""} {
          set target [lindex $load_channels 0]
        }
      }
      if {$target eq ""} {
        lappend remaining $inst
        continue
      }
      [lindex [dict get $channels $target] 0] addInst $inst
      incr adopted
      set changed 1
      # A port's own buffer stands at the port's end of the channel
      set port_entry [expr {$source_port ne "" ? $source_port : $load_port}]
      if {!$clock_cell && $port_entry ne "" && [lindex $port_entry 0] eq $target} {
        lassign $port_entry - px py
        lassign [nearest_channel [dict create $target [dict get $channels $target]] $px $py] - - cx cy
        $inst setLocation $cx $cy
        incr moved
      }
    }
    set candidates $remaining
  }
  utl::report "cells adopted by channel regions: $adopted, moved to their port: $moved"
  return $adopted
}

# Macro inputs on the outer macro edges face only the keep-out to the core edge, where nothing can stand,
# and their drivers stand in the band, some 700 um away: the slew at the pin and the wire's antenna ratio
# at the macro's small gate area then fail. Each such input gets a buffer at the nearest point of a
# channel (a tie of its own, for a constant), where that is nearer than its driver by far.
proc buffer_outer_macro_inputs {} {
  set block [ord::get_db_block]
  set channels [channel_regions]
  set tie [[ord::get_db] findMaster $::tie_master]
  set die [$block getDieArea]
  set buffered 0
  set tied 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set label [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
    # The outer edge is the one nearer the die's edge
    set box [$macro getBBox]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
      set outer_x [$box xMin]
    } else {
      set outer_x [$box xMax]
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] - px py
      if {abs($px - $outer_x) > [dbu 2.0]} {
        continue
      }
      lassign [$driver getAvgXY] - dx dy
      lassign [nearest_channel $channels $px $py] channel distance cx cy
      if {$channel eq "" || abs($dx - $px) + abs($dy - $py) - $distance < [dbu $::outer_input_gain]} {
        continue
      }
      set pin [regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]
      set region [lindex [dict get $channels $channel] 0]
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] getName] eq $::tie_master} {
        # A tie of its own in the channel, on the same output as before
        set cell [odb::dbInst_create $block $tie "outer_tie_${label}_$pin"]
        set tie_net [odb::dbNet_create $block "outer_tie_net_${label}_$pin"]
        [$cell findITerm [[$driver getMTerm] getName]] connect $tie_net
        foreach {supply name} {VPWR VPWR VPB VPWR VGND VGND VNB VGND} {
          [$cell findITerm $supply] connect [$block findNet $name]
        }
        $cell setLocation $cx $cy
        $cell setPlacementStatus PLACED
        $region addInst $cell
        $iterm disconnect
        $iterm connect $tie_net
        if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
          $driver disconnect
          odb::dbNet_destroy $net
        }
        set used 0
        foreach output [$driver_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver_inst
        }
        incr tied
      } else {
        set buffer [insert_buffer -buffer_cell $::repeater_master \
          -load_pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] \
          -location [list [microns $cx] [microns $cy]] -buffer_name outer_in_${label}_$pin -net_name outer_in_${label}_$pin]
        set cell [$block findInst [get_full_name $buffer]]
        if {$cell eq "NULL"} {
          flow_fail "the buffer of [$macro getName]/[[$iterm getMTerm] getName] is not in the database"
        }
        $region addInst $cell
        incr buffered
      }
    }
  }
  utl::report "outer macro inputs: $buffered buffered in a channel, $tied tied there"
  return [list $buffered $tied]
}

# A macro output's delay grows by about 11 ps a femtofarad at the slow corner, several times a standard
# cell's, so a long wire on it costs much delay, and the pre-route estimate's error on that wire much slack:
# wires that run mostly in a channel read 7% more capacitance in the estimate than in the extraction at the
# median (run record 10). An output whose farthest load lies more than macro_output_reach from its pin gets a
# buffer just outside the macro edge, which then drives the wire.
proc buffer_far_macro_outputs {} {
  set buffers {}
  set block [ord::get_db_block]
  set reach [dbu $::macro_output_reach]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set label [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lassign [$iterm getAvgXY] - px py
      set farthest 0
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lassign [$other getAvgXY] - x y
          set farthest [expr {max($farthest, abs($x - $px) + abs($y - $py))}]
        }
      }
      if {$farthest <= $reach} {
        continue
      }
      set location [outside_macro $macro $iterm]
      set pin [regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]
      set buffer [insert_buffer -buffer_cell $::repeater_master -net [get_nets [$net getName]] \
        -location [lmap value $location {microns $value}] -buffer_name macro_drive_${label}_$pin \
        -net_name macro_drive_${label}_$pin]
      join_region_at [[$iterm getNet] getITerms] $location
      # Left free, the setup repair after the tree moved such a buffer 120 um off its pin and the repair
      # after global routing hung a chain of seven small buffers on the macro output in its place
      set_dont_touch $buffer
      set_dont_touch [get_nets [[$iterm getNet] getName]]
      lappend buffers [get_full_name $buffer]
    }
  }
  utl::report "macro outputs with loads beyond [format %.0f $::macro_output_reach] um: [llength $buffers] buffered\
    at the pin"
  return $buffers
}

# Once legalized, the buffers of buffer_far_macro_outputs stay where they stand: the setup repair also moves
# cells along late paths and off sagging rails, which dont_touch does not stop, and moved the buffer of an
# eotf_a output 140 um from its pin
proc hold_macro_drive_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_fail "the macro output buffer $name is not in the database"
    }
    $inst setPlacementStatus FIRM
  }
  return [llength $names]
}

# The buffer tree of scan_en is kept from the repairs from scan stitching up to routing (keep 1), and freed
# for the ECO (keep 0), whose limit repair runs with scan_en free. The repairs before it run with scan_en
# held at 0, where its tree carries no timing, and the setup repair after the clock tree once took 36 of its
# buffers out, which left two buffers with 224 scan-enable pins each and a slew of 3.2 ns in the shift mode
# (run record 10).
proc keep_scan_enable_tree {keep} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    flow_fail "no net on the port scan_en"
  }
  set nets [list [$port getNet]]
  set buffers 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    $net setDoNotTouch $keep
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer_master [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch $keep
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  utl::report "scan_en tree [expr {$keep ? {kept from} : {freed for}}] repair: [llength $nets] nets,\
    $buffers buffers and inverters"
  return $buffers
}

# A point 6 um outside the macro edge nearest to the pin
proc outside_macro {inst iterm} {
  lassign [$iterm getAvgXY] - x y
  set box [$inst getBBox]
  set step [dbu 6.0]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - $step}] }
    1 { set x [expr {[$box xMax] + $step}] }
    2 { set y [expr {[$box yMin] - $step}] }
    3 { set y [expr {[$box yMax] + $step}] }
  }
  return [list $x $y]
}

# The channels beside the macros are exclusive regions, which a new cell has to join to stay there
proc join_region_at {iterms location} {
  lassign $location x y
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach region [[ord::get_db_block] getRegions] {
      foreach box [$region getBoundaries] {
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          $region addInst $inst
        }
      }
    }
  }
}
