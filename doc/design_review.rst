Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second
set of cases was worked through the plan later. Each row gives the failing case, how serious it is, what the
design does about it and which test or run shows it. Bench runs are named by their plusargs (bench run
``test=commit`` and so on), model tests by their function in the model's test file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Linear light in 16-bit fixed point maps narrow-range codes 64 to 112 to zero, so a dark grey ramp
       re-encodes with gaps of tens of I codes.
     - serious
     - Linearization entries are block floating point (5-bit exponent, 11-bit mantissa), mantissas are
       aligned to the pixel's largest exponent, and the exponent joins the re-encode index.
     - bench run ``test=ramp`` (every code on grey and each primary against the model); model test of
       precision against a double-precision reference, and of a strictly rising linear value over codes
       64 to 940
   * - DR-2
     - With one boundary value per segment, a saturated gradient crossing a breakpoint steps its chroma
       ratio, a visible contour.
     - serious
     - The vertex word holds the boundary at the lower breakpoint and its slope over I, and the boundary is
       interpolated. The second review moved the interpolation from 1/B to B (case R-4).
     - bench run ``test=gradient``; model test of boundary continuity across every breakpoint
   * - DR-3
     - A commit that reaches the pipeline after the start-of-frame pixel has passed the matrix but not the
       spline splits a frame between two parameter sets.
     - minor
     - The commit is decided once at the input register and travels as a switch bit with the start-of-frame
       pixel. Each stage loads its bank when the bit reaches it, and the acknowledge waits until the bit
       leaves the knee.
     - bench run ``test=commit`` (commit at every offset from -10 to +45 cycles around a start of frame)
   * - DR-4
     - A reset of one side of a toggle handshake makes the other side see a request that was never made, or
       repeat the last access.
     - serious
     - Both ends of each handshake return to idle on either reset. The own domain's reset acts
       asynchronously, the other's through a synchronizer and synchronously (see R-2).
     - bench runs ``test=reset_pix`` and ``test=reset_apb`` (reset at every cycle of a table access and of a
       commit)
   * - DR-5
     - An APB reset between the matrix's and the spline's bank copy gives the later stages reset values.
     - serious
     - Shadow banks have no reset, the switch bit is cleared only by the pixel reset, and the pixel reset
       sets all active banks together.
     - bench run ``test=reset_apb`` (reset at each cycle of the commit window)
   * - DR-6
     - A reset of the frame-store stages loses words and credits that the sender has already spent.
     - serious
     - The bus and credit stages have no reset. The chip holds the bus idle for two clk_fs cycles after
       power-up.
     - bench run ``test=framestore`` (random words and credits through resets of the other domains and from a
       random start)
   * - DR-7
     - Legal knots overshoot below zero, so I_out wraps to a large value or turns the hue through a negative
       ratio.
     - serious
     - The spline output is clamped to 0..4095 before the divider and the search.
     - bench run ``test=overshoot``; model test that the overshoot knots pass both ends and are clamped
   * - DR-8
     - With pready held high, a transfer completes while the APB registers are held in reset, and is lost.
     - serious
     - pready comes from a flip-flop cleared by the synchronized reset and rises one cycle after release.
       Read data is registered in every cycle of a transfer.
     - bench runs ``test=apb``, ``test=reset_apb`` (access pending through reset, access in the first cycle
       after release)
   * - DR-9
     - The central band cannot reach 46% at the floorplan and still route, because the channels hold little
       of the logic.
     - serious
     - Channels of 87.16 um with the columns flush north. The trial placements showed that arithmetic in a
       channel overflows its mouth, so each channel holds only the logic of its own macro edges and the band
       starts at 64.6%. Repair buffers were cut by holding nets to the cells' own slew limit, and the met4
       strap pitch was doubled to give the band back met2 tracks.
     - trial placements (run records 01, 02 and 05): 48.6% after placement, no router cell over in the trial
       global route with the reserve that the tree and the repairs were measured to need; the floorplan
       report's density per region
   * - DR-10
     - The channel mouths W1 and E1 are nearly full of east-west tracks before any logic is placed.
     - serious
     - Video pins sit at the outer ends of W1 and E1 beside their registers, and only the logic of a
       channel's own macro edges sits in it. Port-0 capture registers stand in the band, because the table
       read-back multiplexer also reads every port-0 output. Repeaters added after placement stay out of the
       60 um of a channel next to its mouth.
     - global-route congestion map of the trial placement at the four mouths (run record 05; pictures
       doc/pictures/mouth_*.png): no router cell over at any mouth

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A short APB reset two cycles after a start-of-frame pixel took a commit clears both handshake ends
       while the switch bit still travels. APB then writes shadow registers that later stages are still
       copying, and the old bit's acknowledge arrives on the cleared handshake, so the next commit looks
       finished before it is taken.
     - serious
     - Each reset must be held for at least 1.0 us, which covers the 42-cycle pipeline and both domains'
       synchronizers. The pixel end is held clear through the reset, so no switch bit is issued and no
       acknowledge is sent until the bit in flight has left.
     - bench run ``test=reset_apb`` (minimum-length reset two cycles after a start of frame with a commit)
   * - R-2
     - The APB reset clears pixel-domain handshake registers asynchronously. Reset skew can leave the
       request synchronizer and the seen copy apart for an instant, which reads as a request, and the table
       port may apply an access that was never made, or write one replica and not the other.
     - serious
     - The other domain's reset reaches each end through a two-stage synchronizer and clears it
       synchronously. Toggles cross through three stages, so the clear always comes first, and an end never
       acts while the other domain's reset is asserted.
     - bench run ``test=reset_apb`` (reset at every cycle of a table access after an odd number of accesses,
       both replicas read back); crossings check of sign-off
   * - R-3
     - While the pixel domain is in reset, or while an access is busy, an APB write that starts a commit or a
       table access completes without error and is lost, or changes held data that the pixel domain may be
       sampling.
     - serious
     - Such writes end with pslverr and no effect. The APB end keeps held copies that change only when an
       access is accepted.
     - bench runs ``test=apb`` and ``test=reset_pix``
   * - R-4
     - A linearly interpolated 1/B cannot follow a boundary that closes to zero at black and at white: half
       way along the last segment before white the boundary is taken as 2 codes of chroma where it is 50, so
       legal colours turn grey.
     - serious
     - B itself is interpolated and the soft knee divides by it in a second pipelined divider. Latency rose
       from 39 to 42 cycles, within the limit of 48. The boundary error inside a hue sector is a limit of the
       specification.
     - model test of the tabulated boundary against the exact one, end segments included; bench run
       ``test=gradient``
   * - R-5
     - A 10% derate on the typical macro view does not stand for the ss 1.60 V corner: the cells of the kit
       slow by about 1.8 times there, so a read that shows slack can fail.
     - serious
     - The flow writes slow and fast views of the macro with its delay and constraint tables scaled by the
       kit's own ss-to-tt and ff-to-tt ratio on comparable cells, and times the macro with them and the 10%
       derate on top. Those figures remain estimates.
     - technology set-up (ratios in its report); timing at the slow corner in the trial placement run

