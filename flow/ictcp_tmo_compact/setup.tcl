# ictcp_tmo_compact: the base's settings, laid out in the chip's slot of 1880 x 1460 um

source [file join [file dirname [info script]] .. ictcp_tmo setup.tcl]

# Floorplan
# The die fills the slot, and the core stands a few sites in from its west, east and south edges, since the
# macro edge gap already keeps the outer pins clear. Rows stand on the 2.72 um grid from the die origin, and
# 1436.16 um is the highest row edge within the macro top window above a router line (0.96 um), which leaves
# 23.84 um of the slot north of the core.
set outline_slot {1880.00 1460.00}
set die_area {0 0 1880.00 1460.00}
set core_area {2.76 2.72 1876.80 1436.16}
set target_utilization 0.51
set aspect_ratio 1.29

# The south channel spares one router cell for the upper channels, whose E1 mouth carries the video output,
# the node's port-1 capture and a re-encode lane, and overflowed at 66.46 um in the placement trial
set upper_channel_cells 1

# Power grid
# With the channels at 73.36 and 66.46 um and the south channel at 44 um, a clearance of 4 um from each
# channel's edge leaves no met5 offset that crosses all five channels. A strap 1 um inside the channel's edge
# still lands its vias on the channel's met4 straps, which run to that edge.
set strap_channel_clearance 1.0

# Drive rule (flow/ictcp_tmo/setup.tcl). On this outline the slack differences between the estimate and the
# extraction scatter more than on the base's (a standard deviation of 0.108 to 0.130 ns on two placement
# draws under the base's rule, against 0.080 to 0.090 ns on the base), and on one draw the worst endpoint lay
# at 3.38% of the period, on a path of size-1 and size-2 gates that drive 8 to 45 fF in the band. Here a
# driver under size 4 drives at most 20 fF of estimated wire, in place of 40: 20 fF at size 2 (median
# 8.6 ps/fF) is about 35 ps a stage at a fifth missed. Over three draws the worst endpoint then lay at 1.39% to
# 2.90% of the period, with a deviation of 0.078 to 0.111 ns, for about 4,400 um2 more cells (run record 15).
set drive_rule {2 3.0 4 20.0}
