Release 1.2: the RC correlation miss traced to its causes
=========================================================

Release 1.2 is commit d95705a. It was cloned into a new folder, build/ was linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once, with the Makefile's default of 8 threads.
Make built the technology set-up, synthesis, the layout from the floorplan to GDS with both ECO passes, the
hand-off views with their checks, the whole sign-off with ``--record``, the set-up checksum and the project's
own checks. It took 54 minutes. The sign-off gave SIGNOFF PASS (29 checks, both modes, every corner), the final
netlist was proved equal to the RTL, and every project check passed but the RC correlation, which missed on
5 of 129 endpoints (the worst at 4.09% of the period against 3%), so make ended with exit status 2. The final
DEF (sha256 471a6d3d...) and GDS (sha256 ff98e125...) come from the same files as the last trial layout
(configuration E below), whose DEF is byte-identical, and runs/setup.sha256 came out unchanged (56b97937...).
CI passed on d95705a on a clean clone with an empty HOME, in 13 minutes.

Release 1.1 missed the RC correlation on one endpoint, u_pq_eotf.a_g_q3[2] at 4.17% of the period. This
record gives the diagnosis of that miss on the release 1.1 layout, the fixes it justified, every trial layout
built on the way with its result, a study of the correlation over several placements of each configuration,
and the release run. The RTL, the outline, the locked limits, the technology set-up and the stage margins
are unchanged.

Diagnosis on the release 1.1 layout
-----------------------------------

``make rc-diagnosis`` (new, scripts/rc_diagnosis.py with scripts/path_nets.tcl) reads the folder of
``make rc-correlation`` and writes the tables below. It ran on a copy of the release 1.1 build; its table by
guide length over routed length came in a later commit (030165c) and ran on the same copy. A guide box one
routing cell wide counts as a wire from the centre of its first cell to the centre of its last.

Wire length per layer, guides of the last global route against the detailed route:

.. code-block:: text

     nets                        met1 guide   routed  met2 guide   routed  met3 guide   routed  met4 guide   routed     guide   routed
     signal (45824)                  663360   714023      875829   752333      661358   624287      425101   560003   2625648  2650645
     clock (2324)                     52069    45973       75047    73936       46520    55505       12558    13950    186195   189364
     signal, 400 um and more (1121)      151020   134680      285349   192545      139076   168638      188218   301306    763664   797170
                               share in % (guide/routed): met1 20/17  met2 37/24  met3 18/21  met4 25/38

Estimated against extracted capacitance per net (estimate / extraction - 1):

.. code-block:: text

     signal 0-25 um                  27437  total   -0.1%  median   -3.0%  10%  -23.1%  90%  +22.6%
     signal 400-up um                 1121  total   -6.7%  median   -7.3%  10%  -16.7%  90%   +8.7%
     clock 100-200 um                  457  total   +5.6%  median   +6.1%  10%   -6.3%  90%  +20.6%
   Signal nets of 100 um and more by where over 70% of their length runs (band edge: 60 um)
     channel                           659  total   +6.9%  median   +6.7%  10%   -6.1%  90%  +23.2%
     band edge                         729  total   +2.5%  median   +1.8%  10%   -8.3%  90%  +18.6%
     band inside                      4073  total   -6.5%  median   -6.0%  10%  -15.9%  90%  +10.1%
   Nets that macro outputs drive
     macro output 200-400 um             8  total  +15.2%  median  +15.1%  10%   +7.6%  90%  +27.2%
     macro output 400-up um              4  total  +17.1%  median  +17.7%  10%   +3.4%  90%  +32.6%

The worst endpoint, stages whose load or delay differ by 5% or more (excerpt):

.. code-block:: text

   Worst path to u_pq_eotf.a_g_q3[2]$_DFF_P_: slack 1.319 ns estimated, 1.848 ns extracted
     part          driver pin                              net                          load est    ext delay est    ext    diff
     launch clock  clk_pix                                 clk_pix                         0.134  0.104     0.421  0.344  +0.077
     data          u_pq_eotf.odd_q2[1]$_DFF_P_/Q           u_pq_eotf.odd_q2[1]             0.136  0.106     1.148  1.056  +0.092
     data          u_pq_eotf._0336_/Y                      u_pq_eotf._0005_                0.059  0.052     0.399  0.322  +0.077
     data          rebuffer2785/Y                          net2786                         0.082  0.068     0.321  0.265  +0.056
     data          u_pq_eotf._0496_/X                      u_pq_eotf._0172_                0.100  0.090     0.984  0.927  +0.057
     capture clock clk_pix                                 clk_pix                         0.134  0.104     0.381  0.312  +0.069
     delay differences of the paired stages: launch clock +0.244 ns, data +0.460 ns, capture clock +0.176 ns