Third review: boundary lookup by hue nodes
------------------------------------------

The boundary lookup was changed after RTL freeze, because the tabulated boundary fell up to 75.7% inside
BT.709 near the cusps close to white. The change (64 hue nodes, each searched over 8 segments in I, blended
across hue) was reviewed once, before its RTL, by a reader who had no part in it and got only the requirements,
the specification with the change and the statement of the change with its model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - Pixel Ct -1003, Cp 143 at I 2037: the CORDIC's hue is 0.03 degrees off, and B (820.5 codes) lies 9.0
       codes outside the exact boundary at the pixel's true hue (811.5). The generator had sampled only
       exact hues.
     - serious
     - The generator keeps the blend under the smallest exact boundary over the CORDIC's hue-error window,
       measured over every Ct, Cp. To keep that window narrow the CORDIC has 6 fraction bits and 14
       iterations (error 4.3 units of 2 pi / 65536 at chroma 256, against 38.4 before). The same pixel now
       gets B 755.1. The inside figure is 19.14% worst, 0.201% of pixels beyond 15%.
     - model tests of the CORDIC's hue error and of the boundary on integer pixels through the CORDIC
       (nothing outside over 2,274,329 pixels at or beyond the boundary); the 15% limit stays a listed miss
   * - G-2
     - gamut_vertex in the top slot of the east column would read port 1 on the north core edge, where no
       cell can stand: dout1[31] needs at least 530 um of wire, over the 27.56 fF limit of the pin.
     - serious
     - gamut_vertex moves to the bottom slot (flipped, MX) and oetf_b, which reads port 0 only, to the top,
       so every port in use faces a channel.
     - floorplan check; sign-off electrical checks, run 07
   * - G-3
     - With the tone knee (START 819, SHIFT 0) the interpolated gain takes the output chroma to 1.0069 B at
       r 1469, while the specification said the mapped colour never leaves BT.709.
     - minor
     - The generator lowers each far knot gain until g(r) (r + 1) <= 2^25 over the segment (worst now
       0.999995). The specification states the bound and the region above the last knot, where G_16 holds.
     - model test of the knee bound
   * - G-4
     - Above SDR white the specification said any chroma gets G_16; with START 819 and SHIFT 0 the gain stops
       at segment 12, so the output chroma is about C_s / 4.
     - minor
     - The text gives g(4095) for both knees of the test cases (0.249 and 0.357).
     - model test of the knee bound (g at r 4095)
   * - G-5
     - SPLIT 6 and 7 fit the 3-bit field, but their outcome was not specified.
     - minor
     - One rule holds for all eight values: n = (BASE + (f >> (11 - SPLIT))) mod 64, t = (f << SPLIT) mod
       2048.
     - model test of the hue map; bench run ``test=hue_map`` (SPLIT 0 to 7)
   * - G-6
     - A hue map that does not match the node tables (all zero after power-up, for example) makes every
       sector blend nodes 0 and 1.
     - minor
     - The specification and interface state that the hue map and the level-1 registers have no reset, are
       used as written, and must be loaded with the tables before the first frame.
     - bench run ``test=hue_map`` (maps other than the generated one, and the registers through a reset)
   * - G-7
     - The q3 field of the first half holds breakpoints below 2048, while breakpoints run to 2081; a fit
       with Q(n, 3) at 2048 or more would stop the generator.
     - minor
     - The field limits are constraints of the fit.
     - model test of the breakpoint fields
   * - G-8
     - The estimated growth of 2,000 to 2,500 cells puts the frozen outline above 46% utilization.
     - minor
     - The outline stays frozen and utilization follows the netlist (specification, Floorplan).
     - floorplan report, run 07

