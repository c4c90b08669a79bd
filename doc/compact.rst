Compact derivative
==================

ictcp_tmo_compact is the mapper of release 1.4 (GAMUT_COUNT at 0x020, ID 0x544D_4F02) laid out again for a
slot of 1,880 x 1,460 um in the next chip's floorplan, 2,744,800 um2, which is 9.3% less than the base's die
of 1983.98 x 1525.92 um (3,027,395 um2). The function, the ports, the constraints, the technology set-up and the flow are the
base's. The RTL is the base's with the patches of Functional ECO 1 (Functional ECO 1: out-of-gamut pixel
count), which make applies to a copy, and the derivative gets its own synthesis, scan insertion, floorplan, power grid, clock trees and route,
with nothing taken from the base's database. Its settings are in flow/ictcp_tmo_compact/, which sources the
base's settings and sets the outline, the channel split, the met5 strap clearance and a slew margin for the
ECO rounds. Every stage runs the base's scripts.

Most of the area that the slot takes away is margin. The base has 61.64 um between die and core on the west
and east edges and 27.20 um on the north and south edges, because its outline was sized at 1.3:1 around a
centred core. The rest comes from the channels between the macros, which the base has at 87.16 um against a
60 um minimum. The central band keeps its area, so the derivative routes with the base's scripts and
settings.

Outline
-------

Rows stand on the 2.72 um row grid from the die origin and sites on the 0.46 um grid, and every macro top
must lie 0.8 to 1.5 um above a line of the router's 6.9 um grid (specification, Floorplan). Within the slot
those rules fix the core top: 1436.16 um is the highest row edge inside the window (0.96 um above a grid
line), and none of the row edges above it up to the slot's edge (1438.88 to 1457.92 um) lies inside the
window; 1449.76 um, the nearest, lies 0.76 um above a line. The core therefore ends 23.84 um under the slot's
north edge, and on the other three edges it stands a few sites in, since the
10 um gap between each macro column and the core edge already keeps the pins on the outer macro edges
reachable and the core edge needs no routing of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Quantity
     - Base (release 1.3)
     - Derivative
   * - die
     - 1983.98 x 1525.92 um, 3,027,395 um2
     - 1880.00 x 1460.00 um, 2,744,800 um2
   * - core
     - 1860.70 x 1471.52 um at (61.64, 27.20)
     - 1874.04 x 1433.44 um at (2.76, 2.72)
   * - die-to-core margin, west, east, south, north
     - 61.64, 61.64, 27.20, 27.20 um
     - 2.76, 3.20, 2.72, 23.84 um
   * - core outside the macros
     - 1,030,826 um2
     - 979,093 um2
   * - macro top above a router line
     - 1.42 um
     - 0.96 um
   * - channels W1 and E1, W2 and E2
     - 87.16 um, 87.16 um (73 router cells of pitch)
     - 73.36 um (71 cells), 66.46 um (70 cells)
   * - south channel (40 um minimum)
     - 47.58 um
     - 44.00 um
   * - central band, and the south channel east of the corridor, less the fences
     - 466.26 x 1427.94 um, 690,847 um2
     - 479.60 x 1393.44 um, 690,056 um2
   * - frame-store corridor
     - 120 um on the centre line
     - 120 um on the centre line
   * - utilization at the floorplan, scan flip-flops in
     - 48.19% (496,761 um2)
     - 51.21% (501,407 um2)
   * - band at the floorplan
     - 67.6%
     - 68.4%

The slot sets the outline targets of the derivative. The requirements' 46% would need 1,090,000 um2
outside the macros, a core of 2,797,000 um2, which is more than the whole slot, and the slot's own shape is
1.288:1, not 1.3:1. The derivative's limits hold its die to the slot (at most 2,744,800 um2), its settings
plan 1.29:1 and 51%, and the floorplan check holds the die to the slot's width and height. A core from the die
origin to the die's edges would give 50.54%; the core stands a few sites in, so that the pins on the die edge
lie outside the rows. The figures as built are in the derivative's run record (Run 14: release 1.5).

