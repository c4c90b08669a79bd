Boundary lookup by hue nodes, fitted pre-route RC, and the closing layout
=========================================================================

Record 06 left the block failing two limits of its own: the tabulated gamut boundary fell up to 75.7% inside
BT.709 (15% allowed), and the pre-route estimate of total wire capacitance was 13.2% short of the extraction
(5% allowed). This record covers the boundary lookup that replaced the one of RTL freeze, the pre-route RC
fitted on this block, the floorplan and flow changes that the new layout needed, and the trial layouts that
decided them. The closing run, from a clean checkout, is record 08.

Boundary lookup
---------------

The tabulated boundary of RTL freeze was the smallest exact boundary over each 11.25-degree hue sector,
piecewise linear in I over 16 segments. Almost all of its error came from the hue variation inside a sector;
the interpolation over I added at most 3.66%. Two ridges of the BT.709 boundary cause it: the cyan edge near
white, under a degree wide at I 2039 (927 codes at 171.3 degrees, 791 codes 0.35 degrees away), which moves
from about 177 to 168.6 degrees between I 2000 and 2067, and the blue-magenta edge near black.

Designs worked in the model, on the accuracy test's grid (32 sectors, 64 hues each, every third I code):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Design
     - worst inside
     - samples beyond 15%
     - end segments (codes)
   * - one boundary per sector, 32 x 16 (RTL freeze)
     - 75.7%
     - 9.04%
     - 36.2
   * - blend across hue, 32 equal nodes x 16
     - 64.8%
     - 1.06%
     - 17.2
   * - one boundary per sector, 64 sectors x 8
     - 61.9%
     - 4.03%
     - 38.9
   * - one boundary per sector, 32 unequal sectors x 16
     - 53.2%
     - 15.1%
     - 18.3
   * - blend, 64 equal nodes x 8
     - 56.0%
     - 0.38%
     - 9.4
   * - blend, 32 nodes at free hues x 16
     - 31.4%
     - 0.73%
     - 13.6
   * - blend, 64 nodes by splitting sectors x 8 (built)
     - 19.67%
     - 0.013%
     - 8.9

The rows up to the built design come from a study script with floating-point chords; the built row from the
integer model. The vertex macro holds 512 words, so a blend of 64 nodes can have 8 segments each, and the
search over I has three levels at each node: one in registers, two resolved from one node word. Even with a
perfect fit over I, 128 equal nodes would still reach 27% on the cyan ridge.

The change was reviewed before its RTL (design review, third review). The review showed the boundary going
outside BT.709 by 9 codes for a pixel whose CORDIC hue was 0.03 degrees off (case G-1), because the generator
had sampled exact hues only. The generator now keeps the blend under the smallest exact boundary over the
CORDIC's hue-error window, measured over every Ct, Cp. With the CORDIC of RTL freeze (2 fraction bits, 12
iterations, 38 units of 2 pi / 65536 at chroma 256) that window cost accuracy: 37.54% worst, 1.255% of the
test pixels beyond 15%. The CORDIC now has 6 fraction bits and 14 iterations (4.3 units at chroma 256), which
brought the figure to 19.14% worst and 0.201% beyond 15%, with nothing outside over 2,274,329 pixels at or
beyond the boundary. The review's other cases changed the floorplan (G-2, below), the knee gains, the text
and the generator's limits.

The RTL follows the model bit for bit (a unit check of the search against the model on 296,000 outputs, and
of the CORDIC over all 2^24 inputs, both with a broken copy seen to fail), and the latency stays 42 cycles.
The bench gained a reference of its own for the tone set's boundary, a run that plays other hue maps
(``test=hue_map``), and vertex words that take both node boundaries to their 16-bit saturation, which catches
a mutant that had survived. Synthesis grew from 35,130 to 38,285 cells.

The limit of 15% is still missed. The best figure and its cause stand in signoff/pending.

Pre-route RC fitted on this block
---------------------------------