What the figures say, against the causes the question named:

* Layer assignment. The global route keeps on met2 what the detailed route lifts to met4 (long nets: 37% of
  their guides on met2 against 24% of their routed length) and on met1 some of what it lifts to met3. The
  fitted per-layer values carry that mix (the technology set-up note says so), and a regression of each
  net's estimated capacitance on its guide length per layer gives 0.178, 0.180, 0.197 and 0.199 fF/um on met1
  to met4, against 0.180, 0.191, 0.197 and 0.207 for the extraction on the routed layers. Per net the guides
  and the routes agree within a few percent in length (signal total -0.9%), and on the worst path within 6%
  (odd_q2[1]: 621 um of guides, 585 um routed). Record 09 said that the global route had twice the met1 and
  met2 of the detailed route on that net; its count took whole guide boxes, pin cells included, and was
  wrong. Layer assignment is not the cause of the miss.
* Detours. Of the signal nets of 20 um and more, 1,740 have guides over 1.2 times their routed length; they
  read 7% (1.2 to 1.5 times) and 39% (over 1.5 times) high at the median, and the 7,511 nets whose detailed
  route is the longer by over 5% read 6% to 7% low. On the first trial layout of the fixes such detours were 2%
  to 7% of the nets of each 100 um square of the band, up to 18% along its west edge beside eotf_b, and not
  gathered at the channel mouths. They are a part of the scatter of single nets, not of this miss alone.
* Placement. The path starts at the entry select odd_q2[1], a member of the W1 channel region, though it only
  delays odd_q1 and all its loads are multiplexers in the band: its 590 um net ran through the channel, where
  the estimate reads high (+6.7% at the median, +23% at the 90th percentile), and the path then ran four
  times between the W1 and W2 mouths along the band's west edge, where it reads high too. The long nets of the
  data path read 11% to 28% more load, and the launch clock, whose branch is longer than the capture's, 0.07 ns
  more. The per-layer values are right over the block: channel and edge nets are wired with fewer neighbours
  than the average wire that the fit was made on.
* Release 1.0 against 1.1. On the 1.0 layout the same odd_q2[1] stood in W1 too (x 176 um), but a buf_4 of the
  load repair drove the long net, the endpoint stood 190 um further east inside the band (996, 704 um), where
  the estimate reads low, and the path's slack was 1.620 ns estimated and 1.656 ns extracted (difference
  -0.036 ns), outside the 100 worst. The smaller netlist of 1.1 was placed otherwise: the register itself
  (sdfxtp_4) drove the net and the whole path lay in the edge strip.
* Macro outputs. A macro output's delay grows by about 11 ps a femtofarad at the slow corner (dout0[19] of
  gamut_vertex: 1.404 ns at 58 fF, 1.592 ns at 75 fF), several times a standard cell's. The outputs drove
  wires of up to 500 um through the channels, or chains of up to seven buf_1 cells that the load repair
  built against the pins' 27.56 fF limit, and their long wires read 15% to 17% high. Once odd_q2 had moved,
  the SRAM read paths (read_word_q, vertex_p0_word_q) set the worst endpoints.

Fixes
-----

Both structural findings were mended, each in its own commit, and neither changes the outline, the
channels, their mouths, the macro places or the keep-outs (doc/design_review.rst, cases L-1 and L-2):

* odd_q2 stands in the band at its multiplexers; the channel crossing is the odd_q1 to odd_q2 net, between two
  registers (flow/ictcp_tmo/setup.tcl).
* Every macro output whose farthest load lies over 100 um from its pin gets a buf_8 just outside the macro
  edge at placement (239 outputs), kept from the repairs (dont_touch on the buffer and its short net) and held
  where it was legalized (flow/regions.tcl).

The full trial of these fixes passed every sign-off check but one: its electrical check failed on a slew of
3.18 ns at 452 scan-enable pins in both modes. The setup repair after the clock tree runs with scan_en held
at 0, where the scan_en tree carries no timing, and it had taken 36 of the tree's buffers out, leaving two
buffers with 224 scan-enable pins each; the ECO's limit report held scan_en at 0 as well and showed nothing.
The tree is now kept from the repairs from the end of scan stitching up to routing, and freed for the ECO,
which lists and repairs slew and load with scan_en free (case L-3). On the rebuilt layout the ECO found 22 slew
and 11 load faults with extraction and left none.

