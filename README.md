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

Figures come from commit c95fc5a and later commits with the same RTL and flow, as the run records say.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1000 pixels per 1000 cycles | bench run workload (ef6e479) |
| Latency | constant, at most 48 clocks | 42 in every run | bench, all runs (ef6e479) |
| Placed standard cells | about 38,000 | 38,074 at KNOTS 14 | trial placement, runs/02 (c95fc5a) |
| Outline | 1.3:1, 46% starting utilization | 1983.98 x 1525.92 um die, 46.01% | trial placement (c95fc5a) |
| Stage margin after placement | 0.8 ns on clk_pix | +1.171 ns | trial placement (c95fc5a) |
| Placed timing, ss_100C_1v60 with OCV | within 5% of each period | clk_pix +1.171, clk_fs +3.711, clk_apb +1.286 ns | trial placement (c95fc5a) |
| Trial global route | no overflow | 36 router cells over, none at the mouths | trial placement (c95fc5a) |
| Equivalence, placed netlist to RTL | proved | proved | make equiv (c95fc5a) |
| Mapping precision | 2 codes of I, 3 of Ct and Cp | 1.0, 1.15 and 1.66 codes | model test |
| Boundary inside BT.709 | at most 15% | 75.7% | model test, open |
| Coverage | 90% of lines and branches | 100% and 98.2% | sign-off coverage (ef6e479) |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% and 95% | sign-off mutants (ef6e479), open |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its generated test cases, the full RTL at full
size, the self-checking testbench with all nine runs passing, the constraints of both modes, the technology
set-up and the flow through placement, where the placed trial netlist meets the timing bound with the 0.8 ns
stage margin and is proved equal to the RTL. CI runs the model test, the bench, the flow to placement, the
floorplan check, the equivalence proof and the early sign-off.

Open, each listed with its figure in signoff/pending or tb/pending:

- The trial global route at placement still has 36 router cells over capacity, single tracks in the band.
- The tabulated gamut boundary lies up to 75.7% inside the exact BT.709 boundary near the cusps close to white,
  against the specification's 15%, because each 11.25-degree hue sector has one boundary.
- The mutant draw catches 25 of 30 (85% needed).
- The block is not signed off: no sign-off run has passed.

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
| scripts/ | the project's own checks and helpers |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
