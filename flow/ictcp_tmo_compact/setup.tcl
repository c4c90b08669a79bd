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
