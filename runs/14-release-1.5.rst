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

The hand-off models of the shift mode
-------------------------------------

The first release run (``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a clean clone of commit
85e7856, from 15:06) stopped after 39 minutes, before any sign-off, in the derivative's ``make handoff``::

   FAIL: scan_in[3] setup: - in the block, 20.343 in the model
   FAIL: scan_out[1] late: - in the block, 5.3373 in the model
   FAIL: scan_out[2] late: - in the block, 5.5578 in the model
   MODEL CHECK FAILED
   make[1]: *** [flow/handoff.mk:114: build/compact/views_ss_100C_1v60/model_check_shift.txt] Error 1

The development build had failed the same way unnoticed. The comparison times the block in the standalone
timer from the hand-off netlist and SPEF. In the shift mode 96 clock gates of the boundary search's register
banks have their enable held at 0 by scan_mode and their test enable at 1 by scan_en, and that timer's
constant propagation takes their output as 0 (``report_constant``: GATE 0, SCE 1, GCLK 0), so it passes no
clock and the flip-flops behind those gates are unclocked in its session; the layout tool's timer, which
writes the model, passes the clock, as does the sign-off. The base has the same 96 gates, but the stitching
by location ends no chain there, while in the derivative chain 3 starts and chains 1 and 2 end on g_node
registers behind them. Holding the gates' enables at 1 in the block session timed those three ports (scan_in[3]
setup 20.343 ns, as the model) but removed the enables' gating checks, so apb_pwrite's setup moved by
0.96 ns; a library copy without the cell's clock-gating attribute changed nothing. The comparison therefore
stays as it is and fails for the derivative, listed in signoff/pending. So that such a miss is reported
beside the sign-off rather than stopping it, make backend now builds the views alone and make signoff runs
their checks (handoff-check) among the project's checks; make handoff still builds and checks both.

The release run
---------------

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once on a clean clone of commit b835939 inside
the project's folder, with build/ linked to an empty folder, from 15:54 to 17:31 (1 h 37 min; make ended with exit
status 2, since a project check of the derivative failed). The base and the derivative were built side
by side at 8 threads each, synthesis to GDS in 5 min 52 s, their hand-off views by 16:14; the sign-off runs
then took turns under their lock. The base rebuilt to release 1.3's final DEF and GDS (sha256 9be51e38... and
d71a975e...), and the ECO on it to release 1.4's final DEF (9f902ab9...). The derivative's final DEF is that
of its development build (c8560d39...).

::

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ictcp_tmo-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
           fail nets_rerouted: 3978 (at most 700) [open: ...]
   SIGNOFF PASS ictcp_tmo_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed on the base and on the ECO (equivalence, floorplan, scan flush of 8 chains, the
four-state reset check, correlation, stage margins, route growth, exception report, hand-off comparisons; for
the ECO its make eco1-checks). CI passed on commit b835939 on a clean clone with an empty HOME, in 15 minutes,
while the release run was still going.

The derivative's own checks on its layout::

   equivalence exit 0 (placed and final netlists against the patched RTL, register by register: EQUIVALENT)
   floorplan check: 0 failures (die 1880.00 x 1460.00 um within the slot)
   SCAN FLUSH PASS: 8 chains, 2301 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   RC CORRELATION PASS (total -1.78%, worst endpoint 2.93% of the period)
   STAGE MARGINS PASS (placement 1.282, clock tree 0.954, global route 0.933 ns)
   ROUTE GROWTH PASS (band growth +27.3% horizontal, +12.1% vertical, reserves 0.25 and 0.15)
   EXCEPTION REPORT PASS: mode func, 8 exceptions, 16394 of 33922 endpoints covered
   EXCEPTION REPORT PASS: mode shift, 8 exceptions, 15337 of 34216 endpoints covered
   MODEL CHECK PASSED (func mode at ss, tt and ff)
   MODEL CHECK FAILED (shift mode at ss: scan_in[3], scan_out[1] and scan_out[2] untimed in the block)

