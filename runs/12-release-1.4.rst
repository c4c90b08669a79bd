Run 12: release 1.4, functional ECO 1 on release 1.3
=====================================================

Release 1.4 adds GAMUT_COUNT (0x020) and the new ID (0x544D_4F02) to the signed-off layout of release 1.3 as
an ECO. The base's RTL and scripts were left as they are, the changes to the RTL, model, cases and testbench
are patches in eco/eco1/, and flow/eco1.tcl adds the new logic to the base's final database. The plan
(Functional ECO 1) was reviewed before the patches were written; the review's seven findings and the fixes
are in the design review (E-1 to E-7).

The base rebuilt
----------------

Commit 4276c5e changed flow/setup.tcl after release 1.3 without a rebuild. The base was rebuilt from the
unchanged scripts with ``make gds`` at 8 threads in the development build and again in the release run below,
and its final DEF and GDS equal release 1.3's byte for byte (sha256 9be51e38... and d71a975e...).
The change of 4276c5e only dropped two names that nothing read.

Review of the plan
------------------

One reader with only the requirements and the plan worked cases through it. The serious finding (E-1) was
that an APB reset alone, with no transfer in flight, left GAMUT_COUNT at 0 until the next frame ended; the
pixel end now marks its count as new in every cycle in which it sees the APB domain in reset. The others
gave the transfer's round trip (8 to 14 clk_pix cycles) and the rule for short frames (E-2), the recovery
bound after an APB reset (E-4), a synchronous reset for the count's pixel end so that held_q is never torn
(E-5), the APB read paths as the tightest new paths (E-6), and the missing documents and checks (E-7). The
clock-leaf finding (E-3) was first met with a cap of four new sinks a leaf, which the layout then showed to be
wrong (below).

Testbench and model
-------------------

The testbench change was written from the interface description alone, apart from the RTL change, and so was
the model change. The patched bench has eleven runs (a new one, ``test=gamut_count``, holds the
short frames), which took 37 to 38 s together in the sign-off's simulator before the release. It checks
GAMUT_COUNT against the model's count on every frame of its runs, with these exceptions, which its comments
name: frames in the ``tables`` run open while level-1 and hue-map words are rewritten during video, frames that
lose pixels to a pixel reset or end less than 62 cycles before one, and frames whose outputs match no single
parameter set. Short frames are held to the skip rule, not read one by one. The pixel reset swept over 62
steps around a count update left GAMUT_COUNT whole every time (43 kept the old count, 19 took the new one);
after an APB reset the count came back within 179.9 ns at most, against 250 ns. Not tested: the saturation
at 2,097,151 (26.6 ms of video; the model's test covers it), the worst round trip of 14 clk_pix cycles (the
simulation has no delays), and a read on the very edge that loads a new count, which looks the same from
outside as a load one cycle later.

Before the release, the mutants on the patched RTL (sign-off mutants check, at 4 jobs): 29 of 30 in the
general draw and 20 of 20 in control logic caught. The one survivor in the new logic drops the asynchronous
reset of the tail of the APB end's request synchronizer; its synchronous clear and shifting remain, so with
clocks running the tail clears within two clk_apb cycles of any reset, and only a reset shorter than that, or
one held with clk_apb stopped, outside the specified 1.0 us with running clocks, could show it. It stands,
listed. The patched model's tests pass but the gamut boundary's, which fails in the base too.

The layout ECO, and what failed on the way
------------------------------------------

