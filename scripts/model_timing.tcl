# Port timing of one corner and mode, for the comparison of a Liberty model with the block, in a fresh timer
# session. MODEL_ROLE=block times the hand-off netlist with the SPEF; MODEL_ROLE=model times a wrapper that
# holds one instance of the model cell. Both read the hand-off SDC of the mode and corner without its
# driving cells, since the models are written without them, and MODEL_TABLE gets one line per port.
# MODEL_LEFS, where given, are read first (the kit's and the SRAM's for the block, the technology and the
# block's abstract for the model), and TABLE_TIMING_TCL, where given, defines time_by_tables, which the
# session calls before it times, as the views' session does.

source [file join [file dirname [info script]] port_slack.tcl]

proc fail {message} {
  puts "MODEL CHECK FAIL: $message"
  exit 1
}

foreach name {MODEL_ROLE MODEL_NETLIST MODEL_SDC MODEL_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set role $::env(MODEL_ROLE)
if {$role eq "block"} {
  set names {MODEL_LIBS MODEL_SPEF}
} elseif {$role eq "model"} {
  set names {MODEL_LIBERTY}
} else {
  fail "MODEL_ROLE is $role, not block or model"
}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [list $::env(MODEL_NETLIST) $::env(MODEL_SDC)]
foreach name [concat $names MODEL_LEFS TABLE_TIMING_TCL] {
  if {[info exists ::env($name)]} {
    lappend inputs {*}$::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set work_dir [file dirname $::env(MODEL_TABLE)]
file mkdir $work_dir

# Ports of the block, from the declarations of the hand-off netlist
set stream [open $::env(MODEL_NETLIST)]
set head {}
while {[gets $stream line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  append head $line "\n"
}
close $stream
if {![regexp {module\s+ictcp_tmo\s*\(([^)]*)\)\s*;} $head -> port_list]} {
  fail "no module ictcp_tmo in $::env(MODEL_NETLIST)"
}
set ports [lmap name [split $port_list ","] {string trim $name}]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;} $head]
if {[llength $declarations] != [llength $ports]} {
  fail "[llength $ports] ports but [llength $declarations] declarations in $::env(MODEL_NETLIST)"
}

# Constraints without driving cells; the model session also drops the design name and the SRAM derates,
# which name objects that only the block holds
set stream [open $::env(MODEL_SDC)]
set text [read $stream]
close $stream
set text [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
if {$role eq "model"} {
  set text [regsub -all -line {^\s*current_design\s.*$} $text {}]
  set text [regsub -all -line {^.*get_lib_cells.*$} $text {}]
}
set sdc [file join $work_dir [file rootname [file tail $::env(MODEL_TABLE)]].sdc]
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream

sta::redirect_string_begin
if {[info exists ::env(MODEL_LEFS)]} {
  foreach lef $::env(MODEL_LEFS) {
    read_lef $lef
  }
}
if {$role eq "block"} {
  foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(MODEL_NETLIST)
  link_design ictcp_tmo
  read_spef $::env(MODEL_SPEF)
} else {
  read_liberty $::env(MODEL_LIBERTY)
  set wrapper [file join $work_dir [file rootname [file tail $::env(MODEL_TABLE)]].v]
  set stream [open $wrapper w]
  puts $stream "module ictcp_tmo_model ([join $ports {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "ictcp_tmo u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ictcp_tmo_model
}
read_sdc $sdc
# Lines that only report what was read ([INFO ...]) may stand; any other line fails
set messages [join [lsearch -all -inline -not -regexp [split [string trim [sta::redirect_string_end]] "\n"] \
  {^\[INFO [^]]*\] }] "\n"]
if {$messages ne ""} {
  fail "reading the $role views and [file tail $sdc] printed:\n$messages"
}
if {[info exists ::env(TABLE_TIMING_TCL)] && $::env(TABLE_TIMING_TCL) ne ""} {
  source $::env(TABLE_TIMING_TCL)
  time_by_tables
}

# Worst setup and hold slack at each port; at an output the arrival of the same paths is its clock-to-output
proc output_arrivals {port} {
  set arrivals {}
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend arrivals -
    } else {
      set points [get_property [lindex $paths 0] points]
      lappend arrivals [format %.4f [get_property [lindex $points end] arrival]]
    }
  }
  return $arrivals
}

set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set timed {}
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
  dict set timed $port [list in {*}[port_slacks from $port] - -]
}
foreach port $outputs {
  dict set timed $port [list out {*}[port_slacks to $port] {*}[output_arrivals $port]]
}

# The model session also times the outputs without derates, which shows the variation that the chip's own
# derates must add to the model's arcs
set bare {}
if {$role eq "model"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach port $outputs {
    dict set bare $port [output_arrivals $port]
  }
}

set stream [open $::env(MODEL_TABLE) w]
puts $stream "# $role [file tail $::env(MODEL_SDC)]"
dict for {port entry} $timed {
  set without [expr {[dict exists $bare $port] ? [dict get $bare $port] : {- -}}]
  puts $stream [list $port {*}$entry {*}$without]
}

# Latest clock arrival at the block's registers, which bounds what a model's setup folds in
if {$role eq "block"} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $latest} {
        set latest $arrival
      }
    }
    puts $stream [list $clock clock [format %.4f $latest]]
  }
}
close $stream
puts "$role timing of [file tail $::env(MODEL_SDC)] written to [file tail $::env(MODEL_TABLE)]"
