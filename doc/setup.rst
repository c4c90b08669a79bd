Technology set-up
=================

The flow reads the sky130 hd kit through a set-up that make builds into build/tech from the installed kit and
a few committed files. The set-up only restricts the kit: it drops cells, fixes the routing tracks and gives
pre-route RC values, so the kit's DRC and LVS decks apply to every layout unchanged. This page is for whoever
brings up the next block on the same set-up.

What make builds
----------------

``make tech`` writes these files, and every stage stamp hashes them, so a change in the kit or in a generator
redoes the stages that read it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - sky130_fd_sc_hd__ss_100C_1v60.lib, tt_025C_1v80, ff_n40C_1v95
     - the kit's three standard-cell libraries, copied unchanged. Setup is repaired and signed off at ss,
       hold at ff, power is reported at tt.
   * - sky130_fd_sc_hd__nom.tlef
     - the kit's technology LEF, copied for the hand-off views. The stages read the kit's own file in place,
       because the router refuses a database whose technology came from a copy.
   * - dont_use.txt, dont_use.tcl, dont_use.rst
     - the cell lists of the library, from flow/tech/dont_use.py (see below)
   * - tracks.tcl
     - the routing tracks of li1 to met5, from the kit's tracks file
   * - layer_rc.tcl, layer_rc.txt
     - per-layer and via RC for pre-route estimates, from flow/tech/rc.py and the committed fit
       flow/tech/rc_fitted.txt (see below); layer_rc.txt lists the fitted values beside those derived from the
       kit's extraction rules
   * - sram views
     - a run-time copy of the SRAM macro's LEF with antenna gate areas on its inputs, and its typical Liberty
       view with slow and fast copies scaled by the standard cells' own corner ratios (flow/tech/sram_views.py)

``make setup-checksum`` (run by ``make signoff``) writes the content checksum of these files and of
flow/platform.tcl. A recorded sign-off keeps the list in runs/setup.sha256, so a later set-up can be compared
with the one that a block was signed off on.

Cell lists
----------

Synthesis and every repair step read the don't-use list. Two groups are freed only for the step that needs
them, and one group is never used:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Group
     - Cells
     - Reason
   * - never used
     - lpflow_*, probe_p_*, probec_p_*, macro_sparecell (37 cells)
     - Low-power-flow cells need a second supply or power domains. Probe cells carry metal on every layer.
       Spare cells for an ECO are placed by script.
   * - hold repair only
     - dlygate4sd*, dlymetal6s*, clkdlybuf4s* (14 cells)
     - Synthesis and setup repair would use delay cells as slow buffers.
   * - clock tree only
     - clkbuf_*, clkinv_*, clkinvlp_* (12 cells)
     - Balanced clock cells are kept for the tree, so that data nets do not take them.

Everything else is the logic list. flow/platform.tcl names the cells that the stages place themselves:
clkbuf_4, clkbuf_8 and clkbuf_16 for the tree (clkbuf_16 at the root), buf_8 for the repeaters at ports,
macro pins and weak drivers, diode_2, conb_1 for ties (placed with one site of padding on each side,
because it breaks npc.2 beside some cells), tapvpwrvgnd_1 and the fill cells. It also swaps and2_0 for
and2_1 after placement, because and2_0 beside some cells in the next row breaks npc.2.

Pre-route RC
------------

The requirements ask for the estimate and the extraction to agree within 5% in total wire capacitance and
within 3% of the period on the 100 worst setup slacks. The estimate that counts is the global-route estimate,
because the flow's last stage before detailed routing repairs timing on it. The placement estimate uses the
same fitted values and is reported beside it.

The per-layer values were fitted on this block's signed-off layout of run 05 (42,841 signal and 2,031 clock
nets): each net's extracted capacitance and resistance (kit's nominal rules) against its global-route length
on each layer and its via count, by least squares of the relative error, signal and clock nets apart.
The signal fit became the set-up's values, since the timer takes one value per layer for every net. li1 and
met5 keep the rule-derived values, and the via resistances stay the kit's, because the extractor reads back
the session's via values.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - R, rules (ohm/um)
     - R, fitted
     - C, rules (fF/um)
     - C, fitted
   * - met1
     - 1.238
     - 0.662
     - 0.1876
     - 0.1535
   * - met2
     - 1.238
     - 0.634
     - 0.1511
     - 0.1400
   * - met3
     - 0.171
     - 0.436
     - 0.2039
     - 0.1635
   * - met4
     - 0.171
     - 0.294
     - 0.1597
     - 0.1489

These are effective values per um of global route, not metal properties: the global router's layer
assignment is not the one the detailed router builds, so met3 and met4 carry some of the resistance of the
lower layers that the real routes use. mcon cuts carry 0.026 fF each. The placement wire is each kind's layer
mix of these values, stretched by the ratio of global-route to placement length on the fit layout (1.319):
0.718 ohm/um and 0.200 fF/um for signals. ``make rc-fit RC_FIT_RUN=...`` refits the table from a routed build.
A new block should be fitted on its own first routed layout, because the table carries the block's detours
and layer mix.

