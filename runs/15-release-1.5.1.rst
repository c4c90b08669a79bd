Run 15: release 1.5.1, checks made strict and the derivative's two misses closed
================================================================================

Release 1.5.1 is release 1.5 with three checks made as strict as the requirements and the project's own
words, eleven interface statements made exact, the hand-off comparisons timed in the flow's own timer, and the
compact derivative's drive rule tightened. The base's and the ECO's RTL, settings and layouts are unchanged;
the derivative's layout changes from the route stage on. This record gives the runs that decided each change
and the release run.

The boundary test and its pending row
-------------------------------------

The model test's boundary check asserted both the never-outside tolerance and the 15% inside limit in one
test, and a failing test named in signoff/pending passed CI whatever had failed and by how much. The two are
now tests of their own on one survey of the tables (model/test_model.py): ``test_boundary_outside`` is a plain
assertion, which no row can list, and ``test_boundary_accuracy`` reports its figure, which a row covers only
up to the first "up to N%" that the row gives. ``python3 model/test_model.py --bad lift|shrink`` runs the two
on a changed vertex table (development build, by hand)::

   full test:       MISS test_boundary_accuracy (listed in signoff/pending, 19.14% within the row's 19.14%)   exit 0
   --bad lift:      boundary outside BT.709: worst 40.0000 codes (tolerance 0.0625)
                    MISS test_boundary_outside (not listed)                                                   exit 1
   --bad shrink:    boundary inside error against the exact boundary: worst 51.53% ... (limit 15.0%)
                    MISS test_boundary_accuracy (listed up to 19.14%, but the figure is 51.53%)               exit 1

The shift-mode scan budget
--------------------------

The shift mode's [[timing.port]] entry held every port to 5 ns on each side, under a comment that gave the
tester's 40% of the 40 ns shift period. A scan_* entry for the shift mode now holds scan_in and scan_out to
16 ns. As first placed, after the shift mode's * entry, it bound nothing: a copy of the project whose shift SDC
sets scan_in[0] to -max 12 ns passed ``signoff run signoff/ictcp_tmo.toml --only sdc`` (22 of 22 items), since
the sign-off takes for each limit the first entry that matches a port. With the scan_* entry ahead of the
shift mode's *, the same copy failed it::

   FAIL  sdc          21 of 22 items passed, 386 s
           fail input_delay/shift: scan_in[0]: [0, 12] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 16)

Both runs judged the development build's base layout (release 1.3's). The release run below passed the sdc
check with the committed SDC in all three configurations.

The hand-off comparisons in the flow's timer
--------------------------------------------

Release 1.5's comparison of the derivative's shift-mode model with the block failed at ss, because its block
session, in the standalone OpenSTA 3.1.0, passes no clock through the clock gates whose enable the shift mode
holds at 0 while their test enable is 1 (run 14). The block session of that comparison was run by hand on the
release 1.5 views (shift SDC, ss) in both timers:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Session
     - scan_in[3], scan_out[1], scan_out[2]
     - every other port
   * - OpenSTA 3.1.0
     - untimed
     - (reference)
   * - the flow's timer, LEFs read first
     - setup 20.343 ns; late clock-to-output 5.333 and 5.558 ns
     - within 3 ps of OpenSTA (largest at vid_out_tdata[11])

With the model session in the flow's timer too, the comparison passed: inputs within 1.3 ps, outputs within
4.7 ps (limit 10 ps). On the base's release 1.3 views at ss the same pair of sessions passed func and shift
with outputs within 6.9 ps, where OpenSTA had given 9.0 ps. ``make handoff`` now runs both sessions of the
model comparison and of the hand-off SDC check in the flow's timer (scripts/model_timing.tcl,
scripts/handoff_sdc_check.tcl, flow/handoff.mk); the model check's self-test was run after the release run
(below).

The derivative's RC correlation
-------------------------------

