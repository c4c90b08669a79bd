Cells that later steps add, kept in their channels
==================================================

The RTL is frozen at commit ef6e479. Record 04 left the block failing on the reset input's bound and
recovery, four SRAM pin slews, one hold buffer's load, eight antenna nets and clock-pin slew in channel W1,
and the trial global route at placement 36 router cells over. This run rebuilt the flow from the floorplan
with the scripts of this commit by ``make backend THREADS=8``, ran the whole sign-off once on that build with
``--record`` (runs/signoff.csv), and the project's own checks on the same build.

Diagnosis
---------

The channels are exclusive regions. Every cell that a step added after placement (port buffers, repair
buffers, clock-tree buffers, hold and antenna cells) belonged to no region, so legalization moved any that the
step had put in a channel out to the nearest legal place, which was the band at the channel's mouth, or the
strip south of the bottom macros. In the layout of record 04:

- the buffers of the video input ports stood at the W1 mouth, 760 um from their ports, and the W1 port
  registers' clocks came from 16 leaf buffers at the mouth, each driving one register up to 690 um away
  (clock-pin slew 182.5 ps at tt_025C_1v80);
- the pixel reset input ran 800 um from its port to its first buffer, and the repairs of each ECO round
  added buffers along a path that wandered through the band: 70 buffers, -8.07 ns on its bound;
- hold buffer hold16223 stood in the band and drove a W1 register 700 um away (82.94 fF against 81.49);
- the buffer of u_oetf_b's dout0[26], on the macro's top edge beside channel E2, stood in the south strip,
  so the net crossed the macro twice;
- the port-1 inputs on the outer macro edges (csb1, clk1, addr1) were fed from the band over about 670 um,
  and the ECO's antenna buffers for them, meant to stand beside the pins, were moved back to the band.

Fixes
-----

- ``flow/regions.tcl``: a cell added by a step joins the channel that it serves (rules in the
  specification, Floorplan). Port buffers stand at their port's end of the channel. Repeaters stay out of the
  60 um of a channel next to the band: a first version that let them in put 230 ECO cells there, and the
  incremental route overflowed by 629 at the W1 mouth.
- Clock tree: a leaf whose registers all stand in one channel moves to their middle; an SRAM clock buffer
  stands beside its pin in a channel when a leaf is near, else beside the leaf, as a clkbuf_16 where the pin
  is over 300 um away.
- Placement: each outer-edge macro input gets a buf_8 at the nearest channel point, or a tie of its own for a
  constant (18 buffers, 17 ties).
- ECO: cell inputs that the sign-off's antenna check faults get a buf_8 beside them, whose gate area of
  0.74 um2 lifts the limit of the long wire (one diode had left up to 2.5 times the limit); SRAM inputs get
  a buf_8 in the nearest channel where the macro edge is an outer one. Both are kept from resizing.
- Trial global route: the reserve now follows what the tree and the repairs add to the band, measured by
  ``make route-growth`` on this build (guide length in the band, placement against the route after repair):
  met1 +39.3%, met2 +8.4%, met3 +21.6%, met4 +11.0%, which need reserves of 0.282, 0.077, 0.178 and 0.099.
  The flow keeps 0.3, 0.1, 0.2 and 0.1. The old reserve (0.45, 0.35, 0.1, 0.1), taken from a small block's
  flow, kept too much of met2 and too little of met3; on this placement it left 31 router cells over.
  The trial also no longer reads a congestion report left from an earlier run.

Stages, clk_pix at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), from the flow's reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS
     - hold WNS
     - other
   * - placement (38,125 cells, 48.64%)
     - +1.241 ns
     - not run
     - trial route 0 router cells over; 648 and 49 cells joined channels after the two repairs
   * - clock tree, after repair
     - +0.692 ns
     - +0.054 ns
     -
   * - global route, after repair
     - +0.526 ns
     - +0.079 ns
     - 0 gcell edges over; detailed route 0 markers
   * - ECO, extracted
     - +0.783 ns
     - +0.102 ns
     - 0 slew, load or fanout violations before the ECO; 1 SRAM and 14 cell inputs buffered for antennas,
       one round
   * - final, extracted
     - +0.782 ns
     - +0.102 ns
     - the hand-off views' timing; sign-off reads +0.975 ns on clk_pix

Sign-off
--------

