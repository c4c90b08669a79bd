# Procedures shared by the stages after placement: corners, timing figures, stage checks

set corner_libs [dict create \
  $corner_slow [list [flow_path SLOW_LIB build/tech/sky130_fd_sc_hd__ss_100C_1v60.lib] [flow_path SRAM_SLOW_LIB build/tech/sram_ss.lib]] \
  $corner_fast [list [flow_path FAST_LIB build/tech/sky130_fd_sc_hd__ff_n40C_1v95.lib] [flow_path SRAM_FAST_LIB build/tech/sram_ff.lib]]]

proc avoid_npc_cells {} {
  set swapped 0
  foreach {from to} $::npc_swaps {
    set_dont_use $from
    set master [[ord::get_db] findMaster $to]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $from} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  return $swapped
}

# Both corners in one session: setup is repaired at the slow one and hold at the fast one
proc read_corner_stage {stage} {
  define_corners {*}[dict keys $::corner_libs]
  foreach file [list $::tech_lef $::cell_lef $::sram_lef] {
    require_file $file
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      require_file $lib
      read_liberty -corner $corner $lib
    }
  }
  set db [file join $::build_dir $stage $::design_top.odb]
  require_file $db
  read_db $db
  read_constraints
  read_layer_rc
  apply_dont_use
  avoid_npc_cells
  set_routing_layers -signal $::signal_layers
}

# Worst and total negative slack of one clock's endpoints
proc clock_slack {clock delay corner} {
  set worst {}
  set total 0.0
  set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -sort_by_slack \
    -group_path_count 200000 -endpoint_path_count 1]
  foreach path $paths {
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

# The clocks' groups, and those of the resets' recovery checks and of the bounded paths from the reset
# ports and across the crossings
proc timing_table {} {
  set lines [list [format "%-11s %-6s %-14s %9s %11s" group check corner "WNS (ns)" "TNS (ns)"]]
  foreach clock [concat [dict keys $::clock_periods] {asynchronous {path delay}}] {
    foreach {check delay corner} [list setup max $::corner_slow hold min $::corner_fast] {
      lassign [clock_slack $clock $delay $corner] wns tns
      if {$wns eq ""} {
        lappend lines [format "%-11s %-6s %-14s %9s %11s" [string map {" " _} $clock] $check $corner - -]
      } else {
        lappend lines [format "%-11s %-6s %-14s %9.3f %11.3f" [string map {" " _} $clock] $check $corner $wns $tns]
      }
    }
  }
  return $lines
}

# Registers that a port reaches through its buffer, or that drive an output port's buffer
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      foreach pin [$buffer getITerms] {
        set far [$pin getNet]
        if {$far eq "NULL" || $far eq $net || [$far isSpecial]} {
          continue
        }
        foreach other [$far getITerms] {
          set inst [$other getInst]
          if {$inst ne $buffer && [is_register [[$inst getMaster] getName]] \
              && ![regexp {dlclkp} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc clock_pin_arrival {name} {
  set pin [get_pins -quiet "[string map {\\ {}} $name]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

# Clock arrival at the port registers against the mean of all registers of their clock, with
# sign-off's allowance for a block with macros: 3% of the period or 500 ps, whichever is more
proc port_register_spread {} {
  set periods $::clock_periods
  set by_clock [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_register $master] || [regexp {dlclkp} $master]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      continue
    }
    set clock [clock_root $pin]
    set arrival [clock_pin_arrival [$inst getName]]
    if {$clock ne "" && $arrival ne ""} {
      dict lappend by_clock $clock $arrival
    }
  }
  set ports [dict create]
  foreach name [port_registers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      flow_fail "port register $name is not in the database"
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    set arrival [clock_pin_arrival $name]
    if {$clock ne "" && $arrival ne ""} {
      dict lappend ports $clock [list $arrival $name]
    }
  }
  set lines {}
  dict for {clock arrivals} $by_clock {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set limit [expr {max(0.03 * [dict get $periods $clock], 0.5)}]
    set worst 0.0
    set worst_name -
    set count 0
    if {[dict exists $ports $clock]} {
      foreach item [dict get $ports $clock] {
        lassign $item arrival name
        incr count
        if {abs($arrival - $mean) > abs($worst)} {
          set worst [expr {$arrival - $mean}]
          set worst_name $name
        }
      }
    }
    lappend lines [format "%-8s mean arrival %.3f ns over %d registers; %d port registers, worst %+.3f ns (%s), allowed %.3f" \
      $clock $mean [llength $arrivals] $count $worst $worst_name $limit]
  }
  return $lines
}

proc report_stage_timing {report_dir name} {
  set lines [timing_table]
  write_report [file join $report_dir $name] [join $lines "\n"]
  report_checks -path_delay max -corner $::corner_slow -group_path_count 3 -format full_clock_expanded -digits 3 \
    > [file join $report_dir worst_setup.rpt]
  report_checks -path_delay min -corner $::corner_fast -group_path_count 3 -format full_clock_expanded -digits 3 \
    > [file join $report_dir worst_hold.rpt]
  return $lines
}


# Setup slack at the slow corner of the endpoint that ranks count among the worst of all path groups: the
# RC correlation compares the 100 worst endpoints of each timing, so the steps that serve it reach from
# the worst slack to this one and a margin beyond. In ns.
proc ranked_slack {count} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay max -corner $::corner_slow -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend slacks [get_property $path_end slack]
  }
  set slacks [lsort -real $slacks]
  if {[llength $slacks] < $count} {
    flow_fail "only [llength $slacks] endpoints have a setup check"
  }
  return [lindex $slacks [expr {$count - 1}]]
}

# Drive rule on the pre-route estimate (run record 11). A cell's delay follows its load by its output
# resistance: at the slow corner 13 ps/fF at the median of the kit's size-1 cells and up to 54 for stacked
# inverting ones, 8.6 (up to 29) at size 2 and 5.4 (up to 16) at size 4. The estimate misses single wires
# by up to a fifth (10% and 90% of the nets at -23% and +23% under 25 um), and by far more where the
# global route detours, so on a weak driver a few femtofarads of wire are a tenth of a nanosecond between
# the estimate and the extraction. drive_rule lists pairs {size wire}: a driver under that size drives at
# most that much estimated wire (fF). On every timed output whose setup slack at the slow corner lies less
# than drive_rule_window above that of the compared_rank-th worst endpoint, a driver that breaks a pair
# takes the smallest size of its family that keeps them all and may be used, or the largest there is.
# Candidates are found first and resized after, so that every slack is read on the same timing. Clock,
# delay, tie and physical cells and dont_touch instances keep their size. With resize 0 the drivers are only
# counted. Returns report lines.
proc drive_rule_size {wire} {
  set needed 0
  foreach {size limit} $::drive_rule {
    if {$wire > $limit && $size > $needed} {
      set needed $size
    }
  }
  return $needed
}

proc apply_drive_rule {{resize 1}} {
  set corner [sta::cmd_corner]
  set ranked [ranked_slack $::compared_rank]
  set limit [expr {$ranked + $::drive_rule_window}]
  set candidates {}
  set counts [dict create]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]
        || [regexp $::drive_rule_fixed_cells $family] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    set wire 0.0
    set slack ""
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      set pin_slack [get_property $pin slack_max]
      if {$net eq "" || $pin_slack eq "INF" || $pin_slack eq ""} {
        continue
      }
      set wire [expr {max($wire, [$net wire_capacitance $corner max] * 1e15)}]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    set needed [drive_rule_size $wire]
    if {$slack eq "" || $slack > $limit || $size >= $needed} {
      continue
    }
    set target ""
    foreach bigger {2 4 6 8 12 16} {
      set lib_cell [lindex [get_lib_cells -quiet ${family}_$bigger] 0]
      if {$bigger > $size && $lib_cell ne "" && ![get_property $lib_cell dont_use]} {
        set target ${family}_$bigger
        if {$bigger >= $needed} {
          break
        }
      }
    }
    if {$target eq ""} {
      dict incr counts "$master: no larger size"
      continue
    }
    lappend candidates $inst $master $target
  }
  set added 0.0
  foreach {inst master target} $candidates {
    if {$resize} {
      replace_cell $inst $target
    }
    dict incr counts "$master -> $target"
    set added [expr {$added + [get_property [lindex [get_lib_cells $target] 0] area] \
      - [get_property [lindex [get_lib_cells $master] 0] area]}]
  }
  set lines [list [format "drive rule: %d drivers [expr {$resize ? {resized} : {over it}}] under %.3f ns (endpoint %d at %.3f ns), %+.0f um2 of cells" \
    [expr {[llength $candidates] / 3}] $limit $::compared_rank $ranked $added]]
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "  %-64s %5d" $key [dict get $counts $key]]
  }
  return $lines
}

