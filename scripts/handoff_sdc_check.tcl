# Hand-off SDC against the mode's own constraints, each read in a fresh timer session with the hand-off netlist
# and SPEF. With CHECK_REFERENCE=1 the session reads the mode's own files and writes the worst slack at each
# port and the timing setup report into CHECK_TABLE. Otherwise it reads the hand-off SDC, which must stand
# alone and read without a message, and holds its slacks and setup report to that table. CHECK_LEFS, where
# given, are read first, and TABLE_TIMING_TCL, where given, defines time_by_tables, which the session calls
# before it times, as the views' session does.

source [file join [file dirname [info script]] port_slack.tcl]

proc fail {message} {
  puts "SDC CHECK FAIL: $message"
  exit 1
}

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set reference [expr {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) eq "1"}]
set inputs [concat $::env(CHECK_LIBS) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]]
foreach name {CHECK_LEFS TABLE_TIMING_TCL} {
  if {[info exists ::env($name)]} {
    lappend inputs {*}$::env($name)
  }
}
if {!$reference} {
  lappend inputs $::env(CHECK_TABLE)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# The hand-off file must stand alone
set sdc_name [file tail $::env(CHECK_SDC)]
if {!$reference} {
  set stream [open $::env(CHECK_SDC)]
  set text [read $stream]
  close $stream
  if {[regexp -line {^[ \t]*source[ \t].*$} $text line]} {
    fail "$sdc_name sources another file: $line"
  }
}

if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design ictcp_tmo
read_spef $::env(CHECK_SPEF)
if {[info exists ::env(TABLE_TIMING_TCL)] && $::env(TABLE_TIMING_TCL) ne ""} {
  source $::env(TABLE_TIMING_TCL)
  time_by_tables
}

sta::redirect_string_begin
if {$reference} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  fail "reading $sdc_name printed:\n$messages"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set problems [string trim [sta::redirect_string_end]]

if {$reference} {
  set stream [open $::env(CHECK_TABLE) w]
  puts $stream [list setup [split $problems "\n"]]
  foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    puts $stream [list $port in {*}[port_slacks from $port]]
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    puts $stream [list $port out {*}[port_slacks to $port]]
  }
  close $stream
  puts "$sdc_name: reference written to [file tail $::env(CHECK_TABLE)]"
  exit 0
}

set stream [open $::env(CHECK_TABLE)]
set table [split [string trim [read $stream]] "\n"]
close $stream
lassign [lindex $table 0] - expected_problems
if {[split $problems "\n"] ne $expected_problems} {
  fail "the timing setup report differs from that of the mode's own constraints:\n$problems"
}

# The written delays hold the flow's own clock arrivals, which this timer puts a few picoseconds apart. Outputs
# may also lose slack, by the credit for the clock path shared with the reference register, which stays below
# the spread of its early and late arrival (10% of an insertion delay of 3.8 ns at ss).
set tolerance 0.010
set output_loss 0.5
set misses {}
set largest {in 0.0 out 0.0}
foreach entry [lrange $table 1 end] {
  lassign $entry port direction setup hold
  lassign [port_slacks [expr {$direction eq "in" ? "from" : "to"}] $port] flat_setup flat_hold
  foreach check {setup hold} expected [list $setup $hold] found [list $flat_setup $flat_hold] {
    if {$expected eq "-" || $found eq "-"} {
      if {$expected ne $found} {
        lappend misses "$port $check: slack $found, constraints of the mode give $expected"
      }
      continue
    }
    set difference [expr {$found - $expected}]
    set low [expr {$direction eq "out" ? -$output_loss : -$tolerance}]
    if {$difference > $tolerance || $difference < $low} {
      lappend misses [format "%s %s: slack %.4f, constraints of the mode give %.4f" $port $check $found $expected]
    }
    if {abs($difference) > abs([dict get $largest $direction])} {
      dict set largest $direction $difference
    }
  }
}
puts [format "%s: %d ports, largest change of slack %.4f ns at an input and %.4f ns at an output" \
  $sdc_name [expr {[llength $table] - 1}] [dict get $largest in] [dict get $largest out]]
if {$problems ne ""} {
  puts "timing setup report, as with the mode's own constraints: [lindex [split $problems "\n"] 0]"
}
if {[llength $misses] > 0} {
  fail "[llength $misses] port slacks differ:\n[join [lrange $misses 0 19] \n]"
}
puts "SDC CHECK PASSED"
