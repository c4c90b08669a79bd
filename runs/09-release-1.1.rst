Release 1.1: the netlist proved against the RTL, and the hand-off views held to the block
=========================================================================================

Release 1.1 is commit da44582. It was cloned into a new folder, build/ was linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once, with the Makefile's default of 8 threads.
Make built the technology set-up, synthesis, the layout from the floorplan to GDS with both ECO passes, the
hand-off views with their checks, the whole sign-off with ``--record``, the set-up checksum and the project's
own checks. It took 53 minutes. The sign-off gave SIGNOFF PASS, and every project check passed but the RC
correlation, so make ended with exit status 2. The final DEF (sha256 89ca26ca...) and GDS (sha256
71000f45...) are byte-identical to those of the last trial layout below, which was built from the same files
in another folder, and the technology set-up's checksum (56b97937...) is that of release 1.0: runs/setup.sha256
came out unchanged.

Release 1.0 left four findings of a hand-off reading: no complete proof of the netlist against the RTL, the
Liberty models compared with the block only on an older layout, no model of the shift mode, and documents
that did not state the search and the size as built. This record covers the cause and mending of the first,
the layout regressions that the changed netlist brought and their fixes, the new view checks, and the
release run.

Equivalence against the RTL
---------------------------

The equivalence job of release 1.0 let registers pair freely and took the reference's open values as don't
care; it ended without an answer after an hour with 1,751 registers of the reference unknown. A register by
register proof needs no search for a register relation, but it could not run on that RTL. A comparison of the
register bits of the reference and of the synthesized netlist found the causes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Cause in the RTL
   * - 21 bits with no partner, and the rest of their vectors paired with the wrong bits
     - the top's sideband delay (``[41:2]``) and the spline's switch delay (``[5:1]``) and compare copies
       (``[KNOTS*12-1:12]``) were declared from a bit above 0; the reference numbers bits from 0 and the
       netlist by their declared index
   * - values left open (x) in the reference, which the old job took as don't care, and which a register by
       register proof does not accept
     - the spline's knot fields were read by a 4-bit segment past their 14th entry (synthesis warned of six
       such reads)
   * - 3 bits of the reference with no partner
     - bits 2 to 0 of ``u_spline.horner3_q7`` were never read, and synthesis dropped them

The RTL now declares these vectors from bit 0, reads the knot fields through copies widened to 16 entries
with zeros beyond the last knot, and holds bits 21 to 3 of the Horner sum, with the rounding rewritten to the
same result ((p + 8) >> 4 equals (p[21:3] + 1) >> 1). A search of the synthesized netlist for flip-flops that
reach no output or macro pin found none besides those three bits. The outputs, the latency and the model are
unchanged: the bench's ten runs passed in the team's simulator before the layout was rebuilt, and the
sign-off's bench, coverage and mutant checks passed in the release run.

With these changes the proof pairs every register by name, and an open value of the reference must take no
value that reaches a compare point. On the placed netlist of the trial folder it proved the netlist equal in
169 s on four threads, with scan_en held at 0, glitches on clocks and resets not looked for, tap, fill, decap
and diode cells ignored and the six SRAMs compared at their pins. It paired 10,230 registers and clock-gate
latches and compared 1,230 points. The tool's own lines stand in tools/README.rst. CI proves the placed netlist
(``make equiv``), and ``make signoff`` proves the final netlist (``make equiv-final``). The one x left in the
reference is the default arm that the reference writer gives to a priority choice of the APB table address,
which the choice above it never selects; the proof holds for every value of it.

``make equiv-selftest`` changed the first nand2_1 of u_lms_matrix in a copy of the placed netlist to a
nor2_1, and the proof answered not equivalent in 19 s, with a trace from reset to a difference at
u_oetf_a.u_macro addr0[6] and the changed cell, u_lms_matrix._05806_, named as the suspect. A first choice of
gate, an and2_1 of the vertex address logic changed to an or2_1, gave no answer: the tool named the changed
cell as the suspect but found no run from reset that reaches the difference within its time. The
self-test therefore changes a gate of the LMS matrix, whose outputs every pixel reaches.