The correlation now compares the estimate that the flow's last stage before detailed routing times with: the
global-route estimate. Its per-layer values were fitted on the layout of record 05: each net's extracted
capacitance and resistance (kit's nominal rules) against its global-route length on each layer and its via
count, by least squares of the relative error, signal and clock nets apart (make rc-fit, flow/tech/rc_fit.py,
coefficients in flow/tech/rc_fitted.txt). doc/setup.rst gives the table and the method.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout and RC
     - total C, estimate against extraction
     - worst slack difference
     - result
   * - record 05, rule-derived RC, placement estimate
     - -13.19%
     - 2.51%
     - fail
   * - record 05, rule-derived RC, global-route estimate
     - +10.78%
     - 4.96%
     - fail
   * - record 05, fitted RC, global-route estimate
     - -2.70%
     - 1.33%
     - pass
   * - record 08 (rebuilt from the floorplan on the fitted set-up, new lookup)
     - -1.85%
     - 2.29%
     - pass

By layer on the layout of record 05, the rule-derived table put 185.2, 136.4, 160.6 and 65.9 pF on met1 to
met4 (+14.2% in all), the fitted one 151.5, 126.4, 128.8 and 61.5 pF plus 4.1 pF of mcon cuts (-1.6%); the
extraction gives no split by layer. A refit on a layout rebuilt with the fitted set-up moved signal C by at
most 1.1% per layer, so the table was kept. The placement estimate, which takes its wire RC from the same
table, is reported beside the compared one: -7.40% on the layout of record 08.

Flow files apart from the block's own
-------------------------------------

Before these changes the stage scripts were split from the block's own files (flow/ictcp_tmo/ for the setup,
floorplan with regions and fences, clock-tree and ECO settings; flow/platform.tcl for the kit's cells). The
layout of record 05 was rebuilt from the floorplan with the split scripts and 8 threads: the DEF of every stage
came out byte-identical (final sha256 fc77b1e6...), and the GDS had the same cells and shapes (KLayout's layout
comparison); its bytes differed only in the header dates, which the merge no longer writes.

Trial layouts
-------------

Each trial ran the whole flow from synthesis to GDS with 8 threads. The figure is clk_pix setup at
ss_100C_1v60 after the ECO, on the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Trial
     - setup (ns)
     - what it showed
   * - new lookup, gamut_vertex moved to the bottom of the east column
     - +0.161
     - 10 slew and 3 load faults left: delay-line and divider flip-flops placed in the south channel under
       the east column drove 950 um of wire to the east channels at 2 ns, with no room for repeaters on the
       way. A region now keeps that corner for the vertex port-1 capture.
   * - with the south-east region
     - +0.105
     - no limit left
   * - finer CORDIC
     - -0.375
     - the ECO took setup from +0.559 to -0.375 ns: 23 pins over their load limit before it, mostly SRAM data
       outputs (27.6 fF), and repair_design, run before the macro-output buffers, strung buf_1 cells along
       the read-back nets
   * - a buffer beside every SRAM output at placement
     - -0.230
     - worse: 74 pins over before the ECO, and -0.549 ns after the tree. Not kept.
   * - repairs before routing 20% under slew and load, macro outputs buffered before repair_design
     - +0.351
     - one net left over its limits: a flip-flop of the M re-encode lane drove 0.21 pF at 3.1 ns, and
       repair_design put its buffers at the far end in three rounds
   * - a buf_8 beside each cell output still over a limit, before repair_design
     - +0.351
     - no limit left, 0 router markers

The trial global route at placement overflowed in E1 (21 to 59 router cells over across the trials), where the S re-encode
lane now stands with oetf_b's port 0. Holding the lane in the band instead cut that to 8, but left placement
at +0.682 ns, under its 0.8 ns margin, so the lane stayed in E1. The route-growth check then failed on met4
(+43% in the band, against a reserve of 0.1). met2 had lost 1% at the same time: the router moves vertical
demand between met2 and met4. A reserve of 0.35 on met4 overflowed the trial by 156 router cells where the real
route had none, so the check now takes the growth of each direction (horizontal +19%, vertical +11%), and the
reserve is 0.2, 0.1, 0.2 and 0.1 on met1 to met4. The trial then has 6 router cells over; the global route
after the tree has none.

Burn-down by class on the closing layout
----------------------------------------

- Setup and hold: the ECO's limit repair on the extracted layout was the cause of the only setup loss; fixed
  by margins before routing and the order of the ECO's steps (above). Sign-off: +0.418 ns setup, +0.070 ns
  hold.
- Electrical: the south-east corner and the weak drivers (above). Sign-off electrical passes.
- Antenna: the ECO buffers the sign-off's antenna faults (4 SRAM inputs and 17 cell inputs on this layout);
  none are left.
- DRC, LVS, IR, crossings, clocks: pass at the first sign-off of the closing layout, with no change.
- Own checks: the floorplan check holds the frozen outline instead of 46% utilization, which follows the
  netlist now (48.31%); route growth by direction (above). The others passed unchanged.
- Stage margins: the route stage repairs setup a second time when the hold buffers and new routes take
  clk_pix under its margin (+0.228 to +0.347 ns on the closing layout).

Timing exceptions by mode
-------------------------

make exception-report lists each exception with the endpoints that it covers on the closing layout. No mode
has a multicycle path, a minimum delay, clock groups or a disabled arc.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Exception (source)
     - func
     - shift
     - endpoints
   * - scan_en constant (func.sdc, shift.sdc)
     - 10,226
     - 10,226
     - the SCE pins of the scan flip-flops; none is timed in either mode
   * - scan_mode constant (func.sdc, shift.sdc)
     - 2,599 (0 untimed)
     - 2,599 (115 untimed)
     - the asynchronous clears and sets behind the reset bypass
   * - reset ports, one-period bound (common.tcl)
     - 6
     - 2,428
     - the four stages of the two reset synchronizers, and two bypass multiplexer inputs that scan_mode
       blocks; in shift every bypassed clear
   * - reset ports, no hold (common.tcl)
     - 4
     - 2,428
     - the same, without the blocked multiplexer inputs
   * - clk_apb to clk_pix, one-period bound and no hold (common.tcl)
     - 3,558
     - 2,339
     - held data of the commit and table handshakes: shadow-to-active bank copies, level-1 breakpoints and
       hue map, SRAM write data, the synchronizers' first stages
   * - clk_pix to clk_apb, one-period bound and no hold (common.tcl)
     - 35
     - 35
     - read-back data (32) and the first stages of three synchronizers

Of 33,757 endpoints in func, 16,258 are covered by an exception or a constant, 12,659 of them by constants
only; in shift 15,200 of 34,060. The sign-off command counts them its own way (runs/signoff.csv).

Not checked here
----------------

The boundary of the built design was not compared with a second, independent reference of BT.709 beyond the
model's own. The Liberty models cover the func mode only.