Each trial ran the ECO stage on release 1.3's database (about 2 to 8 minutes at 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - cells placed by the mean of what they join
     - the APB end sat among the read data registers; the incremental global route found 244% of what the
       detailed route can fill near (938, 386) um, and the detailed route did not converge (16,000 violations)
   * - all registers at fixed places in the band
     - free sites of the routed band lie in gaps of a few sites, so the legalizer moved registers up to 310 um;
       the count's increment missed setup by 2.4 ns
   * - registers at the mouth of channel E1
     - 1,700 of 2,100 router violations at that mouth, no convergence
   * - registers in channel E2, gates with them
     - routed clean; setup -1.6 ns on the read data, because the read gates stood 75 um from the base's
       a31oi_1 that drove them (2.1 ns on its wire)
   * - read gates held beside their registers
     - -0.026 ns on apb_prdata[1]: the patch's decode loaded the base's port buffers, which start the APB read
       paths (input4137 went from 0.68 to 1.08 ns); the patch now reads the ports through buffers of its own
   * - up to four new sinks on each of 26 base leaves
     - leaf slew rose from about 0.1 to 0.5 ns and a gamut-search hold path fell from 0.14 to 0.004 ns
   * - one leaf buffer per twelve registers
     - leaf slew 0.38 ns, over the 150 ps for clock pins
   * - a branch buffer two levels up, leaves of four
     - leaf slew at most 0.129 ns, setup and hold met; adopted
   * - repairs allowed to resize the base gates ahead of the read gates
     - ten resized and four moved, to reach the margin on paths that met without them; withdrawn
   * - the base's timing and antenna ECO (flow/eco.tcl) on the result
     - it legalizes every cell: 39 base cells moved and one resized; the ECO stage now mends its own limits
       and the sign-off's antenna faults
   * - accepting the global route's overflow
     - the same 3,978 nets rerouted; withdrawn

The adopted ECO stage, from ``build/eco1/eco/eco.rpt``::

   patch: 285 cells, 98 of them registers, 285 nets
   chain 6 (clk_apb): 24 registers stitched in ahead of u_apb_regs.g_gain[11].value_q[5]$_DFF_P_
   chain 5 (clk_pix): 71 registers stitched in ahead of u_gamut_search.capture_node_q[5]$_DFF_P_
   after repair: 357 cells added, 72 of them by the repair
   clk_pix     setup  ss_100C_1v60      -1.003      -2.416      (first route)
   pins over their slew, capacitance or fanout limit: 86
   clk_pix     setup  ss_100C_1v60       1.050       0.000      (after two repair rounds)
   clk_pix     hold   ff_n40C_1v95       0.091       0.000
   clk_apb     setup  ss_100C_1v60       0.373       0.000
   clk_apb     hold   ff_n40C_1v95       0.064       0.000
   pins over their slew, capacitance or fanout limit: 0
   sign-off antenna check, round 1: 2 pins on nets that break a rule
   sign-off antenna check, round 2: 0 pins on nets that break a rule
   new clock buffers: 2 branch and 26 leaf buffers, at most 4 registers a leaf, worst leaf slew 0.129 ns
   base cells resized or moved: 0

The read data inputs lost 0.38 to 0.59 ns of their base slack (apb_prdata[14] from 0.967 to 0.373 ns). The
new clk_pix registers see the clock up to 0.356 ns after the mean of their clock, within the arrivals of
the registers that launch into them (2.488 to 3.839 ns), and the clk_apb ones up to 0.179 ns after.

Figures of the ECO
------------------

The sign-off's frozen check, on the ECO's final layout against release 1.3's::

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
   figures: cells_added=419 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3978

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Plan's bound
     - ECO
     - Goal
   * - cells added
     - 600
     - 419
     - met
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
     - met
   * - nets rerouted
     - 700
     - 3,978
     - missed, in signoff/pending
   * - scan chains
     - one chain of each clock
     - chain 5 (clk_pix) 1,269 to 1,340, chain 6 (clk_apb) 2,077 to 2,101
     - scan flush passes at 2,301 shift cycles
   * - fill cells
     - give way
     - 61,450 removed, 60,879 placed again
     - not counted by the check

nets_rerouted is missed: the ECO routes again only the nets whose pins changed (about 420), but the
incremental global route reroutes nets around the congestion that they meet at the mouth of channel E2, and
the detailed route rips up and reroutes neighbours to clear its violations. Holding the other wires needs a
route of the changed nets with every other net made special, spliced back into the DEF, which the flow does
not have. One attempt was made (accepting the overflow), not three.

Checks that do not apply to the ECO: the RC correlation, its diagnosis, the stage margins and the route growth
judge the flow's stages from placement to routing, which the ECO does not run again; release 1.3's figures
stand for the base.

The release run
---------------

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once on a clean clone of commit 70200ff, with
build/ linked to an empty folder, from 03:24 to 05:35 (2 h 11 min, make ended with exit status 2 because the ECO's sign-off failed). It rebuilt the base, whose final DEF and GDS equal
release 1.3's (9be51e38..., d71a975e...), and the ECO on it (final DEF 9f902ab9..., the same as in the
development build). The clone lay outside the project's folder, so the lock check had no locked copy to
compare with and reported N/A in both configurations; ``signoff run --only lock`` from the repository passed
for both.