Correlation record
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout and set-up
     - total C, estimate against extraction
     - worst slack difference, share of the period
     - result
   * - run 05 layout, rule-derived RC, placement estimate
     - -13.19%
     - 2.51%
     - fail
   * - run 05 layout, rule-derived RC, global-route estimate
     - +10.78%
     - 4.96%
     - fail
   * - run 05 layout, fitted RC, global-route estimate
     - -2.70%
     - 1.33%
     - pass
   * - release 1.0 layout (run 08), fitted RC, global-route estimate
     - -1.85%
     - 2.29%
     - pass
   * - release 1.1 layout (run 09), fitted RC, global-route estimate
     - -2.48%
     - 4.17%
     - fail
   * - release 1.2 layout (run 10), fitted RC, global-route estimate
     - -2.41%
     - 4.09%
     - fail
   * - release 1.3 layout (run 11), fitted RC, global-route estimate
     - -2.62%
     - 1.52%
     - pass
   * - compact derivative, release 1.5 layout (run 14), the same set-up
     - -1.78%
     - 2.93%
     - pass
   * - compact derivative, placement draws seed 2 and 3 (run 14)
     - -2.52%, -2.32%
     - 1.94%, 3.38%
     - pass, fail
   * - compact derivative, seed 3, RC fitted on the release 1.5 layout (run 15)
     - -2.83%
     - 3.10%
     - fail
   * - compact derivative, release 1.5.1 layout, drive rule at 20 fF for size-2 drivers (run 15)
     - -1.50%
     - 2.90%
     - pass
   * - compact derivative, the same rule, placement draws seed 2 and 3 (run 15)
     - -2.35%, -2.03%
     - 1.39%, 2.20%
     - pass, pass

The total holds on every layout. The worst slack difference does not: run record 10 finds the per-layer
values right over the block and the guides within a few percent of the routed length, while single nets
scatter around the estimate by where they run (channel wires read 7% high at the median, band wires 6% low)
and by the difference of the global and detailed route of each net. Over placements of the same netlist the
worst of about 120 compared endpoints lay between 1.9% and 4.1% of the period. Release 1.3 leaves the RC
values and the estimate as they are and takes the weak drivers off wired nets near the worst slack, with
length bounds on those nets (run record 11): over three placement draws the worst endpoint then lay between
1.52% and 2.54%, with the standard deviation of the slack differences at 0.080 to 0.090 ns (release 1.2's
configuration: 0.098 to 0.138 ns). ``make rc-diagnosis`` writes these figures for a routed build, with the
worst endpoints' differences shared out by cause.

The compact derivative (release 1.5) is the first floorplan that the fit meets without having been made on
it: the same logic in a core 2% smaller with narrower channels. The total carried over (-1.78% to -2.52%),
but under the base's settings the worst endpoint lay at 1.94% to 3.38% over three draws, with the standard
deviation of the slack differences at 0.108 to 0.130 ns on two of them. The worst paths ran through size-1 and
size-2 gates driving 8 to 45 fF in the band, through long nets beside the macro keep-outs whose drivers are
already of the largest size, and through the clock's branches into the channels. A fit on the derivative's own
routed layout moved the per-layer capacitances by under 1.3% (resistance by up to 18% on met2 and met4) and
left the worst draw at 3.10%, so the per-layer values are not the cause; the scatter of single nets is. The
derivative's settings hold a size-2 driver to 20 fF of estimated wire, half the base's 40, and over the same
three draws the worst endpoint then lay at 1.39% to 2.90%, with a deviation of 0.078 to 0.111 ns (run record
15). A next block on this set-up should expect the total to hold and the worst endpoints to scatter by up to
about 3.5% of the period where long nets run beside macros, until the drive rule is tightened to its scatter.

Stage margins
-------------

The flow holds the pixel clock to a setup margin at three stages, written in the block's setup
(flow/ictcp_tmo/setup.tcl): 0.8 ns after placement (the placement script's timing repair and its stage check),
0.5 ns after the clock tree (the repair after the tree), and 0.25 ns after global route (the repair on the
global routes, done a second time when hold repair and the new routes take the clock under it). Hold is
repaired with 0.05 ns at the fast corner, and the ECO on the extracted layout repairs setup with 0.1 ns.
``make stage-margins`` reads the three stage reports and fails under any margin.

The fitted RC is right on the total, but single nets scatter around it (a tenth of the signal nets are over
26% more in the extraction than in the estimate), so the repairs before routing keep slew and load 20% under
their limits. Without that margin a build came to the ECO with 23 pins over their load limit, mostly SRAM data
outputs, whose limit is 27.6 fF, and repairing them on the extracted layout cost 0.87 ns of setup.

A new block
-----------

A block keeps its own flow files in flow/NAME/: setup.tcl (names, clocks, scan, floorplan, power grid,
placement settings and stage margins), floorplan.tcl (outline, macros, channels, regions, fences and pins),
clock.tcl (tree settings), eco.tcl (ECO settings) and block.mk (its macro, constraint files, the pin that
the floorplan check's self-test moves, and the settings files that the stages read). TOP in the Makefile
names the block. A derivative of a block keeps a folder that sources the block's files and sets only what
differs, as flow/ictcp_tmo_compact/ does, and runs in a build folder of its own (make compact-TARGET). The stage scripts in flow/, the
platform settings and the set-up generators are shared.
