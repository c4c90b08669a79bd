Run 13: release 1.4.1, the ECO's synthesized reference and a route among held wires
===================================================================================

Release 1.4 (runs/12) left the ECO's configuration short of SIGNOFF PASS on two items: its equivalence check
left 42 registers undecided, and its nets_rerouted figure (3,978) was far over the plan's 700, after one
attempt. Release 1.4.1 mends the first and makes two more attempts on the second. The RTL, the patches, the
testbench and the layout of the ECO are those of release 1.4.

The ECO's synthesized reference
-------------------------------

The equivalence check compares the final netlist with files.synth. For the ECO that was a fresh synthesis of
the whole patched RTL, whose chroma multipliers came out built otherwise than in the base's synthesis, which
the layout still carries. flow/eco1_netlist.tcl (``make eco1-netlist``) now writes the ECO's synthesized
reference: the base's synthesized netlist with the patch netlist wired in by the ECO's own connections
(eco/eco1/connections.tcl), without placement or buffers, and signoff/ictcp_tmo_eco1.toml names it as
files.synth. The unchanged logic is then compared with the synthesis that it came from, and the changed logic
with the patch's own synthesis; the rtl check still compares the ECO's final netlist with the patched RTL
itself, and ``make equiv-eco1`` proves it against the patched RTL register by register. The patch reading,
the naming of its cells and the ECO's inputs moved to flow/eco_patch.tcl, which both scripts use.

On release 1.4's development build, the reference held 38,221 instances (37,936 of the base's synthesis and
285 of the patch); 22 pins were taken over by the patch (the D pins of apb_prdata[20:0] and apb_pslverr).
``signoff run signoff/ictcp_tmo_eco1.toml --only equiv`` then proved every point in 35 s::

   pass ports, outputs 225 of 225, registers 10,111 of 10,111, clocks 10,111, resets 10,111, macros 354 of 354

The pending row for the equivalence check was dropped.

Routed nets: the second and third attempts
------------------------------------------

The ECO routes again only the nets whose pins changed (417 in the first route), but incrementally among the
others: the global route moves other nets out of the congestion at the mouth of channel E2, and the detailed
route rips up neighbours to clear its violations. Release 1.4's first attempt, accepting the global route's
overflow, gave the same 3,978.

The second attempt holds the other wires. While the changed nets are routed, every other routed net is made
special, its wire set aside and its shapes copied into special wires, which the global and the detailed route
both take as fixed; the wires are put back afterwards. The base was routed before the new cells stood where
they do, and its met1 wires cover pins of theirs: with every other net held, the router found no access to
146 pins and stopped. So the held nets that leave a new pin no point of access are freed with the changed
nets (a model of the access: a landing on each met1 track over the pin, at the pin's middle or on a met2
track, blocked by any held met1 wire or via within the met1 spacing; the nets blocking a pin's least blocked
landing are freed). Where the router still names pins as walled in (which stops its rounds), the held nets
around them are freed; where it leaves markers, the held nets that they name, or where they name none, those
within a distance of them. The route then runs again, up to eight times.

The third attempt is the second with the base's cells locked during the repairs and antennas cured with metal
bridges only, since the second moved base cells, and with a last detailed route with every wire free where
the held routes leave markers.

Each trial ran the ECO stage on release 1.3's database at 4 threads, in a development folder, from states of
flow/eco1.tcl between commits c97c78c and c018348; the committed route among held wires (eco_route_held 1 in
eco/eco1/connections.tcl) is the last trial's. The figures are the ECO stage's report lines (eco.rpt) and, for
trials that wrote a DEF, scripts/net_changes.py against release 1.3's final DEF, a development comparison of
the nets' routing statements (on release 1.4's ECO it gives 3,621 changed and 419 new nets, where the
sign-off's frozen check counts 3,978).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - held, freeing every net with met1 or a low via within 0.14 um of any pin of a changed net
     - 468 nets freed at the start, and the router then found 20 of their own pins walled in; after four
       routes 7,892 markers
   * - held, freeing by the access model, around walled pins and, where markers name no held net, within
       1.0 um of them
     - fourth route 97 markers at 572 nets (the APB port buffers and the read data gates); the sixth freed 426
       nets at once for 119 markers and routed clean at 1,004 nets, then walled pins came back, 9,042 markers
       after eight
   * - the same at 0.3 um, held in the repair rounds too
     - first route clean at 895 nets; setup -1.334 ns on the APB read data from the detours; repair round 1
       left 1,700 to 2,000 markers after six routes, and freeing what they named took 3,571 more nets (12,961
       markers)
   * - held first route, repair and antenna rounds incremental, 0.3 um
     - clean, read data setup +0.283 ns, but 6 base cells moved (the router had placed antenna diodes; the
       trial did not tell which step moved them)
   * - and antennas bridged (0.3 and 0.15 um in the held route only, 0.15 and 0.1 um in every route)
     - clean first routes at 895, 848, 848 and 841 nets; 4, 9, 9 and 4 base cells moved. A rerun of the third
       that reported after each step found 8 of them moved by the first repair round's placement of its
       buffers, in which base cells are dont_touch but not locked
   * - base cells locked in the repairs, 0.15 um (third attempt)
     - the first repair changed a little, and the held route did not converge: 6,938 markers after eight
       routes at 798 nets
   * - the access model on every pin of the changed and the freed nets, three passes
     - 1,398 blocked pins freed 1,045 nets; 11,728 markers after eight routes at 1,749 nets; the detailed route
       with every wire free then cleared them, and 11,303 nets had other wiring (593 new), read data setup
       +0.209 ns
   * - the committed held route (third attempt with the last route free)
     - 6,938 markers after eight held routes; the free route cleared them with 11,218 nets changed (474 new)
       and read data setup -0.803 ns
   * - held route off (the committed default)
     - the ECO stage wrote the same DEF as before these changes (sha256 3ce858d8...)

