First full pass to GDS and sign-off
===================================

The trial netlist of record 02 (KNOTS 14) was taken through scan stitching, clock trees, routing, the ECO
stage, fill and the GDS merge by ``make gds`` at commit 4e1d537 with the back-end scripts of commit fb20c72,
and the whole sign-off ran on it in both modes at every corner (21.5 minutes on 8 cores). A second build of
the back-end stages, with script changes that were not kept, rewrote build/final while that run was reading
it, 13 minutes in. The checks that ran before then (placement, routing, slack, electrical, crossings, clocks,
sdc) judged this layout. Power, LVS, DRC, IR and gate-level simulation may have read the other build, whose
placement and stage scripts up to the ECO were the same. Record 04 repeats the run on one build.

Stages, clk_pix setup at ss_100C_1v60 and hold at ff_n40C_1v95, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_pix setup WNS
     - hold WNS (worst clock)
     - Notes
   * - placement
     - +1.171 ns
     - not run
     - stage margin 0.8 ns
   * - clock tree, after repair
     - +0.786 ns
     - +0.051 ns (clk_fs)
     - stage margin 0.5 ns; port registers within 0.127 ns of the mean arrival
   * - global route, after repair
     - +0.614 ns
     - +0.056 ns
     - stage margin 0.25 ns; no gcell edge over capacity
   * - detailed route
     -
     -
     - 0 router markers, 0 antenna violations by the router's own check
   * - after the ECO, extracted
     - +0.867 ns
     - +0.064 ns
     - 0 slew, capacitance and fanout violations

The sign-off command's verdict was SIGNOFF FAIL, with 23 checks passing, among them slack (45 of 45 items,
worst setup +0.234 ns, worst hold +0.059 ns), electrical, routing, placement, grid, power (119.6 mW), IR drop
(0.22%), LVS, equivalence, the RTL check, gate-level simulation and coverage. The failing lines by class:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Class
     - Sign-off line
   * - setup, hold
     - none failed
   * - electrical
     - none failed (electrical 19 of 19)
   * - antenna
     - 7 nets break an antenna rule: ``_4200_ on met4 at u_reset_pix.sync_stage1_q$_DFF_PN0_/D (ratio
       5717.33, at most 2947.76)``, ``net1231 ... u_spline.coef_a_q6[15]``, ``net2780 ...
       u_frame_store.wr_stage2_q[64]`` and 4 more: constant-tied or very long nets, which the SRAM LEF's
       missing antenna data and the router's own check did not show
   * - DRC
     - ``rule/npc.2: 6 markers`` (min. npc spacing), at tie cells beside other cells
   * - LVS
     - none failed
   * - IR
     - none failed
   * - crossings
     - 5057 crossings with no entry; the configuration then listed them, and a crossings run on the same
       layout passed 9 of 9
   * - clocks
     - clock-pin slew at tt_025C_1v80 of 192.92 ps against 150 ps at ``u_video_in.pixel_q[4]$_DFF_P_/CLK``,
       24 of 9,868 pins
   * - sdc
     - the scan ports had no functional budget; the configuration then gave them one, and the sdc check
       passed 22 of 22
   * - mutants, record
     - a pending row under which nothing failed any more (27 of 30 caught); no runs/signoff.csv yet

The project's own checks on the same layout: scan flush passed (8 chains of 1247, 1247, 1247, 1247, 1247,
1244, 2077 and 304 flip-flops), the four-state reset check passed, the floorplan check passed, the stage
margins passed. The RC correlation failed on total wire capacitance, estimated 467.9 pF against 536.3 pF
extracted (-12.8%, limit 5%), while the 100 worst setup slacks agreed within 0.276 ns, 2.2% of the period
(limit 3%). The pre-route table derives each layer's capacitance from the extraction rules but takes the
placement's Steiner lengths, which the routed wires exceed.
