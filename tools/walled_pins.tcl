# Detailed route of the functional ECO (route_held and route_incremental in flow/eco1.tcl), which returns the
# pins that the router finds walled in or without a point of access. Its warning DRT-9911 lists
# walled pins and stops its rounds; its warning DRT-0074 names a pin without access, and its error DRT-0073
# then stops the route. The ECO frees the held wires around such pins and routes again. Names come as the
# router prints them, instance/pin; it lists 20 at most, and the next route finds the rest. An empty list, one
# longer than its count, or another error fails.
# Antennas are cured with metal bridges alone (-bridge_antennas): the router's diodes moved base cells to make
# room for them (6 and 9 in two trials). The ECO's own antenna rounds guard what is left with buffers.
proc detailed_route_walled {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route -bridge_antennas {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed && ![regexp {DRT-0073} $message]} {
    error $message
  }
  set pins {}
  foreach {- count names} [regexp -all -inline -line {DRT-9911\] ([0-9]+) pins? (?:is|are) walled in[^:]*: (.*)$} $log] {
    set listed [split [string trim $names] " "]
    if {[llength $listed] == 0 || [llength $listed] > $count} {
      flow_fail "the router reports $count walled pins and lists [llength $listed]"
    }
    lappend pins {*}$listed
  }
  foreach {- name} [regexp -all -inline -line {DRT-0074\] No access point for (\S+)} $log] {
    lappend pins $name
  }
  if {[regexp {DRT-9911|DRT-0073|DRT-0074} $log] && [llength $pins] == 0} {
    flow_fail "unread walled-pin message of the router"
  }
  return [lsort -unique $pins]
}