Layout changes of release 1.2
-----------------------------

The RC correlation of release 1.1 missed on one endpoint. Its diagnosis (run record 10) found two structures
of the layout that made the pre-route estimate err most, and each became a case; the trial of their fixes
found a third fault, in the flow. None changes the outline, the channels, their mouths, the macro places or
the keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The entry selects u_pq_eotf.odd_q2 were members of the W1 channel region, though they only delay
       odd_q1 and all their loads are multiplexers in the band. odd_q2[1] drove a 590 um net through the
       channel, where the estimate reads 7% more capacitance than the extraction at the median, and started
       the path that the estimate read 0.529 ns (4.17% of the period) below the extraction.
     - serious
     - odd_q2 stands in the band at its multiplexers; the net from odd_q1 through the channel is then one
       between two registers.
     - RC correlation (make rc-correlation) and its diagnosis (make rc-diagnosis), run 10
   * - L-2
     - A macro output's delay grows by about 11 ps a femtofarad at the slow corner, and the outputs drove
       wires of up to 500 um through the channels, or chains of up to seven small buffers that the load
       repair built against the pins' 27.56 fF limit. The estimate read such wires 15% to 17% high, which
       set the next worst endpoints of the correlation.
     - serious
     - Every macro output whose farthest load lies over 100 um away gets a buf_8 just outside the macro edge,
       kept from repair (dont_touch) and held where it was legalized, since the setup repair's cell moves
       took one 140 um off its pin.
     - RC correlation and its diagnosis; sign-off electrical checks; floorplan check (keep-outs), run 10
   * - L-3
     - The repairs after scan stitching run with scan_en held at 0, where its buffer tree carries no timing.
       On one build the setup repair after the clock tree took 36 of the tree's buffers out, two buffers were
       left with 224 scan-enable pins each, and the shift mode saw a slew of 3.2 ns; the ECO's limit report
       held scan_en at 0 too and showed no fault.
     - serious
     - The tree is kept from the repairs from the end of stitching up to routing, and the ECO lists and
       repairs slew and load with scan_en free, as the sign-off's shift mode sees them.
     - sign-off electrical checks in both modes; the ECO's limit report, run 10

Flow changes of release 1.3
---------------------------

