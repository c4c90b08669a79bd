# Worst setup path to each listed endpoint, clock paths expanded, with nets, loads and slews, on one
# routed layout and one parasitics file (the estimate or the extraction of make rc-correlation)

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
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {net cap slew fanout} \
    -digits 3 >> $report
  incr count
}
puts "PATH NETS: $count paths written to $report"
