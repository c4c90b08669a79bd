Integration notes
=================

ictcp_tmo is delivered as one hardened block with its GDS, LEF, Liberty views for each corner, the final
netlist, SPEF and the SDC of each mode. This page lists what the chip must provide and what it can rely on.

Placement in the chip
---------------------

The block is a rectangle 1.3 times as wide as it is tall. Video enters on the west edge and leaves on the east
edge. The frame-store write bus enters on the north edge and leaves on the south edge near the centre line,
with its credit return the other way. APB, scan, clk_apb and rst_apb_n are on the south edge, clk_pix and
rst_pix_n on the west edge, clk_fs on the north edge.

The die is 1983.98 x 1525.92 um. Coordinates below are in um from its lower-left corner; the LEF abstract gives
every pin's shape.

.. list-table::
   :header-rows: 1
   :widths: 14 36 18 32

   * - Edge
     - Pins
     - Stretch
     - Layers
   * - west
     - vid_in_tdata[29:0], vid_in_tvalid, vid_in_tuser, vid_in_tlast, clk_pix, rst_pix_n (35)
     - y 1003.02 to 1074.18
     - met3
   * - east
     - vid_out_tdata[35:0], vid_out_tvalid, vid_out_tuser, vid_out_tlast (39)
     - y 1003.02 to 1074.18
     - met3
   * - north
     - fs_wr_in[143:0], fs_credit_out[7:0], clk_fs (153)
     - x 931.99 to 1051.99
     - met2 and met4
   * - south
     - fs_wr_out[143:0], fs_credit_in[7:0] (152)
     - x 931.99 to 1051.99
     - met2 and met4
   * - south
     - apb_*, clk_apb, rst_apb_n (83)
     - x 768.86 to 921.99
     - met2 and met4
   * - south
     - scan_in[7:0], scan_out[7:0], scan_en, scan_mode (18)
     - x 1061.99 to 1215.12
     - met2 and met4

The frame-store pins on the north and south edges take the same stretch of the block's centre line, so the
chip's bus passes straight through.

Power
-----

The block has one supply pair, VPWR and VGND at 1.8 V, which also feeds the SRAMs (their vccd1 and vssd1).
Signals use met1 to met4 only. met5 carries east-west supply straps of 3.2 um on the chip's 180 um pitch, and
these straps are the block's VPWR and VGND pins:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Net
     - Strap centres (y)
     - Extent (x)
   * - VGND
     - 49.7 + 180 k, k = 0 to 8 (49.7 to 1489.7)
     - 61.64 to 1922.34
   * - VPWR
     - 139.7 + 180 k, k = 0 to 7 (139.7 to 1399.7)
     - 61.64 to 1922.34
   * - VGND
     - 535.5 and 1018.3, over the channels between the macros
     - 61.64 to 769.64 and 1203.24 to 1922.34
   * - VPWR
     - 39.1, over the south channel
     - 61.64 to 824.04 and 1148.84 to 1922.34

The chip's met5 grid must line up with the full-width straps, at the same 180 um pitch and offset. The
block's static IR-drop limit of 3% per rail is its own share, so the chip's grid adds its drop on top.

Keep-outs and routing over the block
------------------------------------

The LEF abstract blocks li1 and met1 to met4 over the whole block, and leaves met5 free apart from the strap
pins. The chip routes nothing over the block: met5 is the top layer of the kit, and its tracks there are the
supply straps. A chip-level fill or a met5 grid must keep the block's met5 spacing rules to the straps.

Clocks and resets
-----------------