Verdict: SIGNOFF PASS, 29 checks passing (frozen, rebuilt, levels, faults and record do not apply; record
wrote runs/signoff.csv). The summary lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  crossings    9 of 9 items passed, 152 s
    PASS  placement    4 of 4 items passed, 176 s
    PASS  bench        14 of 14 items passed, 178 s
    PASS  macros       7 of 7 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 255 s
    PASS  corners      12 of 12 items passed, 256 s
    PASS  slack        45 of 45 items passed, 257 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  exceptions   3 of 3 items passed, 430 s
    PASS  clocks       22 of 22 items passed, 430 s
    PASS  constrained  19 of 19 items passed, 431 s
    PASS  sdc          22 of 22 items passed, 431 s
    PASS  power        5 of 5 items passed, 542 s
    PASS  lvs          10 of 10 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 803 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  drc          3 of 3 items passed, 956 s
    PASS  gatesim      18 of 18 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 1059 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against record 04:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - record 04
     - this run
   * - setup, func, ss_100C_1v60
     - -8.074 ns (rst_pix_n bound)
     - +0.753 ns, apb_paddr[11] to u_apb_regs.apb_prdata[6]
   * - recovery, func, ss_100C_1v60
     - -5.361 ns
     - met
   * - hold, func, ff_n40C_1v95
     - +0.064 ns
     - +0.068 ns, fs_wr_in[59] to u_frame_store.wr_stage1_q[59]
   * - slew and load at ss_100C_1v60
     - 4 SRAM pins, 1 hold buffer
     - none
   * - antenna
     - 8 nets
     - none
   * - clock-pin slew at tt_025C_1v80
     - 182.5 ps at 16 pins
     - 81.6 ps worst, u_spline.x_compare_q[87]
   * - port-register skew, clk_pix at ss
     - within 0.5 ns
     - 0.309 ns
   * - IR drop, VPWR and VGND
     - 0.21%
     - 0.220% and 0.180%
   * - power at tt_025C_1v80, workload
     - 120.0 mW
     - 115.6 mW
   * - wire length
     - 2.86 m
     - 2.66 m

DRC (236 KLayout rules), LVS, equivalence of the final netlist, crossings, gate-level simulation, coverage (100%
of lines, 99.5% of branches) and mutants (27 of 30, 20 of 20 in control) passed as before. The three
surviving mutants were worked through and none can change an output that the interface defines:

- 5, bit 0 of the spline's last Horner sum stuck at 1 ahead of the rounding add of 8: only bits 22 to 4 of
  the sum are used, and turning an even sum p into p + 1 moves floor((p + 8) / 16) only if p + 9 is a
  multiple of 16, which needs an odd p. All 4,194,304 values of the 22-bit sum give the same output.
- 29, bit 3 of the L lane's block exponent stuck at 0 in the adder of one saturation mask bit: the mask bit
  is emax + 2 >= 57 with a 5-bit emax, which is false for every emax with or without the fault.
- 17, no asynchronous reset on the first stage of the commit-request synchronizer: the request toggle is
  held at 0 from about 60 ns after rst_pix_n falls until after it rises, so the stage is 0 when any reset of
  the interface's minimum length (1.0 us) ends. Only a shorter pulse, whose outcome the interface does not
  define, can offer a commit one cycle early (a side-by-side simulation of both handshakes over 4,700
  random resets of 1 to 3 us each found no difference; pulses under 150 ns did differ).

Own checks
----------

On the same build: floorplan, scan flush (8 chains, 2,277 shift cycles), the four-state reset check, stage
margins and route growth passed, each self-test refused its bad input. The RC correlation failed on total
wire capacitance, -13.19% (435.4 pF estimated against 501.6 pF extracted), while the 100 worst setup slacks
agree within 2.51% of the period (record 04: 11 beyond 3%, worst 6.2%, on the nets that crossed macros). By
net size the estimate is 22% short on nets over 50 fF and 10 to 12% short on smaller ones. One scale on the
signal wires' capacitance was tried on this layout: 1.12 brought the total to -3.66% but put two endpoints
up to 3.22% apart (u_soft_knee.cp_o[7], u_pq_oetf.rise_m_q4[15], where the estimate turns pessimistic over
some 25 stages of short nets), and 1.15 left two at up to 3.71%. Estimating from the extraction rules gave
-4.29% and 26 endpoints apart. The RC table is left as it was, and the item stays open.

The self-test of the RC correlation scaled the table by 1.2, which now lands within 5% of the extraction; it
scales by 1.5 instead (+30.2%, refused).

The routed layout is in doc/pictures/routed.png.
