# Scan flip-flop swap, and chain stitching by location

source [file join [file dirname [info script]] setup.tcl]

proc scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell]} {
    return "${library}s${cell}"
  }
  return ""
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
    set input ""
    foreach candidate [$inst getITerms] {
      if {![$candidate isInputSignal]} {
        continue
      }
      set pin [[$candidate getMTerm] getName]
      if {$pin eq "CLK" || $pin eq "A"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set iterm $input
  }
  return ""
}

proc flop_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  return [clock_root $clock_pin]
}

# Driver of a data pin, looking through plain buffers
proc data_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__buf_[0-9]+$} [$master getName]]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

proc clock_is_gated {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set driver_inst [$driver getInst]
    if {[regexp {dlclkp|sdlclkp} [[$driver_inst getMaster] getName]]} {
      return 1
    }
    set iterm [$driver_inst findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc drives_flop_of_clock {inst clock} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [scan_twin [[$load getMaster] getName]] ne "" \
        && [flop_clock $load] eq $clock} {
      return 1
    }
  }
  return 0
}

# A synchronizer's first stage samples a tied level (reset synchronizers) or a flop of another clock, on a
# free-running clock, and feeds the next stage directly. Held data that a clock gate or an enable loads
# from the other domain is not a synchronizer and gets scan.
proc is_first_sync_stage {inst} {
  foreach pattern $::sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set data_pin [$inst findITerm D]
  if {$data_pin eq "NULL"} {
    return 0
  }
  set driver [data_source $data_pin]
  if {$driver eq ""} {
    return 0
  }
  set own_clock [flop_clock $inst]
  if {$own_clock eq "" || [clock_is_gated $inst] || ![drives_flop_of_clock $inst $own_clock]} {
    return 0
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {$driver_master eq $::tie_master} {
    return 1
  }
  if {[scan_twin $driver_master] eq "" && ![string match "sky130_fd_sc_hd__s*df*" $driver_master]} {
    return 0
  }
  set driver_clock [flop_clock $driver_inst]
  return [expr {$driver_clock ne "" && $driver_clock ne $own_clock}]
}

# Flops to swap, and the first synchronizer stages kept plain
proc scan_candidates {} {
  set swap {}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq ""} {
      continue
    }
    if {[is_first_sync_stage $inst]} {
      lappend kept $inst
    } else {
      lappend swap $inst
    }
  }
  return [list $swap $kept]
}

proc scan_area_increase {insts} {
  set db [ord::get_db]
  set increase 0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin eq "NULL"} {
      flow_fail "no scan twin for [$master getName]"
    }
    incr increase [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($increase) / ($dbu * $dbu)}]
}

# The swap rebuilds each flop on its twin under the same name. Until the chains are stitched, SCD reads
# the flop's own Q, which loads Q as the chain will and leaves no input open.
proc swap_to_scan {insts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $::scan_enable_port]
  if {$enable_net eq "NULL"} {
    flow_fail "no net $::scan_enable_port"
  }
  foreach inst $insts {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "${name}_scan_q"]
      [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
  }
}

proc scan_flops_by_clock {} {
  set by_clock [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "sky130_fd_sc_hd__s*df*" [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend by_clock [flop_clock $inst] $inst
  }
  return $by_clock
}

proc connect_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $port_name"
  }
  return [$bterm getNet]
}

# Stage: swap every flop but the first synchronizer stages
if {![info exists ::scan_procs_only]} {
  read_stage pdn
  set report_dir [stage_dir scan]

  lassign [scan_candidates] swap kept
  set area_before [cell_area [[ord::get_db_block] getInsts]]
  swap_to_scan $swap
  set area_after [cell_area [[ord::get_db_block] getInsts]]

  set lines [list [format "scan flops        %6d" [llength $swap]] \
    [format "kept plain        %6d" [llength $kept]] \
    [format "cell area before  %10.1f um2" $area_before] \
    [format "cell area after   %10.1f um2" $area_after]]
  foreach inst $kept {
    lappend lines "  first synchronizer stage: [$inst getName] ([flop_clock $inst])"
  }
  dict for {clock flops} [scan_flops_by_clock] {
    lappend lines [format "  %-8s %6d scan flops" $clock [llength $flops]]
  }
  write_report [file join $report_dir scan.rpt] [join $lines "\n"]

  check_constraints [file join $report_dir check_setup.rpt]
  save_stage scan
}