clk_pix (74.25 to 78.75 MHz), clk_fs (100 MHz) and clk_apb (50 MHz) are mutually asynchronous and need no phase relation.
The port budgets of the SDC (video in 5.7 ns, video out 5.1 ns, frame-store bus 5.0 ns each way, APB 11 ns) are
counted from the mean clock arrival at the block's port registers, so the chip's clock tree should deliver
each clock to the block's pin with the latency that its own registers at the other end see. The sign-off
gives that mean for each delivered layout at each corner, and the port skew: the largest distance of a port
register's clock arrival from the mean. The figures below are from the release run of 1.5.1 (run record 15),
on the layouts of release 1.3 (the base), of release 1.4.1 (functional ECO 1, whose final DEF is release
1.4's) and of release 1.5.1 (the compact derivative), in ns as mean (port skew):

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - base
     - clk_pix
     - 3.646 (0.250)
     - 2.012 (0.159)
     - 1.312 (0.103)
   * - base
     - clk_fs
     - 2.136 (0.031)
     - 1.195 (0.020)
     - 0.792 (0.013)
   * - base
     - clk_apb
     - 2.388 (0.127)
     - 1.308 (0.068)
     - 0.851 (0.051)
   * - functional ECO 1
     - clk_pix
     - 3.658 (0.243)
     - 2.018 (0.155)
     - 1.315 (0.100)
   * - functional ECO 1
     - clk_fs
     - 2.146 (0.036)
     - 1.200 (0.023)
     - 0.795 (0.015)
   * - functional ECO 1
     - clk_apb
     - 2.406 (0.337)
     - 1.318 (0.162)
     - 0.857 (0.091)
   * - compact derivative
     - clk_pix
     - 3.501 (0.471)
     - 1.937 (0.268)
     - 1.262 (0.162)
   * - compact derivative
     - clk_fs
     - 2.020 (0.031)
     - 1.137 (0.019)
     - 0.756 (0.012)
   * - compact derivative
     - clk_apb
     - 2.402 (0.119)
     - 1.314 (0.074)
     - 0.854 (0.057)

The clk_pix port registers farthest from the mean are the video input registers at the west end of channel
W1 in every layout (3.896 ns at ss in the base, 3.972 ns in the derivative); on clk_apb in the ECO it is a
coefficient register, u_apb_regs.g_coef[8].value_q, at 2.743 ns. The hand-off SDC of each corner gives the early arrival as the ports' minimum delay, and the late arrival plus the budget as
their maximum delay.

rst_pix_n and rst_apb_n may be asserted asynchronously, alone or together, and must be held low for at least
1.0 us with clk_pix and clk_apb running. The frame-store stages have no reset: after power-up the chip must hold
fs_wr_in and fs_credit_in at zero for at least two clk_fs cycles with clk_fs running.

In functional mode scan_en and scan_mode must be 0. In scan shift both are 1 and all three clocks run at
25 MHz. The eight scan chains are listed in the interface description (Scan).

Hand-off views
--------------

`make handoff` writes the views into build/handoff from the final database, and `make signoff` builds them
before it runs the sign-off. The make target then compares the LEF, the netlists and the Liberty models with one
another (ports, directions, bus widths, pin edges and layers, supplies and obstructions), and holds each Liberty
model to the block's own port timing (Liberty models, below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ictcp_tmo.gds
     - merged layout, the file that the sign-off checks
   * - ictcp_tmo.lef
     - abstract with the signal pins on their edges (met2 to met4), VPWR and VGND as the met5 straps, and li1
       and met1 to met4 blocked over the whole block
   * - ictcp_tmo.v
     - netlist without supply pins, and without the fill and tap cells, which have no timing view
   * - ictcp_tmo.pg.v
     - netlist with the supply connections of every cell
   * - ictcp_tmo.CORNER.lib
     - timing model of the routed block with extracted parasitics, in the func mode
   * - ictcp_tmo.shift.CORNER.lib
     - timing model of the same block in the shift mode, for the chip's timing of scan shift
   * - ictcp_tmo.CORNER.spef
     - parasitics, extracted with the kit's max, nom and min rules at ss, tt and ff
   * - ictcp_tmo.MODE.CORNER.sdc
     - constraints of the func and shift modes

CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95. The constraints count the port delays from the mean clock
arrival at the block's port registers, which moves with the corner. The hand-off SDC has them as plain numbers
of one corner, so there is one file for each mode and corner, and it sources nothing. At the outputs the plain
numbers lose the timer's credit for the clock path that a launching register shares with the reference
register, so they are up to 0.4 ns more pessimistic at ss than the constraints in constraints/. Each file is
read by a fresh session of the flow's timer with ictcp_tmo.v and the SPEF, and its port slacks are compared with
those of the mode's own constraints in the same timer.

Liberty models
--------------

The flow's timer writes the models from the extracted layout, one corner in each session, and reads the
mode's constraints without their driving cells, because the chip's own drivers take their place. The func
model of each corner is ictcp_tmo.CORNER.lib, and the shift model, ictcp_tmo.shift.CORNER.lib, is written in a
second session on the same SPEF. The setup and hold times at the inputs are the block's own less the clock
uncertainty, which the chip adds with its own. The clock-to-output arcs carry no on-chip variation (the early
and late tables differ by under 5 ps), so the chip's derates must apply to them. The reset ports get a setup
check against their clock in place of the block's one-period bound, and scan_en and scan_mode have no arcs.

`make handoff` holds every model to the block at its corner and mode. Two fresh sessions of the flow's timer,
which writes the models, read the hand-off SDC of that mode and corner without its driving cells, one with the netlist and SPEF and one with a
wrapper netlist that holds a single instance of the model cell. Both apply the SDC's clock uncertainty and
derates, as the chip will, so the model must give the block's slack at every input and the block's late and
early clock-to-output time at every output. The limits are 5 ps at an input, where the constraint tables are
read at their first index, and 10 ps at an output, where the delay tables are interpolated in load. At the
reset ports the model's setup contains the clock insertion delay that the block's bound leaves out, so there
the model's slack may exceed the block's by up to the latest clock arrival at a register. A port that is
timed in one session only, a port missing from either, or a line that the comparison cannot read fails the
target. Each comparison writes its table to build/views_CORNER/model_check_MODE.txt.

On the layout of release 1.3, in the release run of 1.5.1 (run 15), `make handoff` gave these largest
differences, the same in both modes apart from the reset ports. The models and the views' timing take the inputs of each gate one by one, by
the cells' tables alone, as the top's timer and the sign-off do (design review L-6):

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs
     - Outputs
     - Reset ports, func and shift (limit)
     - Without derates, late above and early below
   * - ss_100C_1v60
     - 0.7 ps
     - 6.9 ps
     - 3.33 and 2.87 ns (3.56 ns)
     - 0.32 and 0.30 ns
   * - tt_025C_1v80
     - 1.0 ps
     - 2.8 ps
     - 1.82 and 1.57 ns (1.98 ns)
     - 0.17 and 0.16 ns
   * - ff_n40C_1v95
     - 1.1 ps
     - 1.3 ps
     - 1.20 and 1.03 ns (1.31 ns)
     - 0.11 and 0.10 ns

The last column is the block's own late clock-to-output time less the model's without any derate, and the
model's early time less the block's: this is the variation that the chip's derates must restore.

The shift model times the eight scan chains at 25 MHz. Each scan_in bit has a setup and a hold check against
the clock of its chain (clk_pix for chains 0 to 5, clk_apb for chain 6, clk_fs for chain 7), and each scan_out
bit a clock-to-output arc from the same clock. On the release 1.1 layout at ss (run 09) the first entries of
the tables give setup times between -1.41 and -0.70 ns, hold times between 1.11 and 2.11 ns and
clock-to-output times up to 5.37 ns (at zero slew and the smallest load, without derates). The setup times are
negative because the clock reaches the first register of a chain an insertion delay after its edge at the
clock pin, and later than the data. The functional ports keep their arcs, timed at 40 ns, which is pessimistic
in a shift where the chip may drive them freely, and the reset ports get setup checks against both clk_pix and
clk_apb, because scan_mode takes them to every clear.

The shift model has no arcs for scan_en and scan_mode, because the shift constraints hold both at 1, as the
func constraints hold them at 0. Neither model therefore times a change of scan_en between shift and capture.

Note that OpenSTA 3.1.0 stops the clock at the integrated clock gates (sky130_fd_sc_hd__sdlclkp) whose enable
the shift mode holds at 0 while scan_en holds their test enable at 1, so in the shift mode it leaves the scan
inputs of the registers behind them unconstrained (1056 on the base's layout), with either SDC. The flow's own timer clocks them; it
writes the models, and the comparisons above run in it. In the base and ECO layouts no chain begins or ends
at a gated register. In the compact derivative chains 1, 2 and 3 do, so a top timed in OpenSTA 3.1.0 leaves
scan_in[3], scan_out[1] and scan_out[2] untimed in shift there.

Estimates
---------

The SRAM macros have only a typical timing view. The flow and the sign-off time them at ss and ff with that
view scaled by the standard cells' own corner ratios (1.816 slow, 0.676 fast) and a 10% derate on top, so every
figure that includes a macro read, write or clock pin is an estimate: the read paths, the table access, and the
Liberty models' arcs through them.

Open items
----------

These stand in signoff/pending with their figures and causes:

- The gamut boundary falls up to 19.1% inside BT.709, against the specification's 15%, on two ridges of the
  BT.709 boundary near white and near black (0.2% of the test pixels beyond 15%). Nothing lies outside.

Known limits of the views, not in signoff/pending:

- Neither Liberty model times a change of scan_en between shift and capture, because each mode holds it at a
  constant, so the delay from the scan_en port to the block's scan flip-flops is in neither model.
- The models' clock-to-output arcs carry no on-chip variation, so the chip's derates must cover the
  differences in the table above.

Software
--------

After rst_pix_n the block passes video through the plain BT.2100 conversion, and the memories hold no tables.
Software loads the five tables and the boundary registers (level-1 breakpoints and hue map) through the table
access and writes every shadow register, then writes COMMIT. The hue map and the level-1 registers keep their
values through either reset, and the data path uses them as written, so they must be loaded with the tables.
The first frame that starts after the commit arrives is mapped with the new set. Tables have no second bank,
so they should be loaded in vertical blanking or before video starts.

From release 1.4, ID reads 0x544D_4F02 and GAMUT_COUNT (0x020) gives the number of valid pixels of the last
complete frame whose chroma lay outside the gamut boundary before the soft knee. Monitoring software reads it
once a frame, for example in vertical blanking, and raises a gamut alarm above a threshold of its own. The
count of a frame is there 40 clk_pix cycles plus five clk_apb cycles after the next frame's first pixel is
accepted, when frames are at least 14 clk_pix cycles apart and no reset intervenes (interface description,
Gamut count). Without tone mapping (the reset's identity parameters) most pixels above SDR white read as outside,
because the boundary there falls to its floor, so the count is meaningful with a mapping loaded. Software that
must work with both releases reads ID first: release 1.3 answers 0x020 with apb_pslverr high.

Release 1.4
-----------

Release 1.4 is release 1.3 with functional ECO 1 (the count and the ID). Its layout is release 1.3's with the
count's cells added in free sites of channel E2 and beside the APB read data registers, so outline, pins,
pin order, macros, grid and every base cell's place and size are the same. Its LEF abstract differs from
release 1.3's only in the antenna figures of 15 pins: apb_psel, apb_penable and apb_paddr[11:0], whose nets
gained the ECO's own input buffers, and apb_prdata[21], whose wire the router took a new way. `make signoff`
builds both releases; the views of release 1.4 are written into build/eco1/handoff by `make eco1-handoff`,
with the same names as release 1.3's.
