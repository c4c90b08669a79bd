Release 1.3: the RC correlation held over placements by cutting the estimate's scatter at its causes
=====================================================================================================

Release 1.3 is commit 2508fe5. It was cloned into a new folder, build/ was linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once, with the Makefile's default of 8 threads.
Make built the technology set-up, synthesis, the layout from the floorplan to GDS with both ECO passes, the
hand-off views with their checks, the whole sign-off with ``--record``, the set-up checksum and the project's
own checks. It took 51 minutes and ended with exit status 0: SIGNOFF PASS (29 checks, both modes, every
corner), the final netlist proved equal to the RTL, and every project check passed, the RC correlation among
them (worst endpoint 1.52% of the period, limit 3%; total capacitance -2.62%, limit 5%). runs/setup.sha256
came out unchanged (56b97937...). The final DEF (sha256 9be51e38...) and GDS (sha256 d71a975e...) are
byte-identical to those of the full trial run below, and the route stage's DEF to that of configuration D6's
own draw. CI passed on 2508fe5 on a clean clone with an empty HOME, in 12 minutes.

Release 1.2 (record 10) missed the RC correlation on 5 of 129 endpoints of its own layout (worst 4.09% of the
period against 3%), and over three placement draws its configuration lay at 2.59% to 4.09%. This record splits
the slack differences of that configuration by cause, gives the fixes that the split justified, every
configuration built on the way over three draws each (failed ones too), and the release run. The RTL, the
outline, the floorplan (macro places, orientations, channels, mouths, keep-outs), the locked limits, the
technology set-up and the stage margins are unchanged.

The split of release 1.2's error
--------------------------------

``make rc-diagnosis`` now also writes split.txt (scripts/rc_diagnosis.py, ``split``). For each of the 20
endpoints whose slacks differ most, it times the estimate's worst path on the extraction too, through the same
driver pins (scripts/path_nets.tcl with PATH_THROUGH), pairs the two stage by stage, and gives each stage's
delay difference (the cell's delay with the wire to its input) to the net that the stage drives, classed by
driver size and by net: detour (guides 1.2 times the route or more, nets of 20 um and more), short (under
20 um), or where the net runs (channel, band edge, band inside). The clock (launch, capture and pessimism
removal together), the setup time and a change of worst path stand apart. A change of input slew that one
net causes lands on the next stage, so the driver and net shares are approximate by up to the next stage's
slew sensitivity. The correlation check now also prints the mean and standard deviation of the slack
differences over its compared endpoints.

It ran on release 1.2's configuration (commit bfce0db, which builds release 1.2's layout byte-identically)
over its own draw and seeds 2 and 3, place to route at 4 threads (the draws of record 10, rebuilt; the own
draw's route DEF is release 1.2's). Shares are of the causes' magnitudes summed per endpoint:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 9 9 9 9 9 9 10

   * - Draw
     - Worst
     - Std. dev.
     - Clock
     - Detour
     - Size 1
     - Size 2+
     - Setup
     - Path
     - Over 3%
   * - own
     - 4.09%
     - 0.138 ns
     - 4%
     - 22%
     - 32%
     - 19%
     - 4%
     - 18%
     - 5 of 129
   * - seed 2
     - 2.59%
     - 0.098 ns
     - 7%
     - 12%
     - 36%
     - 24%
     - 3%
     - 18%
     - 0 of 139
   * - seed 3
     - 3.47%
     - 0.129 ns
     - 13%
     - 2%
     - 29%
     - 49%
     - 3%
     - 3%
     - 4 of 123

The data stages alone, by driver and by net:

.. code-block:: text

   own draw  data stages |sum| 8.52 ns: band edge 33%, detour 31%, short 25%, band inside 11%, channel 0% | size 1 72%, size 2+ 28%
   seed 2    data stages |sum| 4.50 ns: band inside 34%, short 28%, band edge 19%, detour 17%, channel 3% | size 1 63%, size 2+ 36%
   seed 3    data stages |sum| 5.07 ns: band edge 69%, short 16%, band inside 13%, detour 3%, channel 0%  | size 2+ 63%, size 1 37%

The dominant share is the drivers' sensitivity to load: size-1 drivers carry 29% to 36% of the causes and 37%
to 72% of the data stages, larger drivers 19% to 49% of the causes. Detours are second on the own draw (22%,
nearly all on size-1 drivers) and small on seed 3 (2%). The clock is 4% to 13%: the estimate reads each
side of the tree 0.13 to 0.15 ns slow on the mean, and launch and capture cancel but for their own branches. "Path"
is the amount by which another path binds on the extraction, which always makes the difference smaller. The
worst single stages over the three draws (load estimated against extracted, delay difference):