The macro pitch stays a whole number of router cells, so every macro top keeps the same offset. The core
height leaves 143.82 um for the two channels of a column over the south channel's 40 um minimum, which gives
70 cells of pitch, 66.46 um a channel, with 50.90 um left for the south channel. In the first placement
trial with all four channels at 66.46 um, the global route overflowed in 87 router cells, 57 of them in E1
and its mouth on the horizontal layers. E1 carries the video output to its pins, the node macro's port-1
capture and a re-encode lane. The south channel can give one router cell, so the upper channels W1 and E1
take it (setting ``upper_channel_cells``) and the south channel comes down to 44.00 um. With that the trial
overflowed in 15 router cells, 2 of them at the E1 mouth and 3 at E2. The trial keeps a reserve on every layer
for the growth that the tree and the repairs bring (specification, Layout estimates and stage margins), so its
overflow is the margin's, and the route after the tree is the test: on that layout it ended with no router
cell over capacity and no marker after detailed routing (Run 14: release 1.5).

Macros, regions and pins
------------------------

The columns, orientations, regions, fences, pin groups and mouth blockages are the base's, found by query
from the same settings (specification, Floorplan), and they follow the new macro positions. The macro
columns stand flush with the north core edge and 10 um off the west and east core edges. The regions are the
channels less the 4 um keep-outs, and they fill as follows at the floorplan:

======= ============= ============= ===================================================
Region  Base          Derivative    Members
======= ============= ============= ===================================================
W1      3.3%          4.0%          video input, linearization entries and odd_q1
W2      9.6%          13.1%         re-encode lane M
S       14.2%         15.5%         re-encode lane L, west of the corridor
E1      14.0%         17.1%         video output, node port-1 capture, re-encode lane S
SE      2.8%          3.1%          vertex port-1 capture, under the east column
E2      0.7%          0.9%          node and half registers that address both vertex ports
======= ============= ============= ===================================================

The pins stay on their sides, in the same stretches of edge: video in on the west edge at W1, video out on
the east edge at E1, the frame-store bus and clk_fs north and south over the corridor, APB with its clock and
reset on the south edge west of the corridor and scan east of it. Signals use met1 to met4, and met5 carries
only the supply straps.

========== ====== ========= ============= ===========================
Group      Pins   Edge      Stretch       Tracks (met3, or met2+met4)
========== ====== ========= ============= ===========================
video_in   35     west      57.36 um      84 (base 104)
video_out  39     east      57.36 um      84 (base 104)
fs_in      153    north     120 um        260 + 130
fs_out     152    south     120 um        260 + 130
apb        83     south     159.80 um     347 + 173
scan       18     south     159.80 um     347 + 173
========== ====== ========= ============= ===========================

What got narrower, and why it still routes
------------------------------------------

Every net between a channel and the band passes the channel's mouth on the horizontal layers, met1 and met3.
scripts/mouth_nets.py counts, on a placed layout, the nets with a cell in a channel and a cell in the band,
and the tracks across the channel's height between the keep-outs. On the placement trials of the base's
build and of the derivative's (Run 14: release 1.5):

======= ============================ ============================
Mouth   Base: height, met1 + met3    Derivative: height, met1 + met3
        tracks, nets                 tracks, nets
======= ============================ ============================
W1      79.16 um, 232 + 116, 136     65.36 um, 192 + 96, 138
W2      79.16 um, 232 + 116, 104     58.46 um, 171 + 85, 102
E1      79.16 um, 232 + 116, 175     65.36 um, 192 + 96, 183
E2      79.16 um, 232 + 116, 130     58.46 um, 171 + 85, 130
======= ============================ ============================

The trial route keeps a quarter of met1 and met3 in reserve, and the rails and the cells' own wiring take
much of met1, so met3 and a part of met1 carry the mouth's nets. E1 has the most nets on the fewest tracks
after W2's and E2's mouths, and it is the one that overflowed at 66.46 um. W2 and E2 carry fewer nets, and
they routed at 58.46 um of height after the tree, with no router cell over capacity. E2 is the mouth where the
ECO met its congestion, but there the ECO's new logic had been placed into a routed band, whereas here the
count is placed with everything else, and its unit stands in the band.

