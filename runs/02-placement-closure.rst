Placement closure and KNOTS
===========================

These runs took the trial placement from 20,000 overflowing router cells to 36, and set KNOTS. Each changed
one cause found in the paths, the congestion map or the cell counts. All are at ss_100C_1v60 with scan
flip-flops, clock gates, 5% OCV, 10% on the SRAMs and 3% setup uncertainty, with ideal clocks. The trial
global route reserves 45%, 35%, 10% and 10% of met1 to met4.

Cross-macro nets. The first trial's boundary-search region spanned E1 and E2, so its nets crossed
gamut_node, and a first split of the RGB-to-LMS matrix into W1 and W2 did the same over eotf_b. With one
region per channel that holds only the logic of that channel's macro edges (b1), overflow fell from 20,000 to
16,259 router cells and clk_pix reached +0.86 ns.

Arithmetic in the channels. With the matrix, the dividers or the linearization alignment in a channel, that
channel's mouth overflowed. Moving all arithmetic into the band (b2) gave 942. Timing-driven placement kept
the buffers of its trial repairs (+78,689 um2), and plain placement gave fewer cells (50,490 against 54,716)
and more slack, so the flow places without it.

Slew limit. The SDC held every net to 0.5 ns so that the SRAM inputs met their view's default, which cost
6,637 repair buffers at the slow corner. The run-time SRAM views now carry 0.5 ns on every SRAM input pin and
the SDC keeps the cells' own 1.5 ns (vi): 50,467 cells became 40,193, utilization after placement 56.0%
became 48.3%, and overflow fell to 281. Repair buffers join no region, so buffers that drive or are driven
from a channel's macro pins are now added to that channel's region, which cleared the 165 SRAM pins that were
over 0.5 ns.

Mouths. The table read-back multiplexer reads the port-0 outputs of all six macros, so a port-0 capture
register inside a channel made every bit cross the mouth twice. With the port-0 captures in the band the
mouths went to almost zero.

Band. What was left was vertical overflow in the band, limited by met2. The met4 straps (VPWR and VGND
alternating) and their via stacks to the met1 rails take met2 tracks along every strap column. The strap
pitch decided it, with the placement unchanged:

.. list-table::
   :header-rows: 1

   * - met4 strap pitch
     - router cells over
     - tracks over
   * - 54.4 um
     - 165
     - 177
   * - 81.6 um
     - 159
     - 178
   * - 108.8 um
     - 39
     - 48
   * - 163.2 um
     - 83
     - 93

The flow takes 108.8 um. The static IR drop at that pitch is judged only by the full sign-off run. Small
changes of one setting moved the count by 20 to 90 cells from run to run, so the last few tens are noise of
the placer rather than a structure.

KNOTS. Each knot costs about 420 cells in synthesis. On the final flow:

.. list-table::
   :header-rows: 1

   * - KNOTS
     - synthesis cells
     - placed standard cells
     - clk_pix WNS
     - router cells over
   * - 13
     - 34,856
     - 36,691
     - +1.40 ns
     - 464
   * - 14
     - 35,130
     - 38,074
     - +1.17 ns
     - 36
   * - 15
     - not recorded
     - 39,328
     - +1.30 ns
     - 12
   * - 16
     - 36,152
     - 39,321
     - +1.46 ns
     - 24

KNOTS 14 places nearest 38,000 and is the RTL's value from commit ef6e479. The first floorplans at 13 and 14
knots chose a shorter core whose die could not keep 1.3:1, and the row search now rejects such a core.

Result at KNOTS 14 (commit c95fc5a, make place):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core, die
     - 1860.70 x 1471.52 um, 1983.98 x 1525.92 um (1.300:1)
   * - channels W1, W2, E1, E2 and south
     - 87.16 um, 47.58 um
   * - utilization at the floorplan, after placement
     - 46.01%, 48.50% (50.08% with taps)
   * - placed standard cells, registers, cell area
     - 38,074, 10,085, 499,999.5 um2
   * - WNS clk_pix, clk_fs, clk_apb
     - +1.171, +3.711, +1.286 ns (TNS 0)
   * - trial global route
     - 36 router cells, 37 tracks over; W1 0, W2 2, E1 0, E2 0 within 60 um of the mouths

Not met here: the trial global route is not free of overflow. The remaining cells are single tracks scattered
in the band (picture doc/pictures/placed_congestion.png).
