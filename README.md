# ictcp_tmo

ictcp_tmo is the ICtCp HDR-to-SDR tone and gamut mapper of an HD broadcast converter. It takes BT.2100 PQ
R'G'B' video at one 10-bit pixel per clock, linearizes it, converts it to ICtCp, maps the intensity through a
programmable cubic spline, rescales the chroma by the intensity ratio and compresses colours outside BT.709 with
a soft knee, all in a fixed 42-cycle pipeline at 78.75 MHz. Its six 512 x 32 SRAMs hold the PQ tables and the
gamut boundary. The chip's 144-bit frame-store bus passes through it from north to south on its own 100 MHz
clock, and an APB3 port on a 50 MHz clock loads the tables and parameters. It is one flat hardened block in the
sky130 hd library. Because the block is one flat level, its own timing is the flat timing.

![routed layout](doc/pictures/routed.png)

The routed layout: three SRAMs in each column, the channels between them, and the central band with the
frame-store corridor on its centre line. The placed layout and the trial route's congestion map are
in doc/pictures/.

## Release

Release 1.2 is commit d95705a (d95705a2e5f06aac90c8b1a0a88412ffb53babdc).
`make signoff SIGNOFF_FLAGS=--record` ran once on a clean checkout of it, with build/ linked to an empty
folder, and its record is runs/10-release-1.2.rst and runs/signoff.csv. The technology set-up that it signed
off with is the one of releases 1.0 and 1.1, with the same content checksum in runs/setup.sha256
(56b97937a6142d9c...). CI passed on the same commit, on a clean clone with an empty HOME (13 minutes). Every
figure below comes from that run unless the table names another. Release 1.1 was commit da44582
(runs/09-release-1.1.rst), release 1.0 commit 1aed198 (runs/08-release-1.0.rst).

Release 1.2 traces the RC correlation miss of release 1.1 to its causes (`make rc-diagnosis`) and mends the
two structural ones: the entry selects of the linearization now stand in the band at their multiplexers, and
every macro output with far loads drives them through a buffer at its pin. A fault of the flow that the trial
of these fixes found is mended too: the scan_en buffer tree is kept from the repairs up to routing, and the ECO
repairs its slew with scan_en free.

**The block is not signed off in the requirements' sense.** The sign-off command gave SIGNOFF PASS, but two
limits of the specification are still missed, both in signoff/pending: the gamut boundary lies up to 19.1%
inside BT.709 where 15% is allowed, and 5 of the 129 compared setup slacks of the RC correlation differ by more
than 3% of the period (worst 4.09%). The second is why `make signoff` ended with exit status 2. Over placement
draws of the released configuration the worst endpoint lies between 2.59% and 4.09%: the limit sits inside the
scatter of single nets around the pre-route estimate (runs/10).

## Targets and results

The RTL was frozen at commit ef6e479. It changed after freeze for the boundary lookup by hue nodes and its
finer CORDIC (runs/07), because the model test of the gamut boundary failed at 75.7% against 15%, and for
release 1.1 in its register declarations and knot-field reads, because the equivalence proof could not pair
registers by name and the reference left values open (runs/09).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, both modes, every corner | make signoff, runs/10 |
| Netlist against the RTL | proved | final and placed netlists proved equal, register by register | equivalence tool, runs/10 |
| Project checks | all pass | all but the RC correlation (below) | make signoff, runs/10 |
| Throughput | 1 pixel per clock | 1000 pixels per 1000 cycles | bench run workload, runs/10 |
| Latency | constant, at most 48 clocks | 42 in every run | bench, all ten runs, runs/10 |
| Placed standard cells | about 38,000 (ceiling 76,000) | 41,164 at KNOTS 14 | placement, runs/10 |
| Outline | 1.3:1, 46% starting utilization | 1983.98 x 1525.92 um die, frozen at 46.01% (runs/02, runs/05); 48.19% as built | floorplan, runs/10 |
| Stage margins on clk_pix | 0.8, 0.5, 0.25 ns | +1.084, +1.223, +1.064 ns | flow reports, runs/10 |
| Setup at ss_100C_1v60, hold at ff_n40C_1v95, both modes | no negative slack | +1.050 ns setup, +0.046 ns hold | sign-off, runs/10 |
| Trial global route at placement | reported | 5 router cells over, with the reserve that the measured growth needs | placement, runs/10 |
| Global route after the tree, detailed route, DRC | clean | 0 edges over, 0 router markers, 0 DRC markers | sign-off, runs/10 |
| Signals on met1 to met4, met5 straps only | as stated | met1 to met4, 3.2 um met5 straps on 180 um | sign-off routing, runs/10 |
| Clock-pin slew | at most 150 ps | 86.6 ps | sign-off clocks, runs/10 |
| Static IR drop | at most 3% per rail | 0.20% VPWR, 0.18% VGND | sign-off, runs/10 |
| RC correlation, total wire capacitance | within 5% | -2.41% (global-route estimate) | own check, runs/10 |
| RC correlation, 100 worst setup slacks | within 3% of the period | 124 of 129 within 3%, worst 4.09% | own check, runs/10, open |
| Mapping precision | 2 codes of I, 3 of Ct and Cp | 1.0, 1.15 and 1.66 codes | model test |
| Boundary inside BT.709 | at most 15% | 19.1% | model test, open |
| Coverage | 90% of lines and branches | 100% and 99.6% | sign-off coverage, runs/10 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | sign-off mutants, runs/10 |
| Power at tt_025C_1v80 | reported | 121.3 mW on the workload | sign-off, runs/10 |