What the trials show: where the held route converges, its first route alone takes 841 to 895 nets, which
already misses the plan's 700 before the repair rounds, and whether it converges turns on small changes
(locking the base cells in the first repair changed its result a little, 529 nets to route instead of 527,
and the route then did not converge). In every trial whose route came out clean, base cells moved, through
the router's diodes or the repair rounds' placement. The route among held wires is therefore kept in the ECO
stage but switched off, and the release goes on from release 1.4's ECO database: nets_rerouted stays open in
signoff/pending with all three attempts.

The release run
---------------

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once on a clean clone of commit c018348, with
build/ linked to an empty folder, from 08:59 to 10:49 (1 h 50 min; make ended with exit status 0). The clone
lay inside the project's folder this time, so the lock check ran in both configurations and passed. The base rebuilt to release 1.3's final DEF
and GDS (sha256 9be51e38... and d71a975e...), and the ECO on it to release 1.4's final DEF (9f902ab9...).

Base (release 1.3's layout)::

   SIGNOFF PASS ictcp_tmo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 116 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  frozen       7 of 7 items passed, 282 s
           note: clock_tree: frozen.except allows 126 changes
   PASS  slack        45 of 45 items passed, 337 s
   PASS  lvs          10 of 10 items passed, 973 s
   PASS  rtl          7 of 7 items passed, 1035 s
           note: not a full proof: 853 of 30912 compare points rest on 20000 random cycles (u_apb_regs.apb_prdata[0], ...)
   PASS  mutants      2 of 2 items passed, 1237 s
           note: survivor 14 (all): .../eco1/src/rtl/tmo_sync.sv:30: u_gamut_count.u_request_sync.sync_tail_q is never reset
   PASS  drc          3 of 3 items passed, 1287 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 3978 (at most 700) [open: ...]
   SIGNOFF OPEN ictcp_tmo-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Every other check of the ECO passed as in runs/12 (design, size, structure, grid, antenna, placement,
crossings, bench, macros, parasitics, electrical, corners, routing, coverage, exceptions, clocks, constrained,
sdc, power, ir, gatesim). Its figures equal release 1.4's: setup +0.509 ns and hold +0.050 ns, clock-pin slew
82.4 ps, sign-off clock skew 0.690 ns, port skew 0.337 ns, power 124.0 mW, IR drop 0.20%, 419 cells added and
none removed, moved or resized, 3,978 nets rerouted.

The project's own checks on the ECO's layout, after its sign-off, all passed::

   equivalence exit 0 (make equiv-eco1: EQUIVALENT, register by register, against the patched RTL)
   SCAN FLUSH PASS: 8 chains, 2301 shift cycles
   X-CHECK PASSED: control outputs known from 0.5 ns, reset released at 1000.0 ns, run to 4003.1 ns
   EXCEPTION REPORT PASS: mode func, 8 exceptions, 16398 of 33947 endpoints covered
   EXCEPTION REPORT PASS: mode shift, 8 exceptions, 15340 of 34256 endpoints covered
   floorplan check: 0 failures

and the hand-off views of the ECO'd block passed their comparison (MODEL CHECK PASSED at each of the six
corners and modes, VIEWS CHECK PASSED). The base's own checks passed as in runs/11: equivalence of the final
netlist, RC CORRELATION PASS, STAGE MARGINS PASS, ROUTE GROWTH PASS, SCAN FLUSH PASS at 2,277 shift cycles,
the four-state reset check, the exception report and the floorplan check, and its views' comparison. The
technology set-up checksum is unchanged, and runs/signoff.csv differs from runs/12's in one figure, the ECO's
synth_cells (38,437 in the fresh synthesis of release 1.4, 38,215 in the ECO's synthesized reference).
The RC correlation, its diagnosis, the stage margins and the route growth do not apply to the ECO, whose
stages from placement to routing are the base's.

CI passed on commit c018348 on a clean clone with an empty HOME, beside the release run (08:59 to 09:16).

Release 1.4.1 against release 1.4
---------------------------------

The layouts are the same (base and ECO final DEF and GDS as in runs/12), and so are the sign-off figures. What
changed is the ECO's verdict: its equivalence check passed, and only nets_rerouted, listed in
signoff/pending with its three attempts, keeps it at SIGNOFF OPEN instead of PASS. The base stays short of
the requirements in the gamut boundary (19.1% against 15%, model test, in signoff/pending).