Release 1.2 met the RC correlation on one placement draw of three. The split of its slack differences by cause
(run record 11) found two faults of the flow before routing, and the full trial run of their fixes found a third, in the
hand-off views.
None changes the outline, the channels, their mouths, the macro places, their orientations or the keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-4
     - Weak drivers turn the pre-route estimate's scatter of single wires (10th and 90th percentiles at -23%
       and +23% on short nets) into slack: at the slow corner the kit's size-1 cells take 13 ps/fF at the
       median and up to 54. On release 1.2's configuration size-1 drivers carried 29% to 36% of the slack
       differences of the 20 worst endpoints and larger drivers on long band-edge nets up to 49%, and the
       correlation missed on two of three draws.
     - serious
     - Drive rule on the global routes: on outputs within 1.5 ns above the 100th worst endpoint's slack, a
       driver under size 2 drives at most 3 fF of estimated wire and one under size 4 at most 40 fF.
     - RC correlation and its split by cause (make rc-diagnosis) over three draws, run 11
   * - L-5
     - The global route leads some nets round crowded routing cells where the detailed route takes the short
       way; nets whose guides are 1.5 times their route read 39% high, and gave the worst single stages of
       release 1.2's draws.
     - moderate
     - Length bounds of 1.25 times the estimated length and two routing cells on the nets within 0.4 ns
       above the 100th worst endpoint's slack, ahead of the route stage's global routes. The share of
       detoured guides did not fall measurably; the bounded nets over their bound halved.
     - guide against route lengths (make rc-diagnosis), RC correlation over three draws, run 11
   * - L-6
     - The layout tool times the inputs of a gate that switch on one edge as switching together, which the
       top's timer and the sign-off do not. The Liberty models written with it read 0.03 ns less hold slack at
       apb_psel and apb_penable than the block, whose hold path ends in such an a22o_1.
     - moderate
     - The views are timed by the cells' tables alone (a hook of the layout tool).
     - Liberty models against the block (make handoff), run 11

Functional ECO 1: out-of-gamut pixel count
------------------------------------------

The plan of the ECO that adds GAMUT_COUNT and the new ID (Functional ECO 1) was reviewed once, before its
patches were written, by a reader who had no part in it and got only the requirements and the plan. The plan
was then changed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - rst_apb_n alone while no transfer is in flight: value_q clears, the two ends agree and fresh_q is clear,
       so nothing is sent and GAMUT_COUNT reads 0 until the next frame ends (33 ms at 1080p30, or never if the
       source stops). A late-settling synchronizer could also decide between 0 and the count.
     - serious
     - fresh_q is set in every clk_pix cycle in which the pixel end sees the APB domain in reset, so done_q
       is sent once the APB end is out of reset.
     - bench runs ``test=reset_apb`` and ``test=reset_both``: rst_apb_n alone with the handshake idle and each
       value of the request toggle, the source stopped after the reset, GAMUT_COUNT read from the first cycle
       after the release
   * - E-2
     - Frames of 4 pixels back to back: the round trip of a transfer is 8 to 14 clk_pix cycles, so GAMUT_COUNT
       can be two frames behind the one that just ended, against the plan's one.
     - moderate
     - The round trip is stated, frames at least 14 clk_pix cycles apart are all delivered in order, and for
       shorter ones the guarantee is given by time (the latest frame whose count was ready 23 clk_pix cycles
       earlier, or a later one).
     - bench run ``test=gamut_count``: frames of 1, 4 and 9 pixels read in every clk_apb cycle, and frames
       14 cycles apart checked one by one
   * - E-3
     - The new clk_pix flip-flops, placed together, would all join the one or two leaf nets beside them, which
       then drive tens of extra clock pins; their slew and the arrival at the base registers on them rise, and
       no base cell may be resized.
     - moderate
     - The new registers of each clock get leaf buffers of their own, at most twelve registers each, fed from
       the net above a base leaf near the clock's mean arrival, so no base leaf gains a sink. (A first layout
       with four new sinks on each of 26 base leaves raised their slew to 0.5 ns and a base hold path fell
       from 0.14 to 0.004 ns.) The ECO reports each new leaf's slew and that of its feed before and after,
       and the new registers' arrivals against their clock's mean and against the registers that launch into
       them.
     - ECO report of the changed leaves; sign-off slack, clocks and electrical checks of the ECO configuration
       in both modes
   * - E-4
     - The recovery time after rst_apb_n alone was given without its start and without the crossing delay:
       176 ns worst, not 138 ns.
     - minor
     - The bound is derived from the release that the pixel end sees (2d + 4 T_pix + 5 T_apb) and stated as
       250 ns from the rise of rst_apb_n, the APB reset synchronizer included.
     - bench run ``test=reset_apb``: time from the release of rst_apb_n to the new GAMUT_COUNT
   * - E-5
     - An asynchronous pixel reset in the setup window of the edge at which held_q loads clears done_q while
       held_q samples it, so held_q can be torn; the plan allowed the APB end to copy held_q once more after a
       pixel reset.
     - minor
     - The pixel end of the count is reset synchronously, from a two-stage copy of the synchronized pixel
       reset, so held_q loads a whole value or none. The APB end never copies on the toggle that a pixel reset
       causes, because its copy waits for the synchronized pixel-reset state, which is set first.
     - bench run ``test=reset_pix``: a pixel reset in each cycle around a held_q load, GAMUT_COUNT unchanged
       after it; the crossing check of the ECO configuration
   * - E-6
     - The read of 0x020 adds gates ahead of apb_prdata and apb_pslverr, whose paths from apb_paddr (11 ns of
       input delay) are the tightest of the APB domain, not the count's increment.
     - minor
     - The ECO reports the setup slack at these inputs before and after, and keeps it positive at the slow
       corner as one of its targets.
     - ECO timing report; sign-off slack check of the ECO configuration
   * - E-7
     - The plan left out the interface and specification update, a testbench change written apart from the RTL,
       the four-state reset check on a new register without reset, and the ECO's records.
     - minor
     - Added to the plan's verification list. The ECO is no level of hierarchy, so CI runs its lock, design and
       bench checks on the patched copy; its layout checks run in make signoff.
     - the interface description, run record 12, this table