.. code-block:: text

   own     u_pq_oetf._3587_/Y          o21ai_1    21.0  15.0 fF  +0.322 ns  86 um routed, 110 um of guides
   seed 2  u_apb_regs._1855_/Y         nor2_1     44.0  28.0 fF  +0.321 ns  21 um routed,  97 um of guides
   own     u_lms_matrix._08777_/Y      xnor2_1    18.0  13.0 fF  +0.301 ns  66 um routed,  83 um of guides
   seed 3  _4533_/X                    a21bo_2   215.0 167.0 fF  +0.255 ns 937 um routed along the band edge
   own     u_apb_regs._3193_/Y         a22oi_1    14.0   8.0 fF  +0.168 ns  27 um routed,  55 um of guides
   own     u_gamut_search._04085_/Y    o221ai_1   26.0  18.0 fF  +0.158 ns  63 um routed,  97 um of guides

Over all endpoints of both slack lists (about 550) the standard deviation of the slack differences is 0.125,
0.103 and 0.129 ns on the three draws; over the compared endpoints (the 100 worst of each timing) 0.138,
0.098 and 0.129 ns.

The kit's sensitivities, from the slow-corner Liberty (delay slope between 5 and 20 fF at 0.3 ns input
slew, the larger of rise and fall, over the cells that may be used):

.. code-block:: text

   size 0    7 cells  median 38.7 ps/fF  90% 86.8
   size 1  123 cells  median 13.1 ps/fF  90% 36.5  max 54.3
   size 2  111 cells  median  8.6 ps/fF  90% 18.7  max 28.8
   size 4   99 cells  median  5.4 ps/fF  90% 11.8  max 15.8
   size 8   10 cells  median  3.1 ps/fF  90%  5.7

One more reading, not a fix: the check builds its estimate from the guide file that the route stage writes,
which the router reads back with a warning that it differs from the routes built from it (in 8,127 places on
release 1.2's layout). Timed on the global routes held in the route stage's own database instead (the
estimate that the stage margins read; a script outside the repository, on the R12 and D1 draws), the total
wire capacitance came within -0.3% to -0.7% of the extraction against -2.0% to -2.7%, but the worst slack
differences did not get smaller: 4.22%, 2.63% and 3.66% on R12's three draws (against 4.09%, 2.59% and
3.47%), 3.25%, 4.36% and 5.54% on D1's (against 2.42%, 4.23% and 5.66%). The check was left as it is.
The script that timed the stage's own global routes was a working copy of the RC correlation's timer run and
was never committed, so these figures cannot be rebuilt from the repository.

Fixes
-----

Each is a scripted, commented step of the route stage, for the whole block, in its own commit:

* Drive rule (4624e23; flow/backend.tcl apply_drive_rule, settings in flow/ictcp_tmo/setup.tcl). After the
  load repair on the global routes and ahead of the setup repair, a driver under size 2 drives at most 3 fF of
  estimated wire and one under size 4 at most 40 fF, on every output whose setup slack lies within 1.5 ns
  above that of the 100th worst endpoint (the last that the correlation compares). A driver that breaks it
  takes the smallest size of its family that keeps it and may be used. 3 fF is about 15 um of wire: at the
  size-1 cells' 90th percentile (37 ps/fF) and a fifth of the wire missed (the 10th and 90th percentiles of
  short nets lie at -23% and +23%), about 20 ps a stage; 40 fF at size 2 (median 8.6 ps/fF) is 70 ps a stage.
  Clock, delay, tie and physical cells and dont_touch instances keep their size. Cost on the three draws of
  the released configuration: 5,300 to 5,390 drivers resized, +16,700 to +17,700 um2 of cell area, no cells
  added. The stage reports what the setup repair and the incremental routes leave of the rule (772 to 2,272
  drivers, counted under the reach at the end of the stage, which rises with the repaired slacks).
* Length bounds (b2c70c5, with the router hook tools/length_bound.tcl of ae7a278; flow/backend.tcl
  bound_net_lengths).
  Before the first global route, every signal net whose driver's setup slack lies within 0.4 ns above that of
  the 100th worst endpoint gets a length bound of 1.25 times its estimated length and two routing cells, which
  the routers keep as far as they can, routing such nets first: 5,851 to 8,432 nets on the three draws.
