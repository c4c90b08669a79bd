Functional ECO 1: out-of-gamut pixel count
==========================================

Release 1.4 adds one read-only register to the signed-off block of release 1.3. GAMUT_COUNT (0x020) gives
the number of valid pixels of the last complete frame whose chroma lay outside the gamut boundary before the
soft knee, so that broadcast monitoring can raise a gamut alarm from one read a frame. ID reads 0x544D_4F02,
so that software can tell the two releases apart. Nothing else changes: ports, pins, the latency of 42
cycles, the throughput, the rest of the register map and every output bit of the data path stay as they are.

The change is made as an ECO on the routed database of release 1.3, so that the closed layout is not opened
again. The base RTL and scripts stay unchanged and make still rebuilds the base database from them. The RTL,
model and testbench changes are patches in ``eco/``, which make applies to a copy under ``build/``.

What is counted
---------------

The soft knee reads r, the chroma over the boundary with 10 fraction bits, from the knee divider's output
register at cycle 37 (specification, Data path). A pixel is outside the boundary when r is above 1024, that
is r[11] is set, or r[10] is set with any of r[9:0]. The divider saturates r at 4095, which counts as
outside. The count takes r, tvalid and tuser of cycle 37 (the sideband delay line's bits 35) into two
registers of its own at cycle 38, so that the divider's output gets only one gate more of load:

============== ==========================================================
Register       Value at cycle 38
============== ==========================================================
outside_q      tvalid and r above 1024
frame_start_q  tvalid and tuser
============== ==========================================================

A frame runs from one start-of-frame pixel (tvalid and tuser high) to the next. The start-of-frame pixel
belongs to the frame that it starts. Pixels with tvalid low are not counted, whatever their data.

The count
---------

All of this is in the pixel domain, in the new unit tmo_gamut_count beside the soft knee. Its pixel-end
registers are reset synchronously, from a two-stage copy of the synchronized pixel reset on clk_pix
(u_reset_sync). An asynchronous reset landing on the edge at which held_q loads could clear done_q while
held_q samples it and leave a torn held_q, so the pixel end is reset on clock edges only, and held_q then
always loads a whole done_q or keeps its value.

- count_q (21 bits) counts the outside pixels of the frame in progress. A start-of-frame pixel loads it
  with 1 or 0, by its own outside bit; any other outside pixel adds one. It stops at 2,097,151 (all ones)
  rather than wrapping. A 1080-line frame of 1920 pixels has 2,073,600 pixels, so it never stops there.
- open_q is set by the first start-of-frame pixel after a pixel-domain reset. Until then no frame has
  started, so the pixels seen are counted but never delivered.
- done_q (21 bits) takes count_q at every start-of-frame pixel while open_q is set, that is the count of
  the frame that this pixel ends, and sets fresh_q.
- held_q (21 bits) takes done_q, and request_q toggles, in a cycle in which fresh_q is set, the transfer
  is idle (request_q equals the synchronized acknowledge) and the APB domain is not in reset. fresh_q then
  clears, unless a start-of-frame pixel sets it again in the same cycle. fresh_q is also set in every cycle
  in which the pixel end sees the APB domain in reset, so that the APB end gets the latest count again once
  it is out of reset (the pixel reset takes priority).

done_q and held_q are two registers because a new frame can end while the last one is still crossing:
done_q then takes the new count, and held_q stays still until the APB end has copied it.

Crossing to clk_apb
-------------------

The transfer is a toggle handshake like the commit and table handshakes (specification, Clocks, resets and
modes):

1. request_q crosses to clk_apb through a three-stage synchronizer (u_request_sync).
2. When the synchronized request differs from acknowledge_q, the APB end copies held_q into value_q, which
   is GAMUT_COUNT, and acknowledge_q takes the synchronized request.
3. acknowledge_q crosses back to clk_pix through a three-stage synchronizer (u_acknowledge_sync), and the
   transfer is idle again once it equals request_q.

held_q changes only while the transfer is idle, so from the request toggle until the acknowledge returns it
is still, and the APB end copies a whole value, never a torn one. held_q is listed as a qualified crossing
into value_q, the request and acknowledge as three-stage synchronizers. The paths between the two clocks are
bounded to one clk_pix period by the constraints of every crossing, which already cover them by clock.

Timing of an update. Let d be the delay of a crossing path, at most one clk_pix period by the constraints.
The start-of-frame pixel that ends frame N enters the input register on edge 1. It reaches cycle 38 on edge
38, done_q takes the count on edge 39 and held_q, with the request toggle, on edge 40 when the previous
transfer is idle. The request then crosses in d plus at most four clk_apb edges (three stages and one edge
of phase), and value_q loads on the next clk_apb edge. So GAMUT_COUNT gives frame N no later than
39 T_pix + d + 5 T_apb after the start-of-frame pixel is accepted (607.9 ns), within the figure of 40 clk_pix
plus five clk_apb cycles (608.0 ns) that the interface states.

A transfer's round trip, from one held_q load to the next one that can follow, takes 3 T_apb + 3 T_pix at
best (98 ns, 8 clk_pix cycles) and 2d + 5 T_apb + 5 T_pix at worst, with one late-settling first stage on
each side (189 ns, 14 clk_pix cycles); in a simulation without delays it is 8 to 10 cycles. Every frame is
delivered, in order, when each start-of-frame pixel comes at least 14 clk_pix cycles after the one before.
Shorter frames skip counts, never tear them: from 250 ns after rst_apb_n last rose GAMUT_COUNT holds the
count of the latest frame whose done_q load came at least 14 T_pix + d + 5 T_apb earlier (about 291 ns, 23
clk_pix cycles), or of a later one, apart from a frame that a pixel reset loses.

A read of GAMUT_COUNT whose setup phase ends on the clk_apb edge that loads value_q returns the earlier
count, because apb_prdata is registered from the value before that edge.

Register
--------

================ ====== ======= =========================================================================
Address          Name   Access  Fields
================ ====== ======= =========================================================================
0x000            ID     RO      0x544D_4F02 (release 1.4), 0x544D_4F01 (releases up to 1.3)
0x020            GAMUT  RO      [20:0] outside pixels of the last complete frame, saturating; [31:21] zero
                 _COUNT
================ ====== ======= =========================================================================

0x020 is unmapped up to release 1.3 (apb_pslverr high). From 1.4 it is mapped. A write to it is ignored with
apb_pslverr low, as for every read-only register.

Resets
------

Each reset alone, and both, as the interface description (Resets) requires for every other state:

==================== ===================================================================================
Reset                Effect on the count
==================== ===================================================================================
rst_pix_n alone      count_q, open_q, done_q, fresh_q, request_q and the two input registers clear. held_q
                     has no reset and keeps its value. GAMUT_COUNT keeps its value from three clk_apb cycles
                     after rst_pix_n falls; the frame in progress is lost, and so may be a frame completed
                     less than 62 clk_pix cycles before the reset. After the reset the first start-of-frame
                     pixel opens a frame, and the next one delivers it.
rst_apb_n alone      value_q clears, so GAMUT_COUNT reads 0, and acknowledge_q and u_request_sync clear.
                     While the pixel end sees the APB domain in reset it clears request_q and its
                     acknowledge synchronizer and sets fresh_q, and the count goes on. Once the APB domain
                     is out of reset, done_q is sent: the frame that done_q holds, or 0 if none has ended
                     since the last pixel reset. It arrives within 2d + 4 T_pix + 5 T_apb (176 ns) after
                     the pixel end sees the APB reset released, and within 250 ns after rst_apb_n rises,
                     the APB reset synchronizer included.
both                 as for rst_pix_n in the pixel domain and rst_apb_n in the APB domain: GAMUT_COUNT
                     reads 0 until the second start-of-frame pixel after the pixel reset. It may do so too
                     where rst_pix_n falls within 250 ns after rst_apb_n rises.
==================== ===================================================================================

The APB end's request synchronizer and acknowledge_q also clear while the pixel domain is in reset, and the
pixel end's acknowledge synchronizer while the APB domain is in reset, as in the other two handshakes, so the
two ends agree when both are out of reset. A pixel reset clears request_q, which the APB end could take for
a request. It never copies on it: the copy waits for the synchronized pixel-domain reset state to be low,
and that state has two stages against the request's three and is set by the same reset, while request_q
clears two or three clk_pix cycles later, through u_reset_sync. The reset length of 1.0 us covers the
handshake, whose two ends are clear about 140 ns after either reset is asserted.

Clocking, scan and layout
-------------------------

Every new register is a plain flip-flop on clk_pix or clk_apb with its enable as a multiplexer, so no clock
gate is added. In the layout the new flip-flops of each clock are gathered by place into groups of at most
twelve, and each group gets a leaf buffer of its own beside it, sized as the nearest base leaf buffer whose
registers see the clock within a window of the clock's mean and with hold slack to spare, and fed from that
buffer's input net. The base leaves keep their sinks, so the arrival at the base registers moves only by the
new buffer's load on the net above them. A first layout that hung up to four new sinks on each of 26 base
leaves raised their slew from about 0.1 to 0.5 ns and took a base hold path from 0.14 to 0.004 ns. The ECO
reports each new leaf buffer's sinks and slew and the slew of the net that feeds it before and after, and for
each new flip-flop its clock arrival against the mean of its clock's registers and against the registers that
launch into it, and its hold slack. The sign-off times every register with the rest, in both modes.

The flip-flops are swapped to the kit's scan flip-flops, except the first stage of each synchronizer (three
of them, the reset copy's included), and
stitched into one chain of their own clock each: the pixel ones into the clk_pix chain that passes nearest,
the APB ones into chain 6. No chain ends on a synchronizer's first stage. The scan flush runs every chain at
its new length.

The new cells go into free sites near the pins that they connect to. The band's free sites lie mostly in
gaps of a few sites, too short for a flip-flop, so the count's registers go to the rows of channel E2 just
inside its mouth, east of the APB registers, where gaps of 12 um and more lie, and its gates go with the
registers they join most. The read data gates stand beside the apb_prdata registers, and the patch reads the
APB ports through buffers of its own, so that it puts no load on the base's port buffers, which start the
tightest APB paths. Fill cells give way and are counted, decap and tap cells stay, and no other cell of the
base moves or is removed. The base gates whose outputs the read data gates take may be resized, in place,
where the added gate would leave their paths short. Fill is then placed again and the GDS is merged.

Only the nets whose pins changed are routed again, incrementally among the others: the global route may move
other nets and the detailed route may rip up neighbours to clear its violations, and in the release run of
release 1.4 3,978 nets had other wires after the ECO, against the 700 of the estimate below. A route among
held wires was tried against that: while the changed nets are routed, every other routed net is made
special, its wire set aside and its shapes copied into special wires, which the global and the detailed
route take as fixed, and the wires are put back afterwards. The base was routed before the new cells stood
where they do, so its wires cover some of their pins; the held nets that block them, and those around pins
that the router still finds walled in or near the markers that it leaves, are routed again with the changed
nets. Where that route converged, its first route alone took 841 to 895 nets, and in other trials it did
not converge at all, so it stays in the ECO stage switched off (eco_route_held). The record of release 1.4.1
gives the trials.

Estimate
--------

================================ ========= ============================================================
Item                             Estimate  From
================================ ========= ============================================================
New flip-flops                   98        73 pixel (2 reset copy, 2 input, 21 count, 1 open, 21 done,
                                           1 fresh, 21 held, 1 request, 3 acknowledge synchronizer), 25 APB
                                           (3 request synchronizer, 1 acknowledge, 21 value)
New logic cells                  about 260 comparator, 21-bit saturating incrementer, enables of count,
                                           done, held and value, decode of 0x000 and 0x020, the read term
                                           and the ID bits
Cells added                      up to 600 the above, 14 port buffers, 28 clock buffers, and buffers for
                                           load, slew, hold and antennas
Cells removed, moved, resized    0         fill cells aside
Nets rerouted                    up to 700 new nets, the base nets that gain a load (r, sideband, clock feeds,
                                           resets, scan enable, chain links, ports) and the read data and
                                           error inputs
================================ ========= ============================================================

The first figures of the plan (up to 450 cells and 600 nets) were set before the layout; the ports' own
buffers and the clock branches, which the layout trials asked for, raise them.

The new paths are short, but the read of 0x020 joins the tightest existing ones. Read data are registered
at the end of the setup phase from apb_paddr, which has 11 ns of input delay in the 20 ns clk_apb period, so
the decode and the read gates have about 8.4 ns after uncertainty and the derates. The patch adds two gates
ahead of each of apb_prdata[20:0] (the read term and, for bits 0 and 1, the ID change) and one ahead of
apb_pslverr. The ECO reports the slack at these inputs before and after, and their setup slack at the slow
corner is one of its targets. The count's 21-bit increment has a whole clk_pix period.

Verification
------------

- The interface description and the specification describe the register, the new ID, each reset's row and
  the read that meets a load, and say which release has them.
- The reference model gains the count per frame, and the testbench checks GAMUT_COUNT against it on every
  frame of its runs, also in the sustained workload. The testbench change is written from the interface
  description alone, apart from the RTL change.
- Each reset alone and both are tested in mid-traffic, in each cycle of a transfer, at the minimum length,
  from a random start state, and with an access to 0x020 in the first cycle after each reset ends. Frames of
  1, 4 and 9 pixels are read in every clk_apb cycle against the time rule above, and frames 14 clk_pix
  cycles apart must all arrive in order. A run's last frame is delivered only by a closing start-of-frame
  pixel.
- Saturation takes 2,097,152 outside pixels in one frame (26.6 ms of simulated time), far beyond the
  testbench's time. The model's tests cover it, and a mutant of the saturation that survives is listed.
- Mutants and coverage run on the patched RTL, and the four-state reset check on the ECO's netlist.
- The ECO's final netlist is proved equal to the patched RTL register by register. The patch netlist is
  synthesized from the new unit's RTL and a small patch module for the read data, with the block's synthesis
  settings, so its registers carry the names of the patched RTL.
- The sign-off's equivalence check compares the ECO's final netlist with the ECO's synthesized reference:
  the base's synthesized netlist, which the layout carries, with the patch netlist wired in by the same
  connections, without layout. A fresh synthesis of the whole patched RTL built the chroma multipliers
  differently from the base's, and 42 of their registers stayed undecided against it.
- The ECO has its own sign-off configuration, with the same limits, a [frozen] table from the base layout,
  its own goals for the cells and nets that it changes, the new crossing, and the patched testbench. The
  project's scan flush, four-state reset check, floorplan check and exception report run on the ECO layout.
