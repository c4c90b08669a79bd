# Worst setup and hold slack of the paths through one port, in ns, or "-" where none is timed
proc port_slacks {direction port} {
  set slacks {}
  foreach delay {max min} {
    set worst -
    foreach path [find_timing_paths -$direction [get_ports $port] -path_delay $delay -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "-"} {
      set worst [format %.4f $worst]
    }
    lappend slacks $worst
  }
  return $slacks
}
