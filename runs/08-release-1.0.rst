Release 1.0: make signoff on a clean checkout
============================================

Release 1.0 is commit 1aed198. It was cloned into a new folder, build/ was linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once, with the Makefile's default of 8 threads.
Make built the technology set-up, synthesis, the layout from the floorplan to GDS with both ECO passes, the
hand-off views with their checks, the whole sign-off with ``--record``, the set-up checksum and the project's
own checks. It took 40 minutes and ended with exit status 0. The runs/signoff.csv and runs/setup.sha256 that it wrote are byte-identical to those of the run on df39847.

The same command had passed on commit df39847, with the same layout and figures, but CI failed there: the
equivalence tool did not settle the RTL against the placed netlist within its hour (tools/README.rst). CI now
proves the placed netlist against the synthesized one with that tool and runs the sign-off command's RTL check
on the placed layout, and the release moved to the commit with that change; the design files did not change.

The final DEF (sha256 f565c4f2...) and GDS (sha256 1affdda1...) are byte-identical to those of the last trial
layout of record 07, which was built from the same files in another folder.

Results
-------

.. code-block:: text

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   technology set-up 56b97937a6142d9ca3973b21fca74f548136a3c9a2406a1b5ba857f4e92968d9
   floorplan check: 0 failures
   SCAN FLUSH PASS: 8 chains, 2277 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   global-route estimate over 48184 nets  estimated 570.942 pF  extracted 581.708 pF  difference -1.85% (limit 5%)
   placement estimate over 47663 nets  estimated 518.378 pF  extracted 559.817 pF  difference -7.40% (shown only)
   largest slack difference +0.290 ns at u_spline.offset_q3[10]$_DFF_P_/D, 2.29% of its 12.698 ns period (limit 3%)
   RC CORRELATION PASS
   STAGE MARGINS PASS        (placement +1.304, clock tree +0.697, global route +0.347 ns)
   ROUTE GROWTH PASS         (horizontal +18.9%, vertical +10.8% in the band)
   EXCEPTION REPORT PASS: mode func, 8 exceptions, 16258 of 33757 endpoints covered
   EXCEPTION REPORT PASS: mode shift, 8 exceptions, 15200 of 34060 endpoints covered
   VIEWS CHECK PASSED, and SDC CHECK PASSED for each of the six hand-off SDCs

runs/signoff.csv holds the recorded figures and runs/setup.sha256 the set-up's file sums. The main ones:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, both modes, ss_100C_1v60
     - +0.418 ns
   * - hold slack, both modes, ff_n40C_1v95
     - +0.070 ns
   * - clock-pin slew, worst
     - 86.6 ps
   * - port skew, worst
     - 0.182 ns
   * - static IR drop
     - 0.20% VPWR, 0.18% VGND
   * - power on the workload, tt_025C_1v80
     - 121.2 mW (62.3 mW of it the six macros, as the requirements state)
   * - synthesized cells, standard-cell area
     - 38,285, 574,771 um2
   * - placed standard cells, utilization at the floorplan
     - 41,892, 48.31%
   * - bench
     - ten runs, 1000 pixels per 1000 cycles, latency 42
   * - coverage
     - 100% of lines, 99.6% of branches
   * - mutants
     - 93.3% of 30 (survivors 6 and 17, argued in record 05), 100% of 20 in control

Hand-off views
--------------

build/handoff holds the GDS, the LEF abstract (480 signal pins, VPWR with 10 and VGND with 13 met5 strap
shapes, li1 and met1 to met4 blocked), the netlists with and without supply pins, the Liberty model and SPEF of
each corner, and a stand-alone SDC of each mode and corner. scripts/check_views.py found the same 29 ports
(480 bits) with the same directions in the LEF, both netlists and the three models, and the pins on their
edges. Each hand-off SDC, read in a fresh OpenSTA session, gave the port slacks of the mode's own constraints
to 5 ps at the inputs; at the outputs it is up to 0.356 ns more pessimistic at ss, 0.199 at tt and 0.131 at ff,
because a plain output delay loses the credit for the clock path that the launching register shares with the
reference register.

The Liberty models' port timing was compared with the block's own timing at each corner on the layout of
record 05, with the same view scripts; it was not compared again on this layout. The input setup and hold
times of the models were the block's less the clock uncertainty (3% of the period for setup, 50 ps for hold),
at every corner to 1 ps. The clock-to-output arcs carry no on-chip variation: the block's late times at ss
were up to 0.54 ns above the model's and its early ones up to 0.22 ns below, so the chip must apply its own
derates to the models. The reset ports, bounded by a maximum delay in the block, become setup checks against
their clock in the models. On this layout the models' mean clock-to-output times are 3.544, 1.899 and 1.223 ns
at ss, tt and ff.

Not run
-------

CI ran on a separate clean clone of the release commit and passed in 18 minutes. The models were not
timed at a chip level, and the shift mode has no model.
