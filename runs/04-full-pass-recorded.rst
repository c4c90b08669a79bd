Full pass on one build, recorded
================================

The RTL is frozen at commit ef6e479. This run rebuilt the back end from the trial placement with the scripts
of commit 02ffe10 (antenna pins from a check with the sign-off's abstracts, and2_0 swapped for and2_1) by
``make gds``, then ran the whole sign-off once on that one build with ``--record``, which wrote
runs/signoff.csv. The project's own checks ran on the same build.

Stages, clk_pix at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), from the flow's reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS
     - hold WNS
     - stage margin
   * - placement
     - +1.171 ns
     - not run
     - 0.8 ns, met
   * - clock tree, after repair
     - +0.731 ns
     - +0.058 ns
     - 0.5 ns, met
   * - global route, after repair
     - +0.490 ns
     - +0.092 ns
     - 0.25 ns, met
   * - final, extracted
     - +0.867 ns
     - +0.116 ns
     -

Verdict: SIGNOFF FAIL, with 24 checks passing. Compared with record 03, the and2 swap cleared all six npc.2
markers, but the ECO's repairs on the reset input net broke its bound. The failing lines by class:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Class
     - Sign-off line
   * - setup
     - ``setup/func/ss_100C_1v60: -8.0739 ns, rst_pix_n to _4293_/A1; 1 of 20240 endpoints miss``, the
       reset's set_max_delay, which counts from the mean clock arrival (4.35 ns) and now runs through a chain
       of repair buffers on the reset net. Every register-to-register path meets setup
   * - recovery
     - ``recovery/func/ss_100C_1v60: -5.3606 ns, rst_pix_n to u_reset_pix.sync_stage1_q$_DFF_PN0_/RESET_B;
       2 of 2420 endpoints miss``, the same net
   * - hold
     - none failed, worst +0.064 ns at ff_n40C_1v95
   * - electrical
     - ``slew/func/ss_100C_1v60: 4 pins over; worst u_gamut_vertex.u_macro/csb1 0.6359 ns (at most 0.5),
       u_eotf_b.u_macro/clk1 0.6103 ns`` and ``capacitance: hold16223/X 82.94 fF (at most 81.49)``
   * - antenna
     - 8 nets, worst ``net584 on met4 at u_frame_store.wr_stage2_q[136]$_DFF_P_/D (ratio 9547.77, at most
       3834.44)``
   * - DRC
     - none left; the check failed only on its pending row, now removed
   * - LVS, IR, crossings
     - none failed; IR drop 0.21%
   * - clocks
     - ``slew/func/tt_025C_1v80: 182.51 ps (at most 150), u_video_in.pixel_q[4]$_DFF_P_/CLK; 16 of 9868
       pins over``
   * - record
     - failed only on its pending row, now removed; runs/signoff.csv holds this run's figures

Passing figures: power 120.0 mW at tt_025C_1v80 (62.3 mW in the SRAMs), 42,439 placed cells after the tree
and repairs, clock skew 0.310 ns, no router violations, wire length 2.86 m, mutants 90% of 30 and 100% of
20 in control, coverage 100% of lines and 99.5% of branches, gate-level simulation of the synthesized and
final netlists from four starts each.

Own checks on this build: scan flush passed (8 chains), the four-state reset check passed, the floorplan check
passed, the stage margins passed. The RC correlation failed: total wire capacitance -12.5% (463.0 pF estimated
against 529.4 pF extracted), and 11 of the 100 worst setup slacks differ by more than 3% of the period, worst
-0.790 ns at an SRAM read capture, where the estimate is pessimistic.

The routed layout is in doc/pictures/routed.png.

Next: bound the reset inputs from their own clock without the tree's latency, or keep repair off the reset
input net; put the W1 port registers' clock leaf inside the channel; drive the SRAMs' outer-edge pins with
stronger buffers; protect the tied and long nets with diodes the sign-off's abstracts see; calibrate the
pre-route RC from this layout's routed lengths.
