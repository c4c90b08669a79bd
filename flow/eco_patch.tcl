# Inputs of a functional ECO (the patch netlist, its connections and the patched RTL's netlist), and the
# procedures that read the patch and name its cells in the base

set patch_netlist [flow_path ECO_PATCH_NETLIST build/eco1/patch/patch.v]
set connections_file [flow_path ECO_CONNECTIONS eco/eco1/connections.tcl]
set synth_netlist [flow_path ECO_SYNTH_NETLIST build/eco1/synth/$design_top.v]
set eco_prefix eco1_
require_file $patch_netlist
require_file $connections_file
require_file $synth_netlist
source $connections_file

# Patch netlist: its ports, as bits, and its cells with their pin connections; every port has a connection
# (a dict of port to kind and reference) and every connection names a port
proc read_patch {file connections} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set ports [dict create]
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+?)\s*;} $text] {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      regexp {\[([0-9]+):([0-9]+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  set cells {}
  foreach {- master name body} [regexp -all -inline {\n\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^)\s]+)\s*\)} $body] {
      dict set pins $pin [string trimleft $net \\]
    }
    lappend cells [list [string trimleft $name \\] $master $pins]
  }
  if {[regexp {\massign\M} $text]} {
    flow_fail "the patch netlist has an assign, which the ECO does not map"
  }
  dict for {port direction} $ports {
    if {![dict exists $connections $port]} {
      flow_fail "the patch port $port has no connection"
    }
  }
  dict for {port connection} $connections {
    if {![dict exists $ports $port]} {
      flow_fail "the connection of $port names no port of the patch"
    }
  }
  return [list $ports $cells]
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc find_pin {reference} {
  if {![regexp {^(.*)/([^/]+)$} $reference -> instance pin]} {
    flow_fail "no pin in the reference $reference"
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    flow_fail "no instance $instance in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "no pin $pin on $instance"
  }
  return $iterm
}

# Register names of the patched RTL's own netlist, each with the suffix that tells the kind of flip-flop
# that synthesis found there
proc synthesized_registers {file} {
  set stream [open $file]
  set synthesized [dict create]
  foreach {- name kind} [regexp -all -inline {\\(\S+?)(\$_[A-Z0-9_]+_)\s} [read $stream]] {
    dict set synthesized $name $name$kind
  }
  close $stream
  return $synthesized
}

# A cell of the patch, made in the block as master_name: a register takes its name in the patched RTL's
# netlist (synthesized, from synthesized_registers), which the equivalence proofs pair with the RTL; any
# other cell takes the prefix
proc patch_cell {name master_name synthesized prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no master $master_name"
  }
  if {[is_register $master_name]} {
    if {![regexp {^(.*?)(\$_[A-Z0-9_]+_)$} $name -> register]} {
      flow_fail "the patch register $name has no kind"
    }
    if {![dict exists $synthesized $register]} {
      flow_fail "the patched RTL's netlist has no register $register"
    }
    set inst_name [odb_name [dict get $synthesized $register]]
  } else {
    set inst_name "$prefix[plain_name $name]"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    flow_fail "the base has an instance $inst_name already"
  }
  return [odb::dbInst_create $block $master $inst_name]
}
