# Functional ECO 1 as a netlist: the patch wired into the base's synthesized netlist by its connections

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_patch.tcl]
require_file $netlist_file

# The base's synthesized netlist
read_libraries
read_verilog $netlist_file
link_design $design_top
set report_dir [stage_dir netlist]
set block [ord::get_db_block]
set base_count [llength [$block getInsts]]

lassign [read_patch $patch_netlist $eco_connections] patch_ports patch_cells

# Base net of each port. Without a layout there is no tree, buffer or place to choose from, so a clock, a
# signal or a tree joins the net on its reference pin, and a port joins the port's own net.
set port_nets [dict create]
set intercepted {}
set kind_count [dict create]
dict for {port connection} $eco_connections {
  lassign $connection kind reference
  dict incr kind_count $kind
  switch -- $kind {
    clock - signal - tree - from {
      set net [[find_pin $reference] getNet]
      if {$net eq "NULL"} {
        flow_fail "no net on $reference"
      }
      dict set port_nets $port $net
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_fail "no port $reference"
      }
      dict set port_nets $port [$bterm getNet]
    }
    drive {
      lappend intercepted $port [find_pin $reference]
    }
    default {
      flow_fail "unknown connection kind $kind for $port"
    }
  }
}

# Cells of the patch, named as in the layout's ECO: registers as in the patched RTL's netlist, other cells
# and nets with the prefix. Registers stay as the patch has them, since the reference has no scan.
set synthesized [synthesized_registers $synth_netlist]
set new_nets [dict create]
proc new_net {name} {
  set net [odb::dbNet_create $::block "$::eco_prefix[plain_name $name]"]
  if {$net eq "NULL"} {
    flow_fail "the base has a net $::eco_prefix[plain_name $name] already"
  }
  return $net
}
foreach {port iterm} $intercepted {
  dict set new_nets $port [new_net $port]
}
set new_insts {}
set register_count 0
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set inst [patch_cell $name $master_name $synthesized $eco_prefix]
  if {[is_register $master_name]} {
    incr register_count
  }
  lappend new_insts $inst
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "no pin $pin on $master_name"
    }
    if {[dict exists $port_nets $net_name]} {
      $iterm connect [dict get $port_nets $net_name]
      continue
    }
    if {![dict exists $new_nets $net_name]} {
      dict set new_nets $net_name [new_net $net_name]
    }
    $iterm connect [dict get $new_nets $net_name]
  }
}

# Every new net needs a driver of the patch, the patch outputs among them
dict for {name net} $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    flow_fail "the new net [$net getName] has $drivers drivers"
  }
}

# Pins taken over by the patch outputs
set taken {}
foreach {port iterm} $intercepted {
  set old_net [$iterm getNet]
  if {$old_net eq "NULL"} {
    flow_fail "no net on the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
  $iterm connect [dict get $new_nets $port]
  lappend taken [format "  %-48s %-28s now %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [$old_net getName] [[dict get $new_nets $port] getName]]
}

write_verilog [file join $report_dir $design_top.v]

set lines {}
lappend lines "base: $base_count instances, from $netlist_file"
lappend lines "patch: [llength $new_insts] cells, $register_count of them registers, [dict size $new_nets] new nets"
lappend lines "ports joined: [join [lmap {kind count} $kind_count {format "%s %d" $kind $count}] {, }]"
lappend lines "total: [llength [$block getInsts]] instances"
lappend lines "pins taken over by the patch outputs: [expr {[llength $intercepted] / 2}]"
lappend lines {*}$taken
write_report [file join $report_dir netlist.rpt] [join $lines \n]
