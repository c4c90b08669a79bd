# ictcp_tmo

ictcp_tmo is the ICtCp HDR-to-SDR tone and gamut mapper of an HD broadcast converter. It takes BT.2100 PQ
R'G'B' video at one 10-bit pixel per clock, linearizes it, converts it to ICtCp, maps the intensity through a
programmable cubic spline, rescales the chroma by the intensity ratio and compresses colours outside BT.709 with
a soft knee, all in a fixed 42-cycle pipeline at 78.75 MHz. Its six 512 x 32 SRAMs hold the PQ tables and the
gamut boundary. The chip's 144-bit frame-store bus passes through it from north to south on its own 100 MHz
clock, and an APB3 port on a 50 MHz clock loads the tables and parameters. It is one flat hardened block in the
sky130 hd library. Because the block is one flat level, its own timing is the flat timing.

![routed layout](doc/pictures/routed.png)

The routed layout at KNOTS 14: three SRAMs in each column, the channels between them, and the central band
with the frame-store corridor on its centre line. The placed layout and the trial route's congestion map are
in doc/pictures/.

## Targets and results

The RTL is frozen at commit ef6e479: later RTL changes need a reason from a report, a review finding or a
failing test. Each figure names the run that gave it (records in runs/). The layout figures come from the
commit that adds runs/05, built with `make backend THREADS=8` and signed off with `--record`
(runs/signoff.csv). `make signoff` then ran end to end on the same layout at commit 9c14821 (runs/06),
after the bench change, with the same figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | make signoff, runs/06 (first in runs/05) |
| Throughput | 1 pixel per clock | 1000 pixels per 1000 cycles | bench run workload, runs/06 |
| Latency | constant, at most 48 clocks | 42 in every run | bench, all nine runs, runs/06 |
| Placed standard cells | about 38,000 | 38,125 at KNOTS 14 | placement, runs/05 (KNOTS set in runs/02) |
| Outline | 1.3:1, 46% starting utilization | 1983.98 x 1525.92 um die, 46.01% | floorplan, runs/05 |
| Stage margins on clk_pix | 0.8, 0.5, 0.25 ns | +1.241, +0.692, +0.526 ns | flow reports, runs/05 |
| Setup at ss_100C_1v60, hold at ff_n40C_1v95, both modes | no negative slack | +0.753 ns setup, +0.068 ns hold | sign-off, runs/05 |
| Trial global route at placement | no overflow | 0 router cells over, with the measured reserve | placement, runs/05 |
| Global route after the tree, detailed route, DRC | clean | 0 edges over, 0 router markers, 0 DRC markers | sign-off, runs/05 |
| Signals on met1 to met4, met5 straps only | as stated | met1 to met4, 3.2 um met5 straps on 180 um | sign-off routing, runs/05 |
| Clock-pin slew at tt_025C_1v80 | at most 150 ps | 81.6 ps | sign-off clocks, runs/05 |
| Static IR drop | at most 3% per rail | 0.22% VPWR, 0.18% VGND | sign-off, runs/05 |
| RC correlation, total wire capacitance | within 5% | -13.2% | own check, runs/05, open |
| RC correlation, 100 worst setup slacks | within 3% of the period | within 2.51% | own check, runs/05 |
| Mapping precision | 2 codes of I, 3 of Ct and Cp | 1.0, 1.15 and 1.66 codes | model test |
| Boundary inside BT.709 | at most 15% | 75.7% | model test, open |
| Coverage | 90% of lines and branches | 100% and 99.5% | sign-off coverage, runs/06 |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 100% | sign-off mutants, runs/06 |
| Power at tt_025C_1v80 | reported | 115.6 mW on the workload | sign-off, runs/05 |

The SRAM timing at the slow and fast corners rests on the kit's typical view scaled by the standard cells'
corner ratios, so those figures are estimates.

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its generated test cases, the full RTL at full
size (frozen at ef6e479), the self-checking testbench (nine runs, all passing in the sign-off's simulator and
in the team's four-state simulator), the constraints of both modes, the technology set-up and the flow to GDS.
The recorded run (runs/05, runs/signoff.csv) is SIGNOFF PASS: every check of the sign-off command that applies
passed, in both modes at every corner. The project's own checks on the same build passed for the floorplan,
scan flush, four-state reset, stage margins and the trial route's reserve.

The block is not signed off yet, because one of the project's own checks fails: the RC correlation's total
wire capacitance. Three different corrections of the pre-route RC were tried on the signed-off layout and
each missed one of the two correlation limits (runs/05), so the item stays listed with its best figure while
hand-off goes on from this routed database. CI runs the model test, the bench
with mutants and coverage, the bench in the four-state simulator, the flow to placement, the floorplan check
and its self-test, equivalence of the placed netlist, and the early sign-off.

Open, each with its figure in signoff/pending:

- RC correlation: the pre-route estimate of total wire capacitance is 13.2% short of the extraction (5%
  allowed), 22% on the long nets. The worst slacks agree within 2.51% of the period.
- The tabulated gamut boundary lies up to 75.7% inside the exact BT.709 boundary near the cusps close to white,
  against the specification's 15%, because each 11.25-degree hue sector has one boundary.

Known weaknesses, not mended: three mutants survive the bench, two of them equivalent and one equivalent
under the minimum reset length (reasons in runs/05); the gated shadow-register pattern is written out for
each group of the APB register file, and the commit and table handshake ends repeat one
toggle-and-synchronizer structure, where shared modules could serve.

## Building and testing

The flow needs the sky130A kit under `$PDK_ROOT`, the open tools (OpenROAD, Yosys, Verilator, KLayout, Magic,
Netgen), the team's synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, `signoff run --only lock,design,bench`, the flow through placement, the floorplan check and its self-test, equivalence of the placed netlist, and `signoff run --early` on the placed DEF |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan swap and placement |
| `make handoff` | the hand-off views in build/handoff from the final database, checked against one another |
| `make signoff` | the whole flow to GDS and the hand-off views, the full `signoff run`, and the project's own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make doc-pictures` | the pictures in doc/pictures from the build |

`.ci/run` installs what the checks need and runs `make ci`.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and its list of misses |
| model/ | reference model, table generators, model test |
| tests/ | generated test cases, scan-flush bench |
| constraints/ | SDC of the func and shift modes |
| flow/ | layout scripts, technology set-up generators, make files |
| scripts/ | the project's own checks and small build scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