Trials and attempts
-------------------

All trials ran from the release 1.1 set-up and netlist, place to route, with ``make rc-correlation``
on the route stage's layout. "Draw" is the global placement's seed (``PLACE_SEED``, new); the released
layout takes the placer's own draw, which is the same as seed 1.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Layout
     - Worst endpoint
     - Result and cause
   * - release 1.1 (A)
     - 4.17%
     - u_pq_eotf.a_g_q3[2], -0.529 ns
   * - 1. odd_q2 in the band (B)
     - 2.89%
     - passes; the worst endpoints are SRAM read paths (read_word_q[19] -0.367 ns)
   * - 2. and macro outputs buffered at the pin, left free
     - 3.07%
     - fails; the setup repair after the tree moved a buffer 120 um off its pin, and the repair after global
       route hung seven buf_1 cells on the macro output again (vertex_p0_word_q[15] -0.389 ns)
   * - 2a. the buffers and their nets kept from repair (dont_touch)
     - 1.76%
     - passes, but the ECO stopped: the repair's cell moves, which dont_touch does not stop, took an eotf_a
       output's buffer 140 um off its pin, the output went over its load limit, and the ECO could not buffer
       the kept net
   * - 3. the buffers also held where legalized (C)
     - 3.22%
     - fails; u_lms_matrix.high_product_q2[21] -0.409 ns, mostly one mux2i_1 on a 41 um net whose guides
       take 69 um (+0.159 ns); the full trial failed the electrical check on the scan_en tree (above)
   * - 3b. and the scan_en tree kept to routing (E, released)
     - 4.09%
     - fails on 5 endpoints; u_pq_oetf.segment_l_q1[16] -0.519 ns, of which one o21ai_1 on a 15 fF net read
       as 21 fF gives +0.322 ns, and a_g_q3[3:0] -0.50 ns on the G lane of the linearization, which
       again runs four times along the band's west edge between the W2 mouth, where eotf_b's port 0 leaves,
       and the W1 mouth, where the R and B entries arrive
   * - 4. on E, slew and load of the repairs before routing kept 50% under their limits, not 20% (D)
     - 4.87%, 4.70%
     - two draws, both worse; not adopted
   * - 5. on E, the G entries captured in W1 beside the B entries (G)
     - 5.66%, 4.45%
     - two draws, both worse (a_b_q3[6] -0.719 ns); not adopted
   * - 6. the estimate taken from the kit's extraction rules (the router's forecast), on four layouts above
     - 4.13%, 2.38%, 3.74%, 3.49%
     - against 4.17%, 3.24%, 4.17%, 3.92% with the fitted values, the total capacitance 3.7% to 4.8% low;
       it would replace the handed-over RC values and meets 3% on one layout of four; not adopted

The worst endpoint over placement draws (route stage, make rc-correlation):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Configuration
     - own draw
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - A, release 1.1
     - 4.17%
     - 3.77%
     - 4.17%
     - not run
     - not run
   * - B, odd_q2 in the band
     - 2.89%
     - 2.87%
     - 3.24%
     - 3.15%
     - 3.09%
   * - C, and macro outputs buffered and held
     - 3.22%
     - 1.91%
     - 3.92%
     - 3.42%
     - 2.58%
   * - E, and the scan_en tree kept (released)
     - 4.09%
     - 2.59%
     - 3.47%
     - not run
     - not run

The fixes take the systematic errors out: in four of B's five draws the worst endpoint was an SRAM read path,
in none of C's. What is left is the scatter of single nets, which no per-layer value follows: from the 10th
to the 90th percentile the estimate reads 23% below to 23% above the extraction on short nets, by the wires
around them and by the difference of the two routes, and on a weak gate 6 fF of error is 0.3 ns. Over the
120 to 140 compared endpoints of a layout the slack differences scatter with a standard deviation of 0.11 to
0.17 ns (release 1.1: 0.111 ns), so their largest lies near 0.4 ns, about the 3% limit (0.381 ns), in every
configuration after the fixes. The released configuration was chosen for its fixes, not for its draw; over its three draws its worst
endpoint lay at 2.59% to 4.09%. Trial 1 met the limit on its own draw and not on two of the others, and was not
released, because its misses are the SRAM read paths that the second fix removes.

Release run
-----------