The SRAM timing at the slow and fast corners rests on the kit's typical view scaled by the standard cells'
corner ratios, so those figures are estimates, as are power and IR drop, which take the macros' power from the
requirements' 6 mW.

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its generated test cases, the full RTL at full
size, the self-checking testbench (ten runs, passing in the sign-off's simulator and in the team's
four-state simulator), the constraints of both modes, the technology set-up with the pre-route RC fitted on
this block (doc/setup.rst), the flow to GDS, the proof of the placed and final netlists against the RTL, the
hand-off views with their comparison against the block (`make handoff`), and the sign-off run of release 1.2.

Open, with its figure and cause in signoff/pending:

- The tabulated gamut boundary lies up to 19.1% inside the exact BT.709 boundary (0.2% of the test pixels
  beyond 15%), on the cyan ridge near white and the blue-magenta ridge near black. The cyan ridge is under a
  degree wide and moves by about 8 degrees in hue over I, which no fixed set of hue nodes follows. Six lookup
  designs were worked in the model (runs/07); the built one, 64 hue nodes blended across hue, is the best.
- The boundary search departs from the requirements' four-level binary search. It searches three levels
  over 8 segments at each of 64 hue nodes, because the 512-word vertex macro holds 64 nodes of 8 segments;
  four levels of 16 segments would leave 32 nodes, whose best blend fell up to 31.4% inside BT.709 in the model
  study of runs/07 (the built design 19.67% there, 19.1% in the model test). The specification states this
  where the search is described.
- RC correlation: on the release 1.2 layout the global-route estimate gives 5 of the 129 compared endpoints a
  setup slack more than 3% of the period below the extraction, worst 4.09% (u_pq_oetf.segment_l_q1[16], and
  the G lane of the linearization, u_pq_eotf.a_g_q3[3:0]). The per-layer RC values hold over the block, but
  single nets scatter around the estimate by where they run and by the difference of their global and
  detailed routes, and weak gates turn a few femtofarads into tenths of a nanosecond. Two structural causes
  were mended; over placement draws the released configuration's worst endpoint lay at 2.59% to 4.09%
  (runs/10, with the attempts that did not meet the limit).

Known weaknesses, not mended: one mutant survives the bench, argued in runs/05; the Liberty models carry no
on-chip variation on their clock-to-output arcs, and neither times a change of scan_en between shift and
capture (doc/integration.rst); the gated shadow-register pattern is written out for each group of the APB
register file, and the commit and table handshake ends repeat one toggle-and-synchronizer structure, where
shared modules could serve; the bench takes most of its 40 s budget under sign-off load; the G lane of the
linearization runs four times between the W2 and W1 channel mouths along the band's west edge, and a region
that keeps it in one place was not tried (runs/10).

## Building and testing

The flow needs the sky130A kit under `$PDK_ROOT`, the open tools (OpenROAD, Yosys, Verilator, KLayout, Magic,
Netgen), the team's synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, `signoff run --only lock,design,bench,mutants,coverage`, the bench in the team's simulator, the flow through placement, the floorplan check and its self-test, the placed netlist proved against the RTL and the proof's self-test on a netlist with one gate changed, and `signoff run --early` on the placed DEF |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan swap and placement |
| `make handoff` | the hand-off views in build/handoff from the final database, checked against one another |
| `make signoff` | the whole flow to GDS and the hand-off views, the full `signoff run`, the set-up checksum and the project's own checks, the proof of the final netlist against the RTL among them; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv and runs/setup.sha256 |
| `make rc-diagnosis` | after `make rc-correlation`: where the pre-route estimate and the extraction part, by layer, net length, place and driver, with the worst path's stages |
| `make doc-pictures` | the pictures in doc/pictures from the build |

`.ci/run` installs what the checks need and runs `make ci`.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, technology set-up, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and its list of misses |
| model/ | reference model, table generators, model test |
| tests/ | generated test cases, scan-flush bench |
| constraints/ | SDC of the func and shift modes |
| flow/ | stage scripts, platform settings, set-up generators and make files; flow/ictcp_tmo/ holds the block's own setup, floorplan, clock and ECO settings |
| scripts/ | the project's own checks and small build scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
