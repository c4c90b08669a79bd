# Scan stitching by location, port buffers, the scan_en tree and legalization

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
set scan_procs_only 1
source [file join [file dirname [info script]] scan.tcl]

read_stage place
read_layer_rc
apply_dont_use
set npc_swapped [avoid_npc_cells]
set report_dir [stage_dir stitch]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# Chains in the order of constraints/common.tcl: scan_in[n] to scan_out[n]
set chain_clocks {}
foreach {clock count} $scan_chains {
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chain_clocks $clock
  }
}

# lsort is a stable merge sort, so sorting by row key and then by column gives the snake
proc snake_order {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    lappend keyed [list $column [expr {($column % 2) ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}]
}

# Flops of each clock, in a snake through columns 100 um wide, split into equal runs so that each chain
# keeps to one part of the die
set chain_column_width 100.0
set by_clock [scan_flops_by_clock]
dict for {clock flops} $by_clock {
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    flow_fail "[llength $flops] scan flops on $clock, which has no chain, such as [[lindex $flops 0] getName]"
  }
}
set chains {}
foreach {clock count} $scan_chains {
  if {![dict exists $by_clock $clock]} {
    flow_fail "no scan flops on $clock"
  }
  set flops [snake_order [dict get $by_clock $clock] [dbu $chain_column_width]]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    lappend chains $clock [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
}

# Drivers left without a load once the tie is taken off a port go, back to the first net that is still read
proc prune_dangling {net} {
  set block [ord::get_db_block]
  set work [list [$net getName]]
  while {[llength $work] > 0} {
    set net [$block findNet [lindex $work end]]
    set work [lreplace $work end end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set read 1
      }
    }
    if {$read} {
      continue
    }
    foreach inst $drivers {
      set inputs {}
      set used 0
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {$other ne $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0)} {
            set used 1
          }
        } else {
          lappend inputs [$other getName]
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
        lappend work {*}$inputs
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The RTL ties every scan_out bit to one constant; that tie goes once the chains drive the ports
set bit 0
set chain_lines [list "# chain\tclock\tlength\tflops from scan_in to scan_out (instance names, unescaped)"]
set summary {}
foreach {clock members} $chains {
  set previous [connect_port_net "$scan_in_port\[$bit\]"]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set last [lindex $members end]
  if {[is_first_sync_stage $last]} {
    flow_fail "chain $bit ends on a first synchronizer stage, [$last getName]"
  }

  set out_term [$block findBTerm "$scan_out_port\[$bit\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  prune_dangling $old_net
  $out_term connect $previous

  set names [lmap inst $members {string map {\\ {}} [$inst getName]}]
  lappend chain_lines "$bit\t$clock\t[llength $members]\t[join $names { }]"
  lappend summary [format "chain %d  %-8s %5d flops  last %s" $bit $clock [llength $members] [lindex $names end]]
  incr bit
}
set stream [open [file join $report_dir chains.txt] w]
puts $stream [join $chain_lines "\n"]
close $stream

# Every port meets a buffer only. buffer_ports passes the inputs under case analysis by, so scan_en and
# scan_mode get theirs from repair_design below with the case lifted, and insert_buffer where that left
# the port on logic.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan_en and scan_mode fan out to every scan flop and to the reset bypass muxes; repair passes
# constant nets by, so the case analysis is lifted while repair_design builds their buffer trees.
with_ports_free {scan_en scan_mode} {
  estimate_parasitics -placement
  repair_design
}
read_constraints

proc port_loads {port_name} {
  set loads {}
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach port {scan_en scan_mode} {
  set bare {}
  foreach iterm [port_loads $port] {
    if {![is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
      lappend bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $bare] > 0} {
    set pins [lmap pin $bare {get_pins [string map {\\ {}} $pin]}]
    insert_buffer -buffer_cell $repeater_master -load_pins $pins -buffer_name ${port}_port -net_name ${port}_port
  }
}

adopt_new_cells
detailed_placement
check_placement -verbose
keep_scan_enable_tree 1
estimate_parasitics -placement

# Ports that still meet logic
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![is_buffer_master [$master getName]] && ![string match *clkbuf* [$master getName]]} {
      lappend bare_ports "[$bterm getName] ([[$iterm getInst] getName])"
      break
    }
  }
}
if {[llength $bare_ports] > 0} {
  utl::warn FLOW 1 "[llength $bare_ports] ports meet logic directly, such as [lrange $bare_ports 0 4]"
}

lappend summary "and2_0 swapped for and2_1: $npc_swapped"
lappend summary "ports that meet logic directly: [llength $bare_ports] [lrange $bare_ports 0 9]"
write_report [file join $report_dir stitch.rpt] [join $summary "\n"]
save_stage stitch