# Length bounds for the global and detailed routes (run record 11). The global route leads some nets round
# crowded routing cells, and the detailed route then finds the short way: nets whose guides are 1.5 times
# their route or more read 39% more capacitance in the estimate than in the extraction, and the worst single
# stages of release 1.2's draws were such nets (a 36 um net with 152 um of guides, 0.29 ns). Every signal net
# whose driver's setup slack at the slow corner, on the placement estimate, lies less than bound_window
# above that of the compared_rank-th worst endpoint gets a length bound (bound_net_length, the router's hook
# that the route stage sources): bound_stretch times its estimated length (the placement estimate's wire
# capacitance over the signal capacitance per micron) and bound_slack routing cells more. The routers take
# such nets first and let them give way last. Returns report lines.
proc bound_net_lengths {} {
  estimate_parasitics -placement
  set corner [sta::cmd_corner]
  set per_micron [expr {[rsz::wire_signal_capacitance $corner] * 1e-6}]
  set ranked [ranked_slack $::compared_rank]
  set limit [expr {$ranked + $::bound_window}]
  set count 0
  set total 0.0
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [get_property $driver is_clock]} {
      continue
    }
    set slack [get_property $driver slack_max]
    if {$slack eq "INF" || $slack eq "" || $slack > $limit} {
      continue
    }
    set length [expr {[$net wire_capacitance $corner max] / $per_micron}]
    set bound [expr {$::bound_stretch * $length + $::bound_slack * $::gcell_pitch}]
    bound_net_length $net $bound
    incr count
    set total [expr {$total + $length}]
  }
  return [list [format "length bounds: %d nets under %.3f ns (endpoint %d at %.3f ns), %.0f um of estimated wire, bound %.2f times plus %.1f routing cells" \
    $count $limit $::compared_rank $ranked $total $::bound_stretch $::bound_slack]]
}

proc elapsed {start} {
  return [expr {[clock seconds] - $start}]
}