.. code-block:: text

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   technology set-up 56b97937a6142d9ca3973b21fca74f548136a3c9a2406a1b5ba857f4e92968d9 (unchanged)
   final netlist against the RTL: EQUIVALENT (exit 0), register by register
   floorplan check: 0 failures (48.19% at the floorplan, in the outline frozen at 46%)
   SCAN FLUSH PASS: 8 chains, 2277 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   global-route estimate over 47609 nets  estimated    563.863 pF  extracted    577.812 pF  difference -2.41% (limit 5%)
     u_pq_oetf.segment_l_q1[16]$_DFF_P_/D                             1.260     1.779  -0.519  0.381
     u_pq_eotf.a_g_q3[0]$_DFF_P_/D                                    1.333     1.850  -0.517  0.381
     u_gamut_search.node_boundary_q[13]$_DFF_P_/D                     1.373     1.728  -0.356  0.381
   largest slack difference -0.519 ns at u_pq_oetf.segment_l_q1[16]$_DFF_P_/D, 4.09% of its 12.698 ns period (limit 3%)
   RC CORRELATION FAIL: 5 of 129 endpoints differ by more than 3% of the period
   stage margins: placement +1.084, clock tree +1.223, global route +1.064 ns: STAGE MARGINS PASS
   route growth in the band +24.6% (met1, met3) and +9.3% (met2, met4): ROUTE GROWTH PASS
   EXCEPTION REPORT PASS: mode func, 8 exceptions, 16252 of 33607 endpoints covered
   EXCEPTION REPORT PASS: mode shift, 8 exceptions, 15194 of 33916 endpoints covered
   VIEWS CHECK PASSED, SDC CHECK PASSED for the six hand-off SDCs, MODEL CHECK PASSED for the six models

The five endpoints over the limit are u_pq_oetf.segment_l_q1[16] and the G lane's a_g_q3[3:0] (trial 3b
above). The RC correlation stays open in signoff/pending. runs/signoff.csv holds the recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (record 09)
     - Release 1.2
   * - synthesized cells
     - 37,930
     - 37,930
   * - placed standard cells, utilization at the floorplan
     - 41,448, 48.19%
     - 41,164 (239 macro output buffers in, the load repair's buffer chains out), 48.19%
   * - stage margins on clk_pix
     - +1.287, +0.869, +0.567 ns
     - +1.084, +1.223, +1.064 ns
   * - setup slack, both modes, ss_100C_1v60
     - +0.698 ns
     - +1.050 ns
   * - hold slack, both modes, ff_n40C_1v95
     - +0.040 ns
     - +0.046 ns
   * - clock-pin slew, port skew
     - 86.7 ps, 0.205 ns
     - 86.6 ps, 0.203 ns
   * - static IR drop
     - 0.20% VPWR, 0.18% VGND
     - 0.20% VPWR, 0.18% VGND
   * - power, tt_025C_1v80
     - 121.1 mW
     - 121.3 mW
   * - RC correlation, total, worst slack
     - -2.48%, 4.17% (1 of 122 over)
     - -2.41%, 4.09% (5 of 129 over)
   * - route growth in the band, trial route overflow
     - +25.8% and +10.3%, 17 router cells
     - +24.6% and +9.3%, 5 router cells
   * - mutants, coverage
     - 96.7%, 100% and 99.6%
     - 96.7%, 100% and 99.6%
   * - largest Liberty model difference at ss, inputs and outputs
     - 2.3 and 4.9 ps
     - 2.1 and 7.3 ps
   * - technology set-up checksum
     - 56b97937a6142d9c...
     - 56b97937a6142d9c... (unchanged)

Not run
-------

A region that keeps the G lane of the linearization in one place, so that its path crosses between the W2
and W1 mouths once instead of four times, was not tried; moving the G capture to W1 (trial 5) was worse. A
new fit of the pre-route RC was not tried, because the diagnosis finds the per-layer values right over the
block and the scatter in single nets, which a per-layer fit does not change. The study of draws ran place to
route only, at 4 threads; where a draw ran at 4 and at 8 threads, its correlation figures were the same.

After the release
-----------------

Commit 2f56982 gathers the flow's repeated brackets around the scan case analysis and the hold repair into
two procedures and shares one buffer test; commit 1f3ef6e shares the environment-reading procedures of the
timer scripts. The layout rebuilt from the floorplan with 2f56982 has a final DEF byte-identical to release
1.2's (sha256 471a6d3d...); the exception report, the RC correlation and its diagnosis gave the same results
on the release build.
