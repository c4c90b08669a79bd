First synthesis and trial placement
===================================

The first full RTL (KNOTS 16, working tree before commit d39a986) synthesized to 37,824 standard cells and
424,838 um2, with 9,922 flip-flops and 229 clock gates. The synthesis estimate at ss_100C_1v60 missed clk_pix
by 2.63 ns (TNS -731 ns). The worst endpoints were the CORDIC's first stages (pre-rotation and two iterations in
one cycle) and the ratio divider (two dependent subtract-and-select steps per stage)::

    Endpoint u_cordic/stage1_y_q[12]$_DFF_P_/D, slack -2.6313, from u_ictcp_matrix/cp_q2[0]$_DFF_P_/CLK
    Endpoint u_divider/g_stage[4].g_carry.remainder_q[3]$_DFF_P_/D, slack -2.4401, ...

The trial placement of that netlist on the planned floorplan (core 1880 x 1471.5 um, 46.0% at the floorplan,
channels 87.16 um) gave clk_pix WNS -3.30 ns after repair. The worst path ran through the level-2 breakpoint
select of the boundary search, a 64:1 choice by hue and by the level-1 result, after dozens of repair buffers.
Repair grew the design from 38,000 to 60,786 cells and 647,721 um2 (61% utilization). The trial global route
overflowed 20,000 router cells with 114,776 tracks over capacity, 41% of the die, with most of it drawn over
the east macros: the boundary search was given the E1 and E2 channels as one region, so its nets crossed
gamut_node, where met1 to met3 are blocked.

What followed:

- RTL: the CORDIC moved to 8 cycles beside the spline (hue and chroma at cycle 22, latency unchanged at 42),
  each divider stage compares with D, 2D and 3D in parallel, the boundary search fetches both level-2
  candidates in the level-1 stage, and the LMS products split into half products. Placement then met
  clk_pix with more than the 0.8 ns stage margin (record 02).
- Floorplan: one region per channel, holding only logic that talks to that channel's macro edges (record 02).

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - After record 02 (KNOTS 14)
   * - clk_pix WNS at placement
     - -3.30 ns
     - +1.17 ns
   * - placed standard cells
     - 60,786
     - 38,074
   * - utilization after placement
     - 61.2%
     - 48.5%
   * - trial global route, router cells over
     - 20,000
     - 36
