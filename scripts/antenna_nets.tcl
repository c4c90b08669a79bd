# Antenna check of a routed DEF as sign-off runs it, with the list of pins that break a rule

foreach file [list $::env(TECH_LEF_FILE) $::env(CELL_LEF_FILE) $::env(MACRO_LEF_FILE) $::env(ROUTED_DEF)] {
  if {![file readable $file]} {
    puts stderr "missing input $file"
    exit 1
  }
}
read_lef $::env(TECH_LEF_FILE)
read_lef $::env(CELL_LEF_FILE)
read_lef $::env(MACRO_LEF_FILE)
read_def $::env(ROUTED_DEF)

set report $::env(ANTENNA_REPORT)
check_antennas -report_file $report

# One line a pin: net, instance, pin
set stream [open $report]
set text [read $stream]
close $stream
set pins {}
set net ""
foreach line [split $text "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> instance pin] && $net ne ""} {
    lappend pins "$net $instance $pin"
  }
}
set stream [open $::env(ANTENNA_PINS) w]
puts -nonewline $stream [join $pins "\n"]
if {[llength $pins] > 0} {
  puts $stream ""
}
close $stream
puts "antenna check: [llength $pins] pins on nets that break a rule"