The draws are place to route at 4 threads in development folders, on the derivative's synthesized netlist, and
``make rc-correlation`` on each route stage's layout. The draw without a seed gave the released layout's route
DEF exactly (sha256 2b73bde2...), at 4 threads as at 8.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 30 12 8

   * - Settings, draw
     - Drive rule resized
     - Total C
     - Worst endpoint
     - Deviation
     - Result
   * - release 1.5, own (released)
     - 5,277
     - -1.78%
     - 2.93%, u_ictcp_matrix.intensity_q1[3], -0.372 ns
     - 0.130 ns
     - pass
   * - release 1.5, seed 2 (run 14)
     - not kept
     - -2.52%
     - 1.94%, u_lms_matrix.high_product_q2[43], -0.246 ns
     - not kept
     - pass
   * - release 1.5, seed 3
     - 5,619
     - -2.32%
     - 3.38%, u_gamut_search.level_half_q, -0.430 ns
     - 0.108 ns
     - fail
   * - own fit, seed 3
     - 4,663
     - -2.83%
     - 3.10%, u_gamut_vertex.u_macro/addr1[0], -0.394 ns
     - 0.121 ns
     - fail
   * - drive rule at 20 fF, own
     - 6,123
     - -1.50%
     - 2.90%, u_ictcp_matrix.intensity_q1[3], -0.369 ns
     - 0.111 ns
     - pass
   * - drive rule at 20 fF, seed 2
     - 6,332
     - -2.35%
     - 1.39%, u_divider.g_stage[0].g_carry.remainder_q[8], -0.176 ns
     - 0.080 ns
     - pass
   * - drive rule at 20 fF, seed 3
     - 6,406
     - -2.03%
     - 2.20%, u_pq_oetf.rise_l_q4[13], -0.279 ns
     - 0.078 ns
     - pass

Deviation is the standard deviation of the slack differences over the compared endpoints; the base's three
draws of run 11 lay at 0.080 to 0.090 ns. The diagnosis of seed 3 (``make rc-diagnosis``) put its worst path
on 24 stages of the boundary search in the band, with most loads estimated 5% to 16% over the extraction: a sdfxtp_1
on 19 fF, and3_1 on 25 fF, a41oi_1 on 18 fF, nor2_2, nand2_2 and inv_2 on 34 to 45 fF. The route stage's
count at its end found 2,626 drivers over the rule there, after the setup repair and the incremental routes.

First attempt, a fit of the pre-route RC on the derivative's own released layout (the rc-fit target in the
derivative's configuration, written into a development folder; the set-up's fit was made on the base's layout of
run 05). It moved the per-layer capacitances by under 1.3% (met1 0.1528 against 0.1535 fF/um, met2 0.1382 against
0.1400, met3 0.1642 against 0.1635, met4 0.1503 against 0.1489) and the resistances of met2 and met4 by -18% and
-17%. The mean slack difference went from -0.027 to +0.007 ns, but the deviation rose to 0.121 ns and seed 3
stayed over the limit: the per-layer values are not the cause, the scatter of single nets is.

Second attempt, the drive rule's size-2 limit at 20 fF in place of 40 (flow/ictcp_tmo_compact/setup.tcl), so that
a gate of size 2 on a wired net near the worst slack takes size 4: at the size-2 cells' median of 8.6 ps/fF, 20
fF missed by a fifth is about 35 ps a stage. The three draws passed, with the deviation at 0.078 to 0.111 ns, and
on the own draw and seed 3 the rule resized 846 and 787 more drivers than the base's rule (4,345 and 4,246 um2
more cell area at the rule). All three routes were clean (0 gcell edges over, 0 router markers). The own draw
still lies 0.012 ns inside the limit: its worst path runs on long nets at the band's west edge whose drivers are
already of the largest size (sdfxtp_4 on 68 fF, or3_4 on 122 fF), and on a clock branch into W2 (clkbuf_4 on 113
fF), which the rule does not resize.

On the own draw's layout under the new rule, ``make backend handoff-check`` in the development folder passed
all six model comparisons in the flow's timer and the views check, and the derivative's sign-off in that
folder (``signoff run signoff/ictcp_tmo_compact.toml -D compact_build=...``, with the scan entry still after
the shift mode's *) gave ``SIGNOFF PASS ictcp_tmo_compact: 30 passed``, setup +1.020 ns and port skew 0.471 ns,
the figures that the release run gave again on the same DEF.

The release run
---------------

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once on a clean clone of commit 71ce188 inside
the project's folder, with build/ linked to an empty folder, from 02:52 to 04:47 (1 h 55 min; make ended with
exit status 0). A first start on commit 0e8517d was stopped after ten minutes, before any sign-off, when the scan
entry was found to bind nothing (above). The base and the derivative were built side by side at 8 threads each,
and the sign-off runs then took turns under their lock. The base rebuilt to release 1.3's final DEF and GDS
(sha256 9be51e38... and d71a975e...), and the ECO on it to release 1.4's final DEF (9f902ab9...). The
derivative's final DEF (0ed1877b...) and GDS (4185ce12...) are new; the DEF is that of the development draw
without a seed under the new rule.

::

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ictcp_tmo-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
           fail nets_rerouted: 3978 (at most 700) [open: ...]
   SIGNOFF PASS ictcp_tmo_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sdc check passed in all three configurations. The project's checks passed on