* Trial route reserve (0151daa; flow/ictcp_tmo/setup.tcl route_adjustments). With both steps the vertical demand grew
  from placement to the global route by 10.1% to 11.4%, which needs a reserve of up to 0.102; met2 and met4
  keep 0.15 (rounded up to 5%, as the setting says). The trial route runs after the placement is saved, so
  the layout does not change; its overflow is reported below.

What the length bounds did to the guides, on the own draw and seed 2 (nets of 20 um and more, guides over
1.2 and 1.5 times the routed length; the bounded set recomputed on the clock-tree database, which is the same
for both configurations):

.. code-block:: text

   release 1.2 own draw  bounded  2800 nets: 8.5%, 1.07%, guides over the bound 108   others 17167 nets: 8.2%, 1.30%
   release 1.3 own draw  bounded  2823 nets: 8.9%, 0.67%, guides over the bound  44   others 17299 nets: 8.3%, 1.36%
   release 1.2 seed 2    bounded  1875 nets: 7.3%, 0.75%, guides over the bound  59   others 18176 nets: 8.1%, 1.33%
   release 1.3 seed 2    bounded  1889 nets: 7.8%, 0.85%, guides over the bound  38   others 18400 nets: 8.3%, 1.29%

The bounds halved the bounded nets whose guides exceed their bound, but the share of detoured guides did not
fall, neither over the block (8.2% and 8.0% before, 8.4% and 8.3% after) nor on the bounded nets. The global
route stayed at 0 edges over capacity on every draw. Detours stay a part of the scatter (3% to 21% of the
data stages after the fixes); guides that follow the detailed router more closely were not found.

Configurations and draws
------------------------

Every configuration ran place to route over the placer's own draw and seeds 2 and 3 (``PLACE_SEED``), at
4 threads, with ``make rc-correlation``, ``make rc-diagnosis``, the stage margins and the route growth on
the route stage's layout. Worst is the worst endpoint as a share of the period, std. dev. that of the slack
differences over the compared endpoints; growth is the band's vertical growth, trial the trial route's
router cells over capacity.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Configuration
     - own draw
     - seed 2
     - seed 3
   * - R12, release 1.2
     - 4.09%, 0.138 ns, 5 over; +9.3%, trial 5
     - 2.59%, 0.098 ns; +9.3%, trial 4
     - 3.47%, 0.129 ns, 4 over; +10.8%, trial 0
   * - D1, drive rule with one pair (size 2 over 3 fF), within 2 ns of the worst slack
     - 2.42%, 0.104 ns
     - 4.23%, 0.117 ns, 2 over
     - 5.66%, 0.156 ns, 3 over; route growth failed (+11.2%)
   * - D2, and a second pair (size 4 over 40 fF)
     - 1.96%, 0.097 ns
     - 2.81%, 0.091 ns
     - 3.79%, 0.101 ns, 2 over
   * - D3, and the length bounds within 0.8 ns of the worst slack
     - 2.76%, 0.087 ns
     - 2.20%, 0.073 ns
     - 2.17%, 0.091 ns; route growth failed (+11.2%)
   * - D4, D3 with the drive rule moved after the setup repair
     - 3.02%, 0.102 ns, 1 over
     - 1.91%, 0.087 ns
     - 3.38%, 0.138 ns, 5 over; route growth failed (+11.5%)
   * - D6, D3 with both reaches from the 100th worst endpoint and the reserve 0.15 (released)
     - 1.52%, 0.090 ns; +10.5%, trial 6
     - 1.88%, 0.087 ns; +10.1%, trial 48
     - 2.54%, 0.080 ns; +11.4%, trial 12

What each step showed:

* D1: the size-1 share fell (29% to 36% before, 6% to 8% on seeds 2 and 3), and larger drivers took over
  (77% and 54%): on seed 2 a size-2 gate on a 944 um band-edge net (210 against 158 fF, +0.289 ns), on
  seed 3 detoured nets on size-2 gates (an o21ai_2 on 36 um routed with 152 um of guides, +0.293 ns).
* D2: the second pair took the long-net drivers; the standard deviation fell on all three draws.
* D3: better on two draws and the spread over draws narrower. A configuration's worst endpoint spreads
  over 0.6 to 1.8 points of the period across its three draws, so how much of this gain the bounds
  themselves bring is not settled; the guide figures above show no fall in detours.
