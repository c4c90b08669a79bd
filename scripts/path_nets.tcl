# Worst setup path to each listed endpoint, clock paths expanded, with nets, loads and slews, on one
# routed layout and one parasitics file (the estimate or the extraction of make rc-correlation). PATH_THROUGH
# names a file of lines 'endpoint pin pin ...': the path to that endpoint is then the one through those pins.

set ::error_prefix "PATH NETS ERROR"
source [file join [file dirname [info script]] rc_layout.tcl]
read_rc_layout
set spef [required_env PATH_SPEF]
require_file $spef
read_spef $spef

set endpoints [required_env PATH_ENDPOINTS]
require_file $endpoints
set report [required_env PATH_REPORT]
file delete -force $report
if {[info exists ::env(PATH_THROUGH)] && $::env(PATH_THROUGH) ne ""} {
  require_file $::env(PATH_THROUGH)
  foreach line [split [read [open $::env(PATH_THROUGH)]] "\n"] {
    if {[llength $line] > 1} {
      set through_pins([lindex $line 0]) [lrange $line 1 end]
    }
  }
}
set count 0
foreach line [split [read [open $endpoints]] "\n"] {
  set name [lindex $line 0]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts stderr "PATH NETS ERROR: no pin $name"
    exit 1
  }
  # With PATH_THROUGH, the path through the listed driver pins (the worst path of another timing)
  set through {}
  if {[info exists through_pins($name)]} {
    foreach through_pin $through_pins($name) {
      lappend through -through [get_pins $through_pin]
    }
  }
  report_checks -path_delay max {*}$through -to $pin -format full_clock_expanded -fields {net cap slew fanout} \
    -digits 3 >> $report
  incr count
}
puts "PATH NETS: $count paths written to $report"
