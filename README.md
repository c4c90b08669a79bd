# ictcp_tmo

ictcp_tmo is the ICtCp HDR-to-SDR tone and gamut mapper of an HD broadcast converter. It takes BT.2100 PQ
R'G'B' video at one 10-bit pixel per clock, linearizes it, converts it to ICtCp, maps the intensity through a
programmable cubic spline, rescales the chroma by the intensity ratio and compresses colours outside BT.709 with
a soft knee, all in a fixed 42-cycle pipeline at 74.25 to 78.75 MHz. Its six 512 x 32 SRAMs hold the PQ tables and the
gamut boundary. The chip's 144-bit frame-store bus passes through it from north to south on its own 100 MHz
clock, and an APB3 port on a 50 MHz clock loads the tables and parameters. It is one flat hardened block in the
sky130 hd library. Because the block is one flat level, its own timing is the flat timing.

![routed layout](doc/pictures/routed_compact.png)

The routed layout of release 1.5.1, the compact derivative in the next chip's 1,880 x 1,460 um slot: three SRAMs
in each column, the channels between them (W1 and E1, the upper pair, one router cell taller), and the central
band with the frame-store corridor on its centre line. The routed layouts of release 1.3 (the base) and of
releases 1.4 and 1.4.1 (functional ECO 1), the placed layout and the trial route's congestion map are in
doc/pictures/.

## Release