Compact derivative
------------------

The floorplan plan of the derivative for the chip's 1,880 x 1,460 um slot (Compact derivative) was reviewed
once, after its placement trials and before the layout work, by a reader who had no part in it and got only
the requirements, the plan and the base's Memories, Clocks, Floorplan, Power and Layout estimates sections.
The plan was then changed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The plan's only figure at the final geometry is the placement trial, which overflowed in 15 router
       cells, 2 at the E1 mouth and 3 at E2. Counting a quarter of met1 and met3 in reserve and one met1 track
       a row for the rails, the E1 mouth's 183 nets need 89% of the met1 left (58% in the base), E2's 130 nets
       59% (28%).
     - serious
     - The trial keeps a reserve for the growth of the later stages, so the plan now takes the route after
       the tree as the test and gives its result. Had it overflowed, E2 could take a router cell from the
       south channel under the east column (37.10 um there).
     - route stage of the derivative's build: no router cell over capacity, no marker after detailed
       routing (run 14)
   * - C-2
     - The plan said that no met5 offset crosses the upper, lower and south channels and took 52.0 um, which
       leaves the re-encode lane L's rails up to 700 um long. Offsets of 10.54 to 23.70 um from the core's
       origin cross all three rows, the base's 22.5 um among them.
     - serious
     - The 4 um strap clearance inside each channel's edge was what closed the window. The derivative keeps
       its straps 1 um inside the edge, where the vias still land on the channel's met4 straps, and the grid
       takes an offset that crosses all five channels. The chip's phase of the met5 pattern at the slot is a
       matter for integration, as in the base.
     - power grid report of the derivative (5 of 5 channels crossed); sign-off grid and IR drop checks
   * - C-3
     - No channel is 93.2 um tall, so each holds one met5 strap and one of the two supplies; the other reaches
       every channel, not only the south one, along rails of up to about 690 um from the band.
     - moderate
     - The power section says so. A met4 pair in the 10 um gap beside each column would feed the rails from
       the outer end if the drop there were high.
     - sign-off IR drop check of the derivative (every rail against 3%)
   * - C-4
     - 46% starting utilization and 1.3:1 are missed (51.21%, 1.288:1) with no recorded target for the
       derivative, and 51.21% is not the least that the slot allows (50.54% with the core at the die's
       edges).
     - serious
     - The plan states that the slot sets the derivative's outline, which its own limits hold (die at most
       2,744,800 um2), and that its settings plan 1.29:1 and 51%, against which the floorplan check runs. It
       says why the core stands a few sites in.
     - floorplan check of the derivative in CI, which also holds the die to the slot's width and height
   * - C-5
     - No stage margin or slack figure backed the narrower floorplan, and the length bounds of the route
       stage meet any overflow at the mouths.
     - moderate
     - The plan gives the first build's stage figures (+1.488, +0.809, +1.247 ns on clk_pix).
     - stage-margin check of the derivative's release layout (run 14)
   * - C-6
     - No action was stated for a correlation miss on a set-up that may not change.
     - minor
     - The plan states it: the RC diagnosis shares the difference out by cause; a cause in the layout is
       mended in the flow's settings, one in the fit is recorded for the next block.
     - RC correlation and diagnosis on the release layout and three placement draws (run 14)
   * - C-7
     - Figures did not reproduce: the base's die area, the band's areas against width times core height, the
       band's 41 um, 67.6% against the specification's 67.4%, the row edge 1463.36 um outside the slot, and
       the tree branches 38 um shorter.
     - minor
     - Corrected: 3,027,395 um2; the band's area is defined with the south channel east of the corridor less
       the fences, 34.5 um shorter; 67.6% is release 1.3's floorplan report; the row edges are those under
       the slot's edge; the tree claim gave way to the tree report.
     - this plan
   * - C-8
     - The plan cited documents by file name.
     - minor
     - Cited by title.
     - this plan