The comparison stopped at the ss shift model, so the tt and ff shift models were not compared, and the views
check that follows in the same target did not run. It was run afterwards on the release run's views
(``make compact-check-views`` in the release clone): VIEWS CHECK PASSED, the LEF, netlists and six Liberty
models agreeing on 29 ports.

The technology set-up checksum is unchanged (56b97937...), in both folders.

The derivative against the base
-------------------------------

Figures of the release run; sign-off figures at ss_100C_1v60 unless named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (release 1.3's layout)
     - Derivative
   * - die
     - 1983.98 x 1525.92 um, 3,027,395 um2
     - 1880.00 x 1460.00 um, 2,744,800 um2
   * - core
     - 1860.70 x 1471.52 um, 2,738,057 um2
     - 1874.04 x 1433.44 um, 2,686,324 um2
   * - utilization at the floorplan, after placement (with taps)
     - 48.19%, 51.11% (52.69%)
     - 51.21%, 54.26% (55.83%)
   * - channels W1 and E1, W2 and E2, south
     - 87.16, 87.16, 47.58 um
     - 73.36, 66.46, 44.00 um
   * - central band, width and fill at the floorplan
     - 466.26 um, 67.6%
     - 479.60 um, 68.4%
   * - synthesized cells
     - 37,930
     - 38,437
   * - placed standard cells, cell area
     - 41,164, 526,858 um2
     - 41,836, 531,221 um2
   * - final logic cells, sign-off cell area
     - 44,233, 578,856 um2
     - 44,879, 584,103 um2
   * - setup, hold (ff)
     - +1.114, +0.050 ns
     - +1.070, +0.058 ns
   * - stage margins (placement, clock tree, global route)
     - +1.084, +1.223, +1.211 ns
     - +1.282, +0.954, +0.933 ns
   * - RC correlation: total, worst endpoint (own draw; two other draws)
     - -2.62%, 1.52% (1.88%, 2.54%)
     - -1.78%, 2.93% (1.94%, 3.38%)
   * - total wire length
     - 2,840,775 um
     - 2,847,130 um
   * - power at tt on the workload
     - 122.3 mW
     - 122.5 mW
   * - static IR drop
     - 0.20%
     - 0.24%
   * - clock skew at the flip-flops (sign-off), port skew on clk_pix
     - 0.416 ns, 0.250 ns
     - 0.622 ns, 0.468 ns
   * - clock-pin slew
     - 80.8 ps
     - 96.5 ps
   * - flow run time, synthesis to GDS and to the hand-off views (8 threads, side by side)
     - 5 min 46 s, 20 min 16 s
     - 5 min 52 s, 13 min 39 s

The count's flip-flops hang on ordinary leaves of the derivative's trees. Its sign-off clock skew, 0.622 ns,
lies between the base's 0.416 ns and the ECO's 0.690 ns, and comes from the clk_pix sinks at the west end of
W1: the video input registers arrive at 3.936 ns against a mean of 3.468 ns (the base's at 3.896 against
3.646 ns), which is also the port skew.

What was not run
----------------

The held route of the ECO (below) was run only in a development folder. The correlation's miss on seed 3 has
had no mend tried yet, and neither has the timer's treatment of the held clock gates in the model comparison.

The ECO's held route, rerun
---------------------------

Commits 8c76a1e and 7bc3be2 changed flow/eco1.tcl after release 1.4.1 (comments, and two procedures of the
held route). The ECO stage was run again on them, on release 1.3's database at 4 threads in a development folder
with the stage's own command line, once with ``eco_route_held 1`` set in a copy of eco/eco1/connections.tcl:
it wrote the same report lines and DEF as the trial of runs/13 (sha256 68ab7f3b..., 6,938 markers after eight
held routes, read data setup -0.803 ns). With the committed setting (0), the ECO stage of the base's
development build, rebuilt for this release, wrote release 1.4's ECO DEF (3ce858d8...).