Release 1.5.1 is commit 71ce188 (71ce18823b46218846137c3037217c4c7f2b9c29); its record is
runs/15-release-1.5.1.rst and runs/signoff.csv. It is release 1.5 with three checks made as strict as the
requirements say (the boundary test's never-outside check on its own, the shift mode's scan budget of 16 ns in
the sign-off configuration, the knot count stated beside the plan), the interface statements made exact, the
hand-off comparisons timed in the flow's own timer, and the compact derivative's drive rule at 20 fF for size-2
drivers, which changes its layout from the route stage on. `make -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10` ran once on a clean checkout of it, with build/ linked to an empty folder, from 02:52 to 04:47
(1 h 55 min; make ended with exit status 0); it rebuilt the base (final DEF and GDS equal to release 1.3's), the
ECO on it (final DEF equal to release 1.4's) and the derivative, and ran the sign-off on all three: the base and
the derivative gave SIGNOFF PASS, the ECO SIGNOFF OPEN as in release 1.4.1, and every project check passed. CI
passed on the same commit, on a clean clone with an empty HOME (32 minutes, beside the release run). The
technology set-up checksum is unchanged (56b97937...).

Release 1.5 is commit b835939 (b835939819b86df666cb1433ff69682eacc96d5d); its record is
runs/14-release-1.5.rst and runs/signoff.csv. It adds the compact derivative ictcp_tmo_compact (the Compact
derivative page in doc/): release 1.4's function (GAMUT_COUNT at 0x020, ID 0x544D_4F02), synthesized and laid out again from the ECO's patched sources for the
next chip's slot of 1,880 x 1,460 um, on the same technology set-up, limits, constraints and flow, with
settings of its own in flow/ictcp_tmo_compact/. `make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` ran
once on a clean checkout of it, with build/ linked to an empty folder, from 15:54 to 17:31 (make ended with exit status 2, because a project check of the derivative failed); it rebuilt the base (final
DEF and GDS equal to release 1.3's), the ECO on it (final DEF equal to release 1.4's) and the derivative, and
ran the sign-off on all three: the base and the derivative gave SIGNOFF PASS, the ECO SIGNOFF OPEN as in
release 1.4.1. CI passed on the same commit, on a clean clone with an empty HOME (15 minutes). The
technology set-up checksum is unchanged (56b97937...).

Release 1.4.1 is commit c018348 (c018348af50bc524e10383741f6df0d1eef7c7e9); its record is runs/13-release-1.4.1.rst
and runs/signoff.csv. It is release 1.4 with the ECO's sign-off mended: the equivalence check now compares the
ECO's final netlist with the ECO's synthesized reference, the base's synthesized netlist with the patch wired
in (`make eco1-netlist`), and a route among held wires was tried twice against the ECO's routed-net count
(switched off; runs/13 gives the trials). The layouts are release 1.4's. `make signoff
SIGNOFF_FLAGS=--record` ran once on a clean checkout of it, with build/ linked to an empty folder; it rebuilt
the base (final DEF and GDS equal to release 1.3's) and the ECO on it (final DEF equal to release 1.4's), and
signed both off. CI passed on the same commit, on a clean clone with an empty HOME (17 minutes). The
technology set-up checksum is unchanged (56b97937...).

Release 1.4 is commit 70200ff (runs/12-release-1.4.rst): release 1.3 with functional ECO 1 (doc/eco1.rst),
which adds one read-only register, GAMUT_COUNT (0x020), with the number of valid pixels of the last complete
frame whose chroma lay outside the gamut boundary, and the ID 0x544D_4F02. The base's RTL and scripts are
unchanged, the RTL, model, case and testbench changes are patches in eco/eco1/, and flow/eco1.tcl adds 419
cells to the signed-off database without moving, resizing or removing any of its cells. Release 1.3 (the base)
is commit 2508fe5 (runs/11-release-1.3.rst). Release 1.2 was commit d95705a (runs/10), release 1.1 commit
da44582 (runs/09), release 1.0 commit 1aed198 (runs/08).

**No configuration is signed off in the requirements' sense.** The base and the derivative gave SIGNOFF PASS
(29 checks, the lock among them), with every project check passing, but both carry the gamut boundary that lies
up to 19.1% inside BT.709 where 15% is allowed. The ECO's configuration gave SIGNOFF OPEN: 29 checks passed,
its equivalence check among them, and only its goal nets_rerouted is missed (3,978 nets with other wires,
against its plan's 700), which stands in signoff/pending after three attempts.

## Targets and results

The RTL was frozen at commit ef6e479. It changed after freeze for the boundary lookup by hue nodes and its
finer CORDIC (runs/07), because the model test of the gamut boundary failed at 75.7% against 15%, and for
release 1.1 in its register declarations and knot-field reads, because the equivalence proof could not pair
registers by name and the reference left values open (runs/09).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, both modes, every corner | make signoff, runs/11 |
| Netlist against the RTL | proved | final and placed netlists proved equal, register by register | equivalence tool, runs/11 |
| Project checks | all pass | all pass | make signoff, runs/11 |
| Throughput | 1 pixel per clock | 1000 pixels per 1000 cycles | bench run workload, runs/11 |
| Latency | constant, at most 48 clocks | 42 in every run | bench, all ten runs, runs/11 |
| Spline knots | 16 planned, 8 to 32 accepted | 14 built, the count that placed nearest the planned size (38,074 cells; 39,321 at 16); software for 16 knots gets apb_pslverr on knots 14 and 15 | placement, runs/02 |
| Placed standard cells | about 38,000 (ceiling 76,000) | 41,164; 44,233 in the final layout, 578,856 um2 | placement and final stage, runs/11 |
| Outline | 1.3:1, 46% starting utilization | 1983.98 x 1525.92 um die, frozen at 46.01% (runs/02, runs/05); 48.19% as built | floorplan, runs/11 |
| Stage margins on clk_pix | 0.8, 0.5, 0.25 ns | +1.084, +1.223, +1.211 ns | flow reports, runs/11 |
| Setup at ss_100C_1v60, hold at ff_n40C_1v95, both modes | no negative slack | +1.114 ns setup, +0.050 ns hold | sign-off, runs/11 |
| Trial global route at placement | reported | 6 router cells over, with the reserve that the measured growth needs | placement, runs/11 |
| Global route after the tree, detailed route, DRC | clean | 0 edges over, 0 router markers, 0 DRC markers | sign-off, runs/11 |
| Signals on met1 to met4, met5 straps only | as stated | met1 to met4, 3.2 um met5 straps on 180 um | sign-off routing, runs/11 |
| Clock-pin slew | at most 150 ps | 80.8 ps | sign-off clocks, runs/11 |
| Static IR drop | at most 3% per rail | 0.20% VPWR, 0.18% VGND | sign-off, runs/11 |
| RC correlation, total wire capacitance | within 5% | -2.62% (global-route estimate) | own check, runs/11 |
| RC correlation, 100 worst setup slacks | within 3% of the period | all 132 within 3%, worst 1.52% (1.88% and 2.54% on two other placement draws) | own check, runs/11 |
| Mapping precision | 2 codes of I, 3 of Ct and Cp | 1.0, 1.15 and 1.66 codes | model test |
| Boundary inside BT.709 | at most 15% | 19.1% | model test, open |
| Coverage | 90% of lines and branches | 100% and 99.6% | sign-off coverage, runs/11 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | sign-off mutants, runs/11 |
| Power at tt_025C_1v80 | reported | 122.3 mW on the workload | sign-off, runs/11 |

Release 1.4.1 (functional ECO 1), from the release run of runs/13; the base's figures above are also this
run's, equal to runs/11's. Where a target is not listed it is release 1.3's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF OPEN: 29 checks passed; the goal nets_rerouted open | sign-off, runs/13 |
| ECO's netlist against its synthesized reference | proved | proved: 10,111 registers, 225 outputs, 354 macro inputs | sign-off equiv, runs/13 |
| ECO's netlist against the patched RTL | proved | proved, register by register | equivalence tool, runs/13 |
| Base untouched | no base cell moved, resized or removed; ports, pins, outline, clock tree kept | 0 moved, 0 resized, 0 removed; frozen check passed | sign-off frozen, runs/13 |
| Cells added, nets rerouted | plan: up to 600 and 700 | 419 and 3,978 | sign-off goals, runs/13, open |
| Setup at ss_100C_1v60, hold at ff_n40C_1v95 | no negative slack | +0.509 ns setup, +0.050 ns hold | sign-off, runs/13 |
| Clock-pin slew, port skew | at most 150 ps, 0.5 ns | 82.4 ps, 0.337 ns | sign-off clocks, runs/13 |
| Static IR drop, power | at most 3%; reported | 0.20%; 124.0 mW | sign-off, runs/13 |
| Coverage, mutants | 90%; 85% and 70% | 100% and 99.6%; 96.7% and 100% | sign-off, runs/13 |
| Scan chains | one clock each | chain 5 (clk_pix) 1,340, chain 6 (clk_apb) 2,101; flush passes | own check, runs/13 |

Release 1.5.1 (the compact derivative), from the release run of runs/15, beside the base of the same run.

| Target | Required | Base | Derivative | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 29 checks, both modes, every corner | sign-off, runs/15 |
| Die | within the slot of 1,880 x 1,460 um (2,744,800 um2) | 1983.98 x 1525.92 um | 1880.00 x 1460.00 um, 2,744,800 um2 | floorplan check, runs/15 |
| Utilization, starting and after placement | (46% in the base's outline) | 48.19%, 51.11% | 51.21%, 54.26% | floorplan and placement, runs/14 |
| Stage margins on clk_pix | 0.8, 0.5, 0.25 ns | +1.084, +1.223, +1.211 ns | +1.282, +0.954, +0.882 ns | flow reports, runs/15 |
| Setup at ss_100C_1v60, hold at ff_n40C_1v95 | no negative slack | +1.114, +0.050 ns | +1.020, +0.052 ns | sign-off, runs/15 |
| RC correlation, total wire capacitance | within 5% | -2.62% | -1.50% (-2.35% and -2.03% on two other draws) | own check, runs/15 |
| RC correlation, 100 worst setup slacks | within 3% of the period | 1.52% (1.88% and 2.54%) | 2.90%; 1.39% and 2.20% on two other draws | own check, runs/15 |
| Port skew, clock-pin slew | at most 0.5 ns, 150 ps | 0.250 ns, 80.8 ps | 0.471 ns, 101.1 ps | sign-off clocks, runs/15 |
| Static IR drop, power at tt | at most 3%; reported | 0.20%, 122.3 mW | 0.24%, 122.9 mW | sign-off, runs/15 |
| Standard-cell area, final | reported | 578,856 um2 | 591,748 um2 (584,103 in release 1.5) | sign-off, runs/15 |
| Hand-off models against the block | agree | agree | agree, both modes, every corner | make handoff, runs/15 |

The SRAM timing at the slow and fast corners rests on the kit's typical view scaled by the standard cells'
corner ratios, so those figures are estimates, as are power and IR drop, which take the macros' power from the
requirements' 6 mW.

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its generated test cases, the full RTL at full
size, the self-checking testbench (ten runs, passing in the sign-off's simulator and in the team's
four-state simulator), the constraints of both modes, the technology set-up with the pre-route RC fitted on
this block (doc/setup.rst), the flow to GDS, the proof of the placed and final netlists against the RTL, the
hand-off views with their comparison against the block (`make handoff`), the RC correlation on the release
layout (closed in release 1.3), and the sign-off run of release 1.3.

Closed in release 1.4: the count and the new ID as functional ECO 1, with its plan and review, the patched
RTL, model, cases and testbench (eleven runs), the ECO stage on the signed-off database, the proof of the ECO's
final netlist against the patched RTL, its own sign-off configuration, and the hand-off views of the ECO'd
block in build/eco1/handoff. Closed in release 1.4.1: the ECO's sign-off equivalence check, against the ECO's
synthesized reference (the base's synthesized netlist with the patch wired in).

Closed in release 1.5: the compact derivative's floorplan plan from the data flow, with its review (C-1 to C-8
in the design review), its settings folder on the base's scripts, its synthesis, layout and sign-off
configuration, the floorplan check's hold of the die to the slot, CI's lock, design, placement, floorplan and
early checks of the derivative, and its hand-off views in build/compact/handoff.

Closed in release 1.5.1: the derivative's RC correlation over three placement draws (2.90%, 1.39% and 2.20% of
the period, with its drive rule at 20 fF for size-2 drivers; a fit of the pre-route RC on its own layout was
tried first and left one draw at 3.10%), the comparison of its shift-mode models with the block (both
comparison sessions now in the flow's own timer, which clocks the registers behind the clock gates that the
shift mode holds shut), the boundary test's never-outside check as a test that no pending row can list, the
shift mode's scan budget of 16 ns in the sign-off configuration (seen to fail on a shift SDC with 12 ns), the
knot count beside the plan, and eleven interface statements (COMMIT, select 6, PIX_RESET, COMMIT_PENDING,
first pixel, stopping a clock, clk_pix rate, GAMUT_COUNT bounds and resets) with the clock insertion delays of
every delivered layout in the integration notes.

Open, with its figure and cause in signoff/pending:

- The ECO changes the wires of 3,978 nets, against the 700 of its plan: the incremental global route moves
  nets out of the congestion at the mouth of channel E2 and the detailed route rips up neighbours of the
  about 420 nets whose pins changed. Two further attempts held the other wires as special wires while the
  changed nets were routed; where that converged its first route alone took 841 to 895 nets and base cells
  moved, and elsewhere it did not converge (runs/13). The held route stays in the ECO stage, off. Cells added
  (419), removed, moved and resized (0) meet the plan's bounds.

- The tabulated gamut boundary lies up to 19.1% inside the exact BT.709 boundary (0.2% of the test pixels
  beyond 15%), on the cyan ridge near white and the blue-magenta ridge near black. The cyan ridge is under a
  degree wide and moves by about 8 degrees in hue over I, which no fixed set of hue nodes follows. Six lookup
  designs were worked in the model (runs/07); the built one, 64 hue nodes blended across hue, is the best.
- The boundary search departs from the requirements' four-level binary search. It searches three levels
  over 8 segments at each of 64 hue nodes, because the 512-word vertex macro holds 64 nodes of 8 segments;
  four levels of 16 segments would leave 32 nodes, whose best blend fell up to 31.4% inside BT.709 in the model
  study of runs/07 (the built design 19.67% there, 19.1% in the model test). The specification states this
  where the search is described.

Known weaknesses of release 1.5.1, not mended: the derivative's released draw meets the correlation limit by
0.012 ns (2.90% against 3%), on long nets at the band's west edge whose drivers are already of the largest
size and on a clock branch into W2, which the drive rule does not resize; the model check's self-test and the
sdc check's failure on a short scan budget were run by hand, not by make signoff; a sign-off configuration
entry placed after a matching * entry binds nothing and passes the sign-off's unmatched check, which the
first placement of the scan entry showed (runs/15).

Known weaknesses of release 1.5, not mended: the derivative's port skew on clk_pix is 0.471 ns against the
0.5 ns limit (0.468 ns in release 1.5), with the video input registers at the west end of channel W1 the
latest sinks; its sign-off clock skew figure is 0.595 ns (the base 0.416 ns); one placement draw (seed 3)
overflowed its trial route in
136 router cells, most of them in the south channel west of the corridor and in E1, though its route after the
tree had none; the ECO rounds of the derivative repair slew with a 10% margin because the sign-off's
extraction read one long net 1.5% over the flow's.

Known weaknesses of release 1.4 and 1.4.1, not mended: the count's saturation at 2,097,151 is tested in the model
only, since a frame that long is far beyond the testbench's time; the bench has no delays, so the transfer's
worst round trip of 14 clk_pix cycles and the crossing delay are checked by the stated bounds only; one
mutant of the new logic survives (the asynchronous reset of the APB end's request synchronizer tail, which
the specified 1.0 us reset with running clocks hides); the ECO's clock branches raise the slew of the two
tree nets that feed them (clk_apb 0.07 to 0.26 ns, clk_pix 0.09 to 0.15 ns) and put the new clk_pix registers
up to 0.36 ns after their clock's mean arrival; the ECO stage's timing is read in one session of both corners,
which the sign-off does not do.

Known weaknesses of the base, not mended: one mutant survives the bench, argued in runs/05; the Liberty models carry no
on-chip variation on their clock-to-output arcs, and neither times a change of scan_en between shift and
capture (doc/integration.rst); the gated shadow-register pattern is written out for each group of the APB
register file, and the commit and table handshake ends repeat one toggle-and-synchronizer structure, where
shared modules could serve; the bench takes most of its 40 s budget under sign-off load; the G lane of the
linearization runs four times between the W2 and W1 channel mouths along the band's west edge, and a region
that keeps it in one place was not tried (runs/10); the RC correlation holds with a margin of 0.19 to 0.06 ns
over three draws, and the length bounds did not measurably cut the share of detoured global routes, so the
scatter of single nets stays its limit (runs/11); the setup repair and the incremental routes leave 2,272
drivers over the drive rule at the end of the route stage, counted and not mended; the slow-corner Liberty
models differ from the block by up to 6.9 ps at scan_out[1], against the 10 ps limit (9.0 ps in OpenSTA up to
release 1.5; runs/15).

## Building and testing

The flow needs the sky130A kit under `$PDK_ROOT`, the open tools (OpenROAD, Yosys, Verilator, KLayout, Magic,
Netgen), the team's synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, `signoff run --only lock,design,bench,mutants,coverage`, the bench in the team's simulator, the flow through placement, the floorplan check and its self-test, the placed netlist proved against the RTL and the proof's self-test on a netlist with one gate changed, `signoff run --early` on the placed DEF, the ECO's lock, design and bench checks on its patched sources, and the compact derivative's lock and design checks, its flow through placement, its floorplan check with the self-test of the slot, and `signoff run --early` on its placed DEF |
| `make place` | technology set-up, synthesis, floorplan, power grid, scan swap and placement |
| `make handoff` | the hand-off views in build/handoff from the final database, checked against one another, and those of the compact derivative in build/compact/handoff |
| `make eco1-backend` | functional ECO 1 on the base's final database: patched sources, patch netlist, ECO stage, final stage, GDS and views in build/eco1 |
| `make eco1-checks` | the ECO's final netlist proved against the patched RTL, the scan flush, the four-state reset check, the exception report and the floorplan check on the ECO's layout |
| `make signoff` | the whole flow to GDS and the hand-off views, the full `signoff run`, the set-up checksum and the project's own checks, the proof of the final netlist against the RTL and the hand-off views' comparison with the block among them; then the same for functional ECO 1 (signoff/ictcp_tmo_eco1.toml), and beside them for the compact derivative (signoff/ictcp_tmo_compact.toml, `make -j2` runs the two at once); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv and runs/setup.sha256 |
| `make compact-TARGET` | TARGET (place, backend, signoff, rc-correlation and the rest) for the compact derivative, in build/compact with the settings of flow/ictcp_tmo_compact/ |
| `make rc-diagnosis` | after `make rc-correlation`: where the pre-route estimate and the extraction part, by layer, net length, place and driver, with the worst path's stages and the 20 worst endpoints' slack differences shared out by cause |
| `make doc-pictures` | the pictures in doc/pictures from the build |

`.ci/run` installs what the checks need and runs `make ci`.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, technology set-up, functional ECO 1, compact derivative, design review |
| rtl/ | SystemVerilog, one module per file, as frozen at release 1.3 |
| eco/ | functional ECO 1: patches to the RTL, model, cases and testbench, the patch module, its constraints and its connections to the base |
| tb/ | testbench |
| model/ | reference model, table generators, model test |
| tests/ | generated test cases, scan-flush bench |
| constraints/ | SDC of the func and shift modes |
| flow/ | stage scripts, platform settings, set-up generators and make files; flow/ictcp_tmo/ holds the block's own setup, floorplan, clock and ECO settings, and flow/ictcp_tmo_compact/ the compact derivative's, which source them |
| scripts/ | the project's own checks and small build scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
