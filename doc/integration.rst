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

Signals use met1 to met4 only. met5 carries east-west supply straps of 3.2 um on the chip's 180 um pitch, and
these straps are the block's VPWR and VGND pins. The chip's met5 grid must line up with them. The block's static
IR-drop limit of 3% per rail is its own share, so the chip's grid adds its drop on top.

Clocks and resets
-----------------

clk_pix (78.75 MHz), clk_fs (100 MHz) and clk_apb (50 MHz) are mutually asynchronous and need no phase relation.
The port budgets of the SDC (video in 5.7 ns, video out 5.1 ns, frame-store bus 5.0 ns each way, APB 11 ns) are
counted from the mean clock arrival at the block's port registers, so the chip's clock tree should deliver
each clock to the block's pin with the latency that its own registers at the other end see. The block's own
insertion delay to its port registers, from the signed-off layout (run record 05), is:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - widest spread from the mean, ss
   * - clk_pix
     - 3.83 ns
     - 2.13 ns
     - 1.40 ns
     - 0.31 ns
   * - clk_fs
     - 2.13 ns
     - 1.20 ns
     - 0.79 ns
     - 0.04 ns
   * - clk_apb
     - 2.32 ns
     - 1.27 ns
     - 0.83 ns
     - 0.08 ns

rst_pix_n and rst_apb_n may be asserted asynchronously, alone or together, and must be held low for at least
1.0 us with clk_pix and clk_apb running. The frame-store stages have no reset: after power-up the chip must hold
fs_wr_in and fs_credit_in at zero for at least two clk_fs cycles with clk_fs running.

In functional mode scan_en and scan_mode must be 0. In scan shift both are 1 and all three clocks run at
25 MHz. The eight scan chains are listed in the interface description (Scan).

Software
--------

After rst_pix_n the block passes video through the plain BT.2100 conversion, and the memories hold no tables.
Software loads the five tables through the table access and writes every shadow register, then writes COMMIT.
The first frame that starts after the commit arrives is mapped with the new set. Tables have no second bank,
so they should be loaded in vertical blanking or before video starts.
