# Length bound of one net for the global and the detailed router, in microns. The layout scripts call
# bound_net_length (flow/backend.tcl, bound_net_lengths); the router keeps such nets to the bound as far as
# it can, routes them first and lets them give way last.
proc bound_net_length {net microns} {
  set_net_routing -max_length $microns $net
}
