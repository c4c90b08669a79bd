Run 14: release 1.5, the compact derivative
===========================================

Release 1.5 adds a derivative of the block, ictcp_tmo_compact, for the next chip's slot of 1,880 x 1,460 um:
the function of release 1.4 (GAMUT_COUNT at 0x020, ID 0x544D_4F02), synthesized and laid out again from the
ECO's patched sources on the same technology set-up, limits, constraints and flow. The plan is the Compact
derivative page of doc/; this record gives the runs that decided it. The base and the ECO are unchanged.

Floorplan trials
----------------

Each trial ran the derivative's floorplan, power grid, scan swap and placement with its trial global route
(``make compact-place`` at 8 threads, development build), on the derivative's own synthesis (38,437 cells,
10,111 registers).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Outline
     - Utilization, band
     - Placement WNS
     - Trial overflow
     - Decision
   * - core top 1450.10 um (1.10 um above a router line), 8.50 um from the south edge
     - not placed
     - not placed
     - not placed
     - the floorplan stopped (MPL-0034): the core snaps to the 2.72 um row grid from the die origin, so the
       core top must be a row edge
   * - core at (9.66, 5.44) to (1870.36, 1436.16), channels 66.46 um, south 48.18 um
     - 52.51%, 70.2%
     - +0.620 ns (margin 0.8 missed)
     - 76 (E1 6, E2 3)
     - the repairs reached +1.07 ns, and legalization in the fuller band lost 0.45 ns; the core widened to the
       die's edges to give the band its area
   * - core at (2.76, 2.72) to (1876.80, 1436.16), channels 66.46 um, south 50.90 um
     - 51.21%, 68.0%
     - +1.463 ns
     - 87 (E1 18; 57 in E1 and its mouth, horizontal)
     - the E1 channel takes one more router cell from the south channel
   * - the same, W1 and E1 73.36 um, W2 and E2 66.46 um, south 44.00 um
     - 51.21%, 68.4%
     - +1.488 ns
     - 15 (E1 2, E2 3)
     - routed (below); met5 crossed 4 of 5 channels (offset 52.0 um)
   * - the same, met5 straps 1 um inside the channels' edges (review C-2)
     - 51.21%, 68.4%
     - +1.282 ns
     - 33 (E1 6, E2 3)
     - released; met5 crosses all five channels (offset 16.0 um)

scripts/mouth_nets.py gave the mouth counts of the plan from the placed DEFs of the base's development build
and of the fourth trial; given a file without a DEF's sections it stopped with ``MOUTH NETS FAIL: ... no
UNITS, COMPONENTS or NETS section``.

Review
------

One reader with only the requirements, the plan and the base's floorplan sections worked cases through the
plan after the fourth trial. Three findings were serious: the plan gave only the trial's overflow as evidence
for the narrower mouths (C-1), it claimed that no met5 offset crosses all channels when only the strap
clearance stood in the way (C-2), and it did not state that the slot sets the derivative's outline targets
(C-4). The fixes are in the design review (C-1 to C-8); C-2 changed the layout, the others the plan.

First routed layouts
--------------------

The fourth trial went on through the flow (``make compact-backend``): after the tree +0.809 ns, after the
global route +1.247 ns, no router cell over capacity, no marker after detailed routing, the ECO rounds
+1.059 ns extracted. A development sign-off of that layout (``signoff run signoff/ictcp_tmo_compact.toml -j
7``) passed 29 checks and failed only ``record``, since runs/signoff.csv had no row for the derivative yet::

   SIGNOFF FAIL ictcp_tmo_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

with setup +1.206 ns, hold +0.069 ns and 122.3 mW at tt. The review's C-2 then changed the power grid, and the
settings were built again from the floorplan: placement +1.282 ns, tree +0.954 ns, global route +0.933 ns,
no overflow, no marker, ECO rounds +0.998 ns extracted. The development sign-off of that layout failed one
more check::

   FAIL  electrical   17 of 19 items passed, 479 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew4813/A 1.522 ns (at most 1.5)
   SIGNOFF FAIL ictcp_tmo_compact (not signed off): 28 passed; failed: electrical, record; ...

The pin is the input of a buf_2 that the placement's load repair put at the far end of a 950 um net, from
node_p1_word_q[27] in channel E1 to the south channel under the east column, and the ECO's own extraction had
it within the limit. The ECO rounds now take a slew margin (setting ``eco_slew_margin``, 10% for the
derivative, none for the base), and on that build the electrical check passed, 19 of 19 items
(``signoff run ... --only electrical`` in a development folder). The synthesis, placed and routed DEFs of that
folder, rebuilt from the floorplan at 8 threads, equal the development build's.

RC correlation
--------------

The correlation ran on the released layout and on two more placement draws (``PLACE_SEED`` 2 and 3, place
to route at 4 threads in development folders, on the derivative's synthesized netlist), with ``make
rc-correlation`` and ``make rc-diagnosis`` on each route stage's layout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Draw
     - Trial overflow
     - Total capacitance
     - Worst endpoint
     - Result
   * - own (released)
     - 33
     - -1.78%
     - 2.93%, u_ictcp_matrix.intensity_q1[3], -0.372 ns
     - pass
   * - seed 2
     - 59
     - -2.52%
     - 1.94%, u_lms_matrix.high_product_q2[43], -0.246 ns
     - pass
   * - seed 3
     - 136
     - -2.32%
     - 3.38%, u_gamut_search.level_half_q, -0.430 ns
     - fail

On the two draws of the fourth trial's grid (before C-2) the same seeds gave 1.79% and 3.74%
(u_table.read_word_q[3], -0.475 ns). In every case the estimate is the slower one. The diagnosis shares the
differences out as follows: on the own draw, stages on long nets at the band's west edge driven by cells of
size 2 and more (the lane M results from W2 north to the ICtCp matrix, 68 to 133 fF estimated 10% to 21% over
the extraction, -2.30 ns summed over the 20 listed endpoints) and the clock (-1.33 ns), whose root net from
the clk_pix pin through channel W1 is estimated at 0.137 pF against 0.101 pF extracted. On seed 3, most
stages of the boundary search's path in the band are estimated 5% to 13% over. The nets that the estimate
reads high run beside the macro keep-outs or through the sparse channel W1, with fewer neighbours than the
average that the set-up's per-layer fit was made on; the total stays within 2.6%.

What was not run
----------------

The held route of the ECO (below) was run only in a development folder. The correlation's miss on seed 3 has
had no mend tried yet.

The ECO's held route, rerun
---------------------------

Commits 8c76a1e and 7bc3be2 changed flow/eco1.tcl after release 1.4.1 (comments, and two helpers of the held
route). The ECO stage was run again on them, on release 1.3's database at 4 threads in a development folder
with the stage's own command line, once with ``eco_route_held 1`` set in a copy of eco/eco1/connections.tcl:
it wrote the same report lines and DEF as the trial of runs/13 (sha256 68ab7f3b..., 6,938 markers after eight
held routes, read data setup -0.803 ns). With the committed setting (0), the ECO stage of the base's
development build, rebuilt for this release, wrote release 1.4's ECO DEF (3ce858d8...).