The frame-store corridor keeps its 120 um width. The bus's 144 bits and the 8 credit bits cross the block
between the two fenced stages, so each bit is one net from the north fence to the south fence, whose
centres lie 1,357 um apart, on 260 met2 and 130 met4 tracks less the met4 straps in the corridor. The derivative is 38 um
shorter than the base, so these nets are shorter too, and at 10 ns they met timing with 2.7 ns to spare after
the global route. The fences hold 3,994 um2 each at 43.7%, as in the base.

The central band is wider by 13.34 um, since the core is, and 34.5 um shorter (the core lost 38.08 um and the
south channel 3.58 um), so its area, with the south channel east of the corridor and less the fences, is the
base's within 0.1%. It holds 4,500 um2 more logic (the count and a synthesis that differs from the base's),
so it starts at 68.4% against the 67.6% of release 1.3's floorplan report.

Power grid
----------

The grid is the base's: met1 rails on every row, met4 straps 1.6 um wide at a pitch of 108.8 um clear of the
macros, and met5 straps 3.2 um wide on the chip's 180 um pitch with VPWR and VGND alternating, which are the
supply pins. The met5 pattern slides to cross as many channels as it can, with each strap a clearance inside
the channel's edges, and it is set from the core's origin. In the base an offset of 22.5 um with a clearance
of 4 um crossed all five channels. In the derivative that clearance leaves no offset for all five, and the
grid took 52.0 um, which left the south channel without a strap. The derivative therefore keeps its straps 1
um inside the channel's edges (setting ``strap_channel_clearance``), where a strap's vias still land on the
channel's met4 straps, which run to the channel's edge, and the grid takes 16.0 um, which crosses all five.

Every channel is under 93.2 um tall, so it holds one met5 strap and with it one of the two supplies; the
other reaches the channel's met4 straps along the met1 rails from the band, up to about 690 um, as in the
base. The sign-off's IR drop analysis judges every rail against the 3% limit, the channels' far ends
included; the base read 0.20%. Should a channel's far end drop too far, a met4 pair in the 10 um gap beside
each macro column would feed the rails from the outer end as well.

Clock trees
-----------

The clock trees are built by the base's clock script and settings: a slew target of 0.15 ns at the slow
corner, a skew target of 0.25 ns, each SRAM clock pin on a buffer of its own, and a clkbuf_16 where the pin
lies over 300 um from the nearest leaf. The count's flip-flops (93 in the synthesized netlist) are ordinary sinks of the pixel and APB
trees here, where the ECO hung them on branch buffers of their own. The clock ports stay where they were:
clk_pix on the west edge at W1, clk_fs north over the corridor and clk_apb on the south edge, so the trees
start from the same edges as in the base. The tree report of the first routed build gives the arrivals
(Run 14: release 1.5).

Stage margins and correlation
-----------------------------

The stage margins on clk_pix are the base's (0.8, 0.5 and 0.25 ns after placement, clock tree and global
route), and the constraints are the base's files with no new exception. On the first routed build the worst
clk_pix slack was +1.488 ns after placement, +0.809 ns after the tree and +1.247 ns after the global route.

The pre-route RC of the set-up was fitted on the base's routed layout. The derivative is the first layout that
it meets without having been fitted on it, so the correlation check on its release layout and on three
placement draws shows whether the fit carries to another floorplan of the same logic. The set-up itself is
not changed in this job. Where a draw misses a limit, the RC diagnosis shares the differences out by cause:
a cause in the layout (detours in a crowded band, weak drivers on long nets) is mended in the flow's settings,
and a cause in the fit itself is recorded for the next block.

Under the base's settings one of three draws missed the 3% limit (3.38%), on paths of size-1 and size-2 gates
that drive 8 to 45 fF in the band, and a fit on the derivative's own routed layout moved the per-layer
capacitances by under 1.3% and left that draw at 3.10%. The derivative's settings therefore hold a size-2
driver to 20 fF of estimated wire, where the base allows 40, and the three draws then lay at 1.39% to 2.90%
(Run 15: release 1.5.1).