Layout of the new netlist
-------------------------

Synthesis of the new RTL gave 37,930 cells (38,285). Three trial layouts were built from it in one folder
before the release, each from the stage that its change reached:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result and cause
   * - netlist alone
     - placement 0.145 ns against its 0.8 ns margin: the channel adoption after repair took an inv_6 of the
       synthesized netlist into the south-east channel, 934 um from its driver, because all its loads
       (vertex port-1 registers) stood there. Also failed: antenna (oetf_b addr1[1], 0.4% over), the RC
       correlation (6 endpoints), route growth (26.0% against a reserve of 0.2) and the exception report
       (one antenna diode pin)
   * - adoption of layout cells only
     - placement +1.287 ns; sign-off failed only on the load of eotf_a dout0[0], 30.52 fF against 27.56, which
       the flow's extraction gave as 25.8 fF
   * - SRAM outputs buffered at the limit less 20%, reserve 0.25 on met1 and met3
     - SIGNOFF PASS but for the recorded figures; every project check but the RC correlation passed

The adoption now leaves numbered cells of the netlist where the placer put them (flow/regions.tcl). The
exception report leaves antenna diode pins out of its endpoints: in the shift mode one stood on a gated clock
net, where the timer dropped it with the clock gate's enable, outside the constant's fanout that the report
follows. The ECO lists SRAM outputs against the SRAM view's load limit less 20%, since the sign-off's own
extraction gave that net 18% more load than the flow's. The trial route's reserve on met1 and met3 went from
0.2 to 0.25, for the measured growth of 25.8%; it sets only the trial route after placement is saved, so the
layout did not change with it. The antenna fault of the first trial did not return.

The RC correlation still misses on one endpoint, and stays open in signoff/pending:

.. code-block:: text

   global-route estimate over 48054 nets  estimated    566.890 pF  extracted    581.312 pF  difference -2.48% (limit 5%)
     u_pq_eotf.a_g_q3[2]$_DFF_P_/D                                    1.319     1.848  -0.529  0.381
     u_table.read_word_q[28]$_DFFE_PP_/D                              0.954     1.211  -0.257  0.381
   largest slack difference -0.529 ns at u_pq_eotf.a_g_q3[2]$_DFF_P_/D, 4.17% of its 12.698 ns period (limit 3%)
   RC CORRELATION FAIL: 1 of 122 endpoints differ by more than 3% of the period

The path starts at u_pq_eotf.odd_q2[1] in the W1 channel and runs down the west edge of the central band to
a_g_q3 beside the W2 mouth and back, on nets of 300 to 580 um. On those nets the global route has up to twice
the met1 and met2 of the detailed route (odd_q2[1]: 228 and 124 um of met1 and met2 guides against 104 and 8
um routed), so each stage reads 11 to 28% more load in the estimate, 0.46 ns in all, and the launch clock
0.24 ns more. A new RC fit would change the technology set-up and with it the netlist, which this release
keeps; the path's placement between two channel mouths was not changed either.

The hold slack fell from +0.070 to +0.040 ns at ff_n40C_1v95. The worst path runs from the port
fs_credit_in[5] to u_frame_store.credit_stage1_q[5], whose clock arrives 93 ps after the reference register
of the port's budget. It meets the limit, and was left as it is.

Hand-off views
--------------

