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

clk_pix (78.75 MHz), clk_fs (100 MHz) and clk_apb (50 MHz) are mutually asynchronous and need no phase relation.
The port budgets of the SDC (video in 5.7 ns, video out 5.1 ns, frame-store bus 5.0 ns each way, APB 11 ns) are
counted from the mean clock arrival at the block's port registers, so the chip's clock tree should deliver
each clock to the block's pin with the latency that its own registers at the other end see. The block's own
insertion delay to its port registers on the layout of release 1.0 (run record 08), midway between the early
and late arrival with the 5% on-chip variation, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_pix
     - 3.54 ns
     - 1.94 ns
     - 1.27 ns
   * - clk_fs
     - 2.05 ns
     - 1.15 ns
     - 0.76 ns
   * - clk_apb
     - 2.39 ns
     - 1.30 ns
     - 0.85 ns

The port registers' arrivals lie within 0.18 ns of these means (the sign-off's port skew). The hand-off SDC of
each corner gives the early arrival as the ports' minimum delay, and the late arrival plus the budget as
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
another (ports, directions, bus widths, pin edges and layers, supplies and obstructions).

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
   * - ictcp_tmo.CORNER.spef
     - parasitics, extracted with the kit's max, nom and min rules at ss, tt and ff
   * - ictcp_tmo.MODE.CORNER.sdc
     - constraints of the func and shift modes

CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95. The constraints count the port delays from the mean clock
arrival at the block's port registers, which moves with the corner. The hand-off SDC has them as plain numbers
of one corner, so there is one file for each mode and corner, and it sources nothing. At the outputs the plain
numbers lose the timer's credit for the clock path that a launching register shares with the reference
register, so they are up to 0.4 ns more pessimistic at ss than the constraints in constraints/. Each file is
read by a fresh OpenSTA session with ictcp_tmo.v and the SPEF, and its port slacks are compared with those of
the mode's own constraints in the same timer.

The Liberty models are made in the func mode, from the constraints without their driving cells. Their setup and
hold times at the inputs equal the block's own timing less the clock uncertainty, which the chip adds with its
own. Their clock-to-output arcs carry no on-chip variation (the early and late tables differ by under 10 ps), so
the chip's derates must apply to them. Without derates, the block's own late clock-to-output times at ss are up
to 0.54 ns above the model's and its early ones up to 0.22 ns below. The reset ports get a setup check against
their clock in place of the block's one-period bound, and scan_en and scan_mode have no arcs.

Note that OpenSTA 3.1.0 stops the clock at the integrated clock gates (sky130_fd_sc_hd__sdlclkp) when scan_en
is held at 1, so in the shift mode it leaves the 1152 scan inputs behind the gated registers unconstrained, with
either SDC. The flow's own timer clocks them.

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

Software
--------

After rst_pix_n the block passes video through the plain BT.2100 conversion, and the memories hold no tables.
Software loads the five tables and the boundary registers (level-1 breakpoints and hue map) through the table
access and writes every shadow register, then writes COMMIT. The hue map and the level-1 registers keep their
values through either reset, and the data path uses them as written, so they must be loaded with the tables.
The first frame that starts after the commit arrives is mapped with the new set. Tables have no second bank,
so they should be loaded in vertical blanking or before video starts.