* D4: applied after the setup repair instead, the rule left 426 to 707 drivers over it after the last
  incremental route and the correlation worse on two draws; not adopted. Applied before it (D6), the setup
  repair sizes down and builds new cells, and 772 to 2,272 drivers end the stage over the rule.
* The reach of D3 counted from the worst slack took 2,832 to 10,432 nets into the bounds, by how far the
  worst endpoint stood from the rest; counted from the 100th worst endpoint (D6) it took 5,851 to 8,432.
  A configuration D5 (D4 with those reaches) was written and not run; D6 took its reaches.

The released configuration is D6, chosen for its fixes; it met both limits on all three draws. Its own draw
is the one below. The split on it:

.. code-block:: text

   own     worst 1.52%  std. dev. 0.090 ns  clock 17%  detour 11%  size 1 30%  size 2+ 33%  setup 4%  path 3%
   seed 2  worst 1.88%  std. dev. 0.087 ns  clock  5%  detour 17%  size 1 29%  size 2+ 31%  setup 3%  path 14%
   seed 3  worst 2.54%  std. dev. 0.080 ns  clock 25%  detour  3%  size 1 34%  size 2+ 28%  setup 2%  path 6%

Full trial run
--------------

Before the release, ``make signoff SIGNOFF_JOBS=10`` ran on an earlier form of the three flow commits, which
was not kept (the length bound's command then stood in the layout script instead of the router hook), from
the release 1.2 set-up and synthesis. Its route DEF is
byte-identical to D6's own draw and to that of the release commit's route stage. It stopped in ``make
handoff``: the func model at ss_100C_1v60 read 0.03 ns less hold slack than the block at apb_psel and
apb_penable, against the 5 ps limit.

.. code-block:: text

   FAIL: apb_penable hold: block 1.8581, model 1.8283, difference -0.0298 outside -0.005 to +0.005 ns
   FAIL: apb_psel hold: block 1.8221, model 1.7921, difference -0.0300 outside -0.005 to +0.005 ns

Both hold paths now end in u_apb_regs._3475_ (a22o_1), whose inputs A1 and B2 switch on the same edge. The
layout tool, which writes the models, times such inputs as switching together and took 30 ps off that stage
(its delay calculation prints "Inputs that switch together: delay -0.0305"); the top's timer (OpenSTA), which
the comparison uses, and OpenROAD, in whose sessions the sign-off times the block, give the arc B2 to X its
table value of 0.2866 ns alone (report_dcalc in each, on the same netlist and SPEF). On release 1.2's layout the hold path of these ports
ran through other gates. Fix (927116d, 2508fe5, design review L-6): the views session times by the cells'
tables alone, through a hook of the layout tool, before it extracts, times and writes. ``make handoff`` then
passed on the same build (largest differences at ss 1.5 ps at the inputs and 9.0 ps at the outputs), and
the rest of ``make signoff`` ran: every sign-off check passed but the record check, which compared the figures
with release 1.2's runs/signoff.csv (excepted endpoints 16,802 against 16,804) and which ``--record``
rewrites; every project check passed.

Release run
-----------

.. code-block:: text

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   technology set-up 56b97937a6142d9ca3973b21fca74f548136a3c9a2406a1b5ba857f4e92968d9 (unchanged)
   final netlist against the RTL: EQUIVALENT (exit 0), register by register
   floorplan check: 0 failures (48.19% at the floorplan, in the outline frozen at 46%)
   SCAN FLUSH PASS: 8 chains, 2277 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   length bounds: 8432 nets under 1.870 ns (endpoint 100 at 1.470 ns), 411990 um of estimated wire
   drive rule: 5390 drivers resized under 2.799 ns (endpoint 100 at 1.299 ns), +17687 um2 of cells
   at the end: drive rule: 2272 drivers over it under 3.119 ns (endpoint 100 at 1.619 ns)
   global-route estimate over 47547 nets  estimated    566.934 pF  extracted    582.169 pF  difference -2.62% (limit 5%)
     u_lms_matrix.w_q3[82]$_DFF_P_/D                                  1.595     1.788  -0.193  0.381
     u_lms_matrix.w_q3[69]$_DFF_P_/D                                  1.597     1.787  -0.190  0.381
     u_gamut_search.node_boundary_q[4]$_DFF_P_/D                      1.630     1.803  -0.174  0.381
   largest slack difference -0.193 ns at u_lms_matrix.w_q3[82]$_DFF_P_/D, 1.52% of its 12.698 ns period (limit 3%)
   slack differences over the 132 endpoints: mean -0.011 ns, standard deviation 0.090 ns (shown only)
   RC CORRELATION PASS
   stage margins: placement +1.084, clock tree +1.223, global route +1.211 ns: STAGE MARGINS PASS
   route growth in the band +26.4% (met1, met3) and +10.5% (met2, met4), reserves 0.25 and 0.15: ROUTE GROWTH PASS
   EXCEPTION REPORT PASS: mode func, 8 exceptions, 16254 of 33613 endpoints covered
   EXCEPTION REPORT PASS: mode shift, 8 exceptions, 15196 of 33922 endpoints covered
   VIEWS CHECK PASSED, SDC CHECK PASSED for the six hand-off SDCs, MODEL CHECK PASSED for the six models

runs/signoff.csv holds the recorded figures. The RC correlation's row is taken out of signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (record 10)
     - Release 1.3
   * - RC correlation, worst endpoint on the release layout
     - 4.09% (5 of 129 over 3%)
     - 1.52% (0 of 132)
   * - RC correlation over three draws of the configuration, worst endpoint
     - 2.59% to 4.09%
     - 1.52% to 2.54%
   * - standard deviation of the slack differences, compared endpoints, three draws
     - 0.098 to 0.138 ns
     - 0.080 to 0.090 ns
   * - RC correlation, total wire capacitance
     - -2.41%
     - -2.62%
   * - placed standard cells, utilization at the floorplan
     - 41,164, 48.19%
     - 41,164, 48.19% (placement unchanged)
   * - final standard cells, cell area (sign-off)
     - 44,263, 568,303 um2
     - 44,233, 578,856 um2 (+1.9%)
   * - wire length (sign-off)
     - 2,825,280 um
     - 2,840,780 um
   * - stage margins on clk_pix
     - +1.084, +1.223, +1.064 ns
     - +1.084, +1.223, +1.211 ns
   * - setup slack, both modes, ss_100C_1v60
     - +1.050 ns
     - +1.114 ns
   * - hold slack, both modes, ff_n40C_1v95
     - +0.046 ns
     - +0.050 ns
   * - clock-pin slew, port skew (clk_pix, ss)
     - 86.6 ps, 0.203 ns
     - 80.8 ps, 0.250 ns (limit 0.5)
   * - static IR drop
     - 0.20% VPWR, 0.18% VGND
     - 0.20% VPWR, 0.18% VGND
   * - power, tt_025C_1v80
     - 121.3 mW
     - 122.3 mW (+0.9 mW, most of it in the combinational cells)
   * - route growth in the band, trial route overflow
     - +24.6% and +9.3%, 5 router cells (reserve 0.10 vertical)
     - +26.4% and +10.5%, 6 router cells (reserve 0.15 vertical)
   * - mutants, coverage
     - 96.7%, 100% and 99.6%
     - 96.7%, 100% and 99.6%
   * - largest Liberty model difference at ss, inputs and outputs
     - 2.1 and 7.3 ps
     - 1.5 and 9.0 ps (limits 5 and 10)
   * - technology set-up checksum
     - 56b97937a6142d9c...
     - 56b97937a6142d9c... (unchanged)

Against release 1.2 the final layout holds 10,553 um2 more cell area and draws 0.9 mW more; the drive rule
resized 5,390 drivers for +17,687 um2 at the route stage, of which the setup repair and the ECO gave part back,
and it adds no cell. The output
difference of the ss models, 9.0 ps against a limit of 10, sits at scan_out[1], and was 7.3 ps on release 1.2.

Not tried
---------

A region, a table port assignment or a macro orientation that makes the G lane of the linearization cross
between the W2 and W1 mouths once was not tried: after the fixes the G lane was not among the worst
endpoints of any draw. No RC refit was tried, and the estimate was not changed.

After the release
-----------------

Commits 98512ce and c503af6 rewrap the tools README's paragraph on the hooks and the drive rule's comment;
the commits after 2508fe5 change no file that the layout reads but that comment. Commit 9336ede has the split
of ``make rc-diagnosis`` stop where an endpoint has no path in one of its reports, where it left such an
endpoint out before; on the release build it wrote the same split.txt, and with one path taken out of the
same-path report it stopped.

Commit 4276c5e drops an unused variable from with_ports_free (flow/setup.tcl, which every layout stage reads)
and an unused copy of a list from the split. The layout was not rebuilt with it; with_ports_free was seen to
return its body's value and pass an error on in the layout tool, and the split wrote the same split.txt on
the release build.