``make handoff`` now writes a Liberty model of the shift mode at each corner beside the functional one, and
compares every model with the block in two fresh timer sessions on the hand-off SDC of its mode and corner,
one with the netlist and SPEF and one with a wrapper around the model cell. Largest differences on the
release layout, the same in both modes but for the reset ports:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs (limit 5 ps)
     - Outputs (limit 10 ps)
     - Reset ports, func and shift (bound)
     - Without derates, late above and early below
   * - ss_100C_1v60
     - 2.3 ps
     - 4.9 ps
     - 3.06 and 2.40 ns (3.36 ns)
     - 0.27 and 0.26 ns
   * - tt_025C_1v80
     - 1.4 ps
     - 2.3 ps
     - 1.68 and 1.46 ns (1.87 ns)
     - 0.14 and 0.13 ns
   * - ff_n40C_1v95
     - 1.4 ps
     - 1.2 ps
     - 1.10 and 1.00 ns (1.23 ns)
     - 0.09 and 0.09 ns

``model-check-selftest`` refused a model with the arcs of vid_out_tvalid scaled by 1.1, a model without
vid_in_tvalid and a timing table with a line that is no port. The shift models time scan_in against each
chain's clock and scan_out from it; neither model times a change of scan_en (doc/integration.rst).

Results
-------

.. code-block:: text

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   technology set-up 56b97937a6142d9ca3973b21fca74f548136a3c9a2406a1b5ba857f4e92968d9
   final netlist against the RTL: equivalent, register by register
   SCAN FLUSH PASS: 8 chains, 2277 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   RC CORRELATION FAIL: 1 of 122 endpoints differ by more than 3% of the period
   STAGE MARGINS PASS
   ROUTE GROWTH PASS
   EXCEPTION REPORT PASS: mode func, 8 exceptions, 16250 of 33617 endpoints covered
   EXCEPTION REPORT PASS: mode shift, 8 exceptions, 15192 of 33926 endpoints covered
   VIEWS CHECK PASSED, SDC CHECK PASSED for the six hand-off SDCs, MODEL CHECK PASSED for the six models

The floorplan check passed (48.19% utilization in the frozen outline). The proof of the final netlist took 98 s
on 8 threads, with the same 10,230 pairs and 1,230 compare points as on the placed netlist. runs/signoff.csv
holds the recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (record 08)
     - Release 1.1
   * - netlist against the RTL
     - inconclusive after 1 h; sign-off RTL check with 658 points by random cycles
     - proved equal, register by register (placed and final netlists)
   * - synthesized cells
     - 38,285
     - 37,930
   * - placed standard cells, utilization at the floorplan
     - 41,892, 48.31%
     - 41,448, 48.19%
   * - stage margins on clk_pix
     - +1.304, +0.697, +0.347 ns
     - +1.287, +0.869, +0.567 ns
   * - setup slack, both modes, ss_100C_1v60
     - +0.418 ns
     - +0.698 ns
   * - hold slack, both modes, ff_n40C_1v95
     - +0.070 ns
     - +0.040 ns
   * - clock-pin slew, port skew
     - 86.6 ps, 0.182 ns
     - 86.7 ps, 0.205 ns
   * - static IR drop
     - 0.20% VPWR, 0.18% VGND
     - 0.20% VPWR, 0.18% VGND
   * - power, tt_025C_1v80
     - 121.2 mW
     - 121.1 mW
   * - RC correlation, total, worst slack
     - -1.85%, 2.29%
     - -2.48%, 4.17% (fails)
   * - route growth in the band, trial route overflow
     - +18.9% and +10.8%, 6 router cells
     - +25.8% and +10.3%, 17 router cells
   * - mutants, coverage
     - 93.3% (survivors 6 and 17), 100% and 99.6%
     - 96.7% of a draw that changed with the RTL (survivor 17; mutant 20, user_q without reset, proved
       equivalent by the sign-off), 100% and 99.6%
   * - technology set-up checksum
     - 56b97937a6142d9c...
     - 56b97937a6142d9c... (unchanged)

Not run
-------

The models were not timed at a chip level. The RC correlation miss was not mended. CI ran on a separate clean
clone of the release commit with an empty HOME and passed in 12 minutes; there its bench took 44 s against the
40 s that the sign-off notes.