Base (release 1.3's layout)::

   SIGNOFF PASS ictcp_tmo: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ECO::

   PASS  frozen       7 of 7 items passed, 264 s
   PASS  crossings    11 of 11 items passed, 310 s
   PASS  slack        45 of 45 items passed, 450 s
   PASS  bench        16 of 16 items passed, 464 s
   PASS  clocks       22 of 22 items passed, 661 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  gatesim      22 of 22 items passed, 1336 s
   PASS  rtl          7 of 7 items passed, 1364 s
           note: not a full proof: 853 of 30912 compare points rest on 20000 random cycles (u_apb_regs.apb_prdata[0], ...)
   PASS  mutants      2 of 2 items passed, 1435 s
           note: survivor 14 (all): ../rel14/eco1/src/rtl/tmo_sync.sv:30: u_gamut_count.u_request_sync.sync_tail_q is never reset
   ERROR equiv        5 of 6 items passed, 2227 s
           error registers: 42 of 10111 registers' next states are undecided: u_chroma_scale.chroma_o[0], ...
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 3978 (at most 700) [open: ...]
   SIGNOFF FAIL ictcp_tmo-eco1 (not signed off): 27 passed; failed: equiv; open: goals; not applicable: lock, rebuilt, levels, faults, record

The sign-off's equivalence check compares the ECO's final netlist with files.synth, which is a fresh synthesis
of the whole patched RTL. Its multipliers in u_chroma_scale came out built differently from the base's, and
the proof of their 42 output registers stayed undecided, so the check failed. The ECO's final netlist is the
base's netlist with the patch, and the project's proof of it against the patched RTL (make equiv-eco1, below)
passed; files.synth should be the base's synthesized netlist with the patch wired in, which the flow does not
write yet. The miss now stands in signoff/pending beside nets_rerouted; with both rows the ECO's configuration
gives SIGNOFF OPEN, not PASS. The ECO is therefore not signed off.

The project's own checks on the ECO's layout, after its sign-off, all passed::

   equivalence exit 0 (make equiv-eco1: EQUIVALENT, register by register, against the patched RTL)
   SCAN FLUSH PASS: 8 chains, 2301 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   EXCEPTION REPORT PASS: mode func, 8 exceptions, 16398 of 33947 endpoints covered
   EXCEPTION REPORT PASS: mode shift, 8 exceptions, 15340 of 34256 endpoints covered
   floorplan check: 0 failures

and the hand-off views of the ECO'd block were written and held to it (MODEL CHECK PASSED at every corner and
mode, VIEWS CHECK PASSED). The base's own checks passed as in run 11 (RC correlation, stage margins, route
growth, scan flush at 2,277 shift cycles, four-state reset check, exception report, equivalence).

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.3
     - Release 1.4
   * - setup slack, ss_100C_1v60
     - +1.114 ns
     - +0.509 ns
   * - hold slack, ff_n40C_1v95
     - +0.050 ns
     - +0.050 ns
   * - clock-pin slew
     - 80.8 ps
     - 82.4 ps
   * - clock skew (sign-off figure)
     - 0.416 ns
     - 0.690 ns
   * - port skew
     - 0.250 ns
     - 0.337 ns (limit 0.5)
   * - power, tt_025C_1v80, workload
     - 122.3 mW
     - 124.0 mW
   * - static IR drop, VPWR
     - 0.20%
     - 0.20%
   * - standard cells placed, cell area
     - 44,324, 578,856 um2
     - 44,759, 584,249 um2
   * - registers
     - 10,013
     - 10,111
   * - wire length
     - 2,840,775 um
     - 2,908,846 um
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - router and DRC markers
     - 0, 0
     - 0, 0

The setup slack falls to 0.509 ns on the APB read data paths (apb_paddr[11] to apb_prdata[13] and [14], base
slack about 0.97 ns), which the read of 0x020 lengthens by one gate; the clk_pix paths keep more. The clock skew
rises with the new clk_pix registers, which see the clock up to 0.36 ns after their clock's mean.
