# ictcp_tmo

ictcp_tmo is the ICtCp HDR-to-SDR tone and gamut mapper of an HD broadcast converter. It takes BT.2100 PQ
R'G'B' video at one 10-bit pixel per clock, linearizes it, converts it to ICtCp, maps the intensity through a
programmable cubic spline, rescales the chroma by the intensity ratio and compresses colours outside BT.709 with
a soft knee, all in a fixed 42-cycle pipeline at 78.75 MHz. Its six 512 x 32 SRAMs hold the PQ tables and the
gamut boundary. The chip's 144-bit frame-store bus passes through it from north to south on its own 100 MHz
clock, and an APB3 port on a 50 MHz clock loads the tables and parameters. It is one flat hardened block in the
sky130 hd library. Because the block is one flat level, its own timing is the flat timing.

![placed layout](doc/pictures/placed.png)

The placed layout at KNOTS 14: three SRAMs in each column, the channels between them, and the central band
with the frame-store corridor on its centre line.

## Targets and results

The RTL is frozen at commit ef6e479: later RTL changes need a reason from a report, a review finding or a
failing test. Each figure names the run that gave it (records in runs/).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1000 pixels per 1000 cycles | bench run workload (5ecf393) |
| Latency | constant, at most 48 clocks | 42 in every run | bench, all nine runs (5ecf393) |
| Placed standard cells | about 38,000 | 38,074 at KNOTS 14 | trial placement, runs/02 (c95fc5a) |
| Outline | 1.3:1, 46% starting utilization | 1983.98 x 1525.92 um die, 46.01% | trial placement (c95fc5a) |
| Stage margins on clk_pix | 0.8, 0.5, 0.25 ns | +1.171, +0.731, +0.490 ns | full pass, runs/04 (02ffe10) |
| Setup at ss_100C_1v60, hold at ff_n40C_1v95 | no negative slack | register paths met, hold +0.064 ns; reset bound -8.07 ns, recovery -5.36 ns | sign-off, runs/04 (02ffe10), open |
| Trial global route at placement | no overflow | 36 router cells over, none at the mouths | trial placement (c95fc5a), open |
| Global route after the tree, detailed route, DRC | clean | 0 edges over, 0 router markers, 0 DRC markers | sign-off, runs/04 (02ffe10) |
| Signals on met1 to met4, met5 straps only | as stated | met1 to met4, 3.2 um met5 straps on 180 um | sign-off routing, runs/04 (02ffe10) |
| Static IR drop | at most 3% per rail | 0.21% | sign-off, runs/04 (02ffe10) |
| RC correlation, total wire capacitance | within 5% | -12.5% | own check, runs/04 (02ffe10), open |
| RC correlation, 100 worst setup slacks | within 3% of the period | 11 over, worst 6.2% | own check, runs/04 (02ffe10), open |
| Mapping precision | 2 codes of I, 3 of Ct and Cp | 1.0, 1.15 and 1.66 codes | model test |
| Boundary inside BT.709 | at most 15% | 75.7% | model test, open |
| Coverage | 90% of lines and branches | 100% and 99.5% | sign-off coverage (5ecf393) |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 100% | sign-off mutants (5ecf393) |
| Power at tt_025C_1v80 | reported | 120.0 mW, 62.3 mW of it in the SRAMs | sign-off, runs/04 (02ffe10) |

The SRAM timing at the slow and fast corners rests on the kit's typical view scaled by the standard cells'
corner ratios, so those figures are estimates.

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its generated test cases, the full RTL at full
size (frozen at ef6e479), the self-checking testbench (nine runs, all passing in the sign-off's simulator and
in the team's four-state simulator), the constraints of both modes, the technology set-up and the flow to GDS.
The recorded full pass (runs/04, runs/signoff.csv) routed with no router or DRC markers, met setup on every
register path and hold at every corner in both modes, and passed the sign-off's checks of
routing, placement, grid, power, IR, LVS, DRC, equivalence, RTL, gate-level simulation, coverage, mutants,
crossings and sdc, and the project's scan flush, four-state reset, floorplan and stage-margin checks. CI runs
the model test, the bench with mutants and coverage, the bench in the four-state simulator, the flow to
placement, the floorplan check and its self-test, equivalence of the placed netlist, and the early sign-off.

The block is not signed off. Open, each with its figure in signoff/pending:

- The reset input's bound misses by 8.07 ns and its recovery by 5.36 ns after the ECO's repairs on that net.
- Four SRAM pins on the outer macro edges are over 0.5 ns of slew at ss, and one hold buffer is over its load.
- Eight nets break an antenna rule, constant-tied or very long ones.
- Clock-pin slew at the typical corner is 182.5 ps against 150 ps at 16 port registers in channel W1.
- RC correlation: total wire capacitance -12.5% against 5%, and 11 of the 100 worst slacks beyond 3%.
- The trial global route at placement still has 36 router cells over capacity, single tracks in the band,
  although the route after the tree has none.
- The tabulated gamut boundary lies up to 75.7% inside the exact BT.709 boundary near the cusps close to white,
  against the specification's 15%, because each 11.25-degree hue sector has one boundary.
- The locked planned size (76,000 cells) is twice the requirements' 38,000.

## Building and testing

The flow needs the sky130A kit under `$PDK_ROOT`, the open tools (OpenROAD, Yosys, Verilator, KLayout, Magic,
Netgen), the team's synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, `signoff run --only lock,design,bench`, the flow through placement, the floorplan check and its self-test, equivalence of the placed netlist, and `signoff run --early` on the placed DEF |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan swap and placement |
| `make signoff` | the whole flow to GDS and the hand-off views, the full `signoff run`, and the project's own checks |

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