every configuration::

   base        equivalence EQUIVALENT (final netlist against the RTL), floorplan check 0 failures,
               SCAN FLUSH PASS (8 chains, 2277 shift cycles), X-CHECK PASSED, RC CORRELATION PASS (total -2.62%,
               worst 1.52%), STAGE MARGINS PASS (1.084, 1.223, 1.211 ns), ROUTE GROWTH PASS, EXCEPTION REPORT
               PASS (func and shift), MODEL CHECK PASSED (func and shift at ss, tt, ff), VIEWS CHECK PASSED
   ECO         equivalence EQUIVALENT (final netlist against the patched RTL), SCAN FLUSH PASS (8 chains,
               2301 shift cycles), X-CHECK PASSED, EXCEPTION REPORT PASS (func and shift), floorplan check
               0 failures, MODEL CHECK PASSED (func and shift at ss, tt, ff), VIEWS CHECK PASSED
   derivative  equivalence EQUIVALENT (placed and final netlists against the patched RTL), floorplan check
               0 failures, SCAN FLUSH PASS (8 chains, 2301 shift cycles), X-CHECK PASSED, RC CORRELATION PASS
               (total -1.50%, worst 2.90%), STAGE MARGINS PASS (1.282, 0.954, 0.882 ns), ROUTE GROWTH PASS (band
               +28.1% horizontal, +12.6% vertical, reserves 0.25 and 0.15), EXCEPTION REPORT PASS (func and
               shift), MODEL CHECK PASSED (func and shift at ss, tt, ff), VIEWS CHECK PASSED

The models of the base at ss differed from the block by at most 0.7 ps at an input and 6.9 ps at an output
(scan_out[1]), where OpenSTA had given 1.5 and 9.0 ps (run 11). After the run, ``make model-check-selftest`` in
the release clone refused its three bad models in the flow's timer: vid_out_tvalid's arcs scaled by 1.1 (late
difference -0.515 ns, limit 0.010), vid_in_tvalid dropped from the model (the session's warning that the
abstract's pin has no Liberty pin stopped it), and a table line that is not a port (cannot read).

The derivative against release 1.5's derivative, sign-off figures at ss_100C_1v60 unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.5
     - release 1.5.1
   * - setup, hold (ff_n40C_1v95)
     - +1.070, +0.058 ns
     - +1.020, +0.052 ns
   * - global-route stage margin on clk_pix
     - +0.933 ns
     - +0.882 ns
   * - port skew on clk_pix, clock skew at the flip-flops
     - 0.468, 0.622 ns
     - 0.471, 0.595 ns
   * - clock-pin slew (tt_025C_1v80)
     - 96.5 ps
     - 101.1 ps
   * - standard-cell area, placed cells
     - 584,103 um2
     - 591,748 um2, 44,960
   * - power (tt_025C_1v80, workload), IR drop
     - 122.5 mW, 0.24%
     - 122.9 mW, 0.24%
   * - RC correlation, total and worst endpoint
     - -1.78%, 2.93%
     - -1.50%, 2.90%

The technology set-up checksum is unchanged (56b97937...). CI passed on commit 71ce188 on a clean clone with an
empty HOME, in 32 minutes, while the release run was going.

Clock insertion delays of the delivered layouts
-----------------------------------------------

The integration notes (Clocks and resets) give, for each delivered layout, the sign-off's mean clock arrival
at each corner and the port skew, the largest distance of a port register's arrival from it, read from the
report of each configuration in the release run above (build/signoff/NAME/report.json: the figures
clock_arrival_CLOCK_func_CORNER_ns and the clocks check's port_skew items). At ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_pix
     - clk_fs
     - clk_apb
   * - base (release 1.3's layout)
     - 3.646 (0.250)
     - 2.136 (0.031)
     - 2.388 (0.127)
   * - functional ECO 1 (release 1.4's layout)
     - 3.658 (0.243)
     - 2.146 (0.036)
     - 2.406 (0.337)
   * - compact derivative (release 1.5.1)
     - 3.501 (0.471)
     - 2.020 (0.031)
     - 2.402 (0.119)

The table of release 1.0's layout (run 08) that the notes gave before had clk_pix at 3.54 ns at ss.

What was not run
----------------

The draws of the derivative other than the released one, the own fit and the first trial of the scan entry
were run in development folders only. The sdc check's failure on a short scan budget was run on the base's
configuration alone; the ECO's and the derivative's configurations include the same file and passed the sdc
check in the release run. The model check's self-test is not among make signoff's targets and was run by hand
after it. The ECO's held route was not run again. The sign-off applies the first matching [[timing.port]]
entry for each limit and let an entry that bound nothing pass its unmatched item; its help text says that a
named entry after * can only tighten it, which reads as if the later entry would apply.
