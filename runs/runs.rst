Runs
====

One row for each run that decided something. WNS and TNS are clk_pix setup at ss_100C_1v60 (placement
parasitics and ideal clocks up to placement, propagated clocks after the tree), hold is the worst hold slack
at ff_n40C_1v95, overflow is router cells over capacity in the global route, area is standard-cell area. The
record of each run gives its causes and what followed.

.. list-table::
   :header-rows: 1
   :widths: 24 12 9 9 8 12 7 11 8

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, KNOTS 16
     - synthesis
     - -2.63
     - -731
     - not run
     - not run
     - not run
     - 424,838
     - 01
   * - first trial placement, KNOTS 16
     - placement
     - -3.30
     - -50.1
     - not run
     - 20,000
     - not run
     - 647,721
     - 01
   * - one region per channel (b1)
     - placement
     - +0.86
     - 0
     - not run
     - 16,259
     - not run
     - not kept
     - 02
   * - arithmetic out of the channels (b2)
     - placement
     - +1.03
     - 0
     - not run
     - 942
     - not run
     - not kept
     - 02
   * - cells' own slew limit (vi)
     - placement
     - +1.03
     - 0
     - not run
     - 281
     - not run
     - not kept
     - 02
   * - met4 pitch 108.8 um, captures in the band, KNOTS 16
     - placement
     - +1.46
     - 0
     - not run
     - 24
     - not run
     - 520,711
     - 02
   * - KNOTS 14 (trial netlist)
     - placement
     - +1.17
     - 0
     - not run
     - 36
     - not run
     - 499,999
     - 02
   * - first full pass (build read twice, see its record)
     - GDS, sign-off
     - +0.867
     - 0
     - +0.064
     - 0
     - 6
     - 544,357
     - 03
   * - full pass on one build, recorded
     - GDS, sign-off
     - +0.867 (reset bound -8.07)
     - 0
     - +0.064
     - 0
     - 0
     - 548,908
     - 04
   * - added cells kept in their channels, recorded
     - GDS, sign-off pass
     - +0.782
     - 0
     - +0.068
     - 0
     - 0
     - 542,680
     - 05
   * - make signoff end to end, bench with boost set, recorded
     - GDS, sign-off pass
     - +0.782
     - 0
     - +0.068
     - 0
     - 0
     - 542,680
     - 06
   * - new boundary lookup, east column reordered
     - GDS
     - +0.161
     - 0
     - +0.068
     - 0
     - 0
     - not read
     - 07
   * - with the south-east region
     - GDS
     - +0.105
     - 0
     - +0.067
     - 0
     - 0
     - not read
     - 07
   * - finer CORDIC
     - GDS
     - -0.375
     - -1.218
     - not read
     - 0
     - 0
     - not read
     - 07
   * - SRAM outputs buffered at placement (not kept)
     - GDS
     - -0.230
     - -1.511
     - not read
     - 0
     - 0
     - not read
     - 07
   * - repairs 20% under limits, ECO order
     - GDS
     - +0.351
     - 0
     - +0.075
     - 0
     - 0
     - not read
     - 07
   * - weak drivers buffered in the ECO (closing layout)
     - GDS
     - +0.351
     - 0
     - +0.075
     - 0
     - 0
     - 574,770
     - 07
   * - release 1.0, make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +0.418
     - 0
     - +0.070
     - 0
     - 0
     - 574,771
     - 08
   * - registers paired by name, first layout of the new netlist
     - GDS, sign-off fail
     - +0.805
     - 0
     - +0.056
     - 0
     - 0
     - 569,160
     - 09
   * - channel adoption of layout cells only
     - GDS, sign-off fail
     - +0.700
     - 0
     - +0.040
     - 0
     - 0
     - 569,050
     - 09
   * - SRAM outputs buffered at the limit less 20%
     - GDS, sign-off pass
     - +0.698
     - 0
     - +0.040
     - 0
     - 0
     - 569,110
     - 09
   * - release 1.1, make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +0.698
     - 0
     - +0.040
     - 0
     - 0
     - 569,107
     - 09
   * - entry selects odd_q2 in the band (trial B)
     - global route
     - +0.796
     - 0
     - +0.083
     - 0
     - not run
     - not kept
     - 10
   * - macro outputs buffered at the pin and held (trial C)
     - GDS, sign-off fail
     - +0.471
     - 0
     - +0.050
     - 0
     - 0
     - 565,290
     - 10
   * - release 1.2 (scan_en tree kept), make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +1.050
     - 0
     - +0.046
     - 0
     - 0
     - 568,303
     - 10
   * - release 1.2 configuration rebuilt over its own draw and seeds 2 and 3, split by cause (R12), own draw
     - global route
     - +1.064
     - 0
     - +0.062
     - 0
     - 0
     - 567,334
     - 11
   * - drive rule, one pair, within 2 ns of the worst slack (D1), own draw
     - global route
     - +0.977
     - 0
     - +0.061
     - 0
     - 0
     - 575,757
     - 11
   * - drive rule with a second pair, size 4 over 40 fF (D2), own draw
     - global route
     - +0.724
     - 0
     - +0.052
     - 0
     - 0
     - 578,704
     - 11
   * - and length bounds within 0.8 ns of the worst slack (D3), own draw
     - global route
     - +1.084
     - 0
     - +0.057
     - 0
     - 0
     - 578,096
     - 11
   * - D3 with the drive rule after the setup repair (D4), own draw
     - global route
     - +0.865
     - 0
     - +0.061
     - 0
     - 0
     - 581,846
     - 11
   * - D3 with reaches from the 100th endpoint and reserve 0.15 (D6), own draw
     - global route
     - +1.211
     - 0
     - +0.058
     - 0
     - 0
     - 578,067
     - 11
   * - release 1.3 (drive rule, length bounds, views by tables), make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +1.114
     - 0
     - +0.050
     - 0
     - 0
     - 578,856
     - 11
   * - release 1.4, base rebuilt (release 1.3's layout), make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +1.114
     - 0
     - +0.050
     - 0
     - 0
     - 578,856
     - 12
   * - release 1.4, functional ECO 1 on it, same run
     - GDS, sign-off fail (equivalence undecided), goals open
     - +0.509 (on an APB read path; the ECO stage read +1.050 on clk_pix)
     - 0
     - +0.050
     - no full route
     - 0
     - 584,249
     - 12
   * - ECO route among held wires, the trials of runs/13 on release 1.3's database (development)
     - ECO stage
     - not kept
     - not kept
     - not kept
     - no full route
     - 0 to 12,961 router markers
     - not kept
     - 13
   * - release 1.4.1, base rebuilt (release 1.3's layout), make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +1.114
     - 0
     - +0.050
     - 0
     - 0
     - 578,856
     - 13
   * - release 1.4.1, functional ECO 1 on it (release 1.4's layout), same run
     - GDS, sign-off open (goal nets_rerouted)
     - +0.509 (on an APB read path)
     - 0
     - +0.050
     - no full route
     - 0
     - 584,249
     - 13
   * - compact derivative, first outline (core 9.66 um in, channels 66.46 um), development
     - placement
     - +0.620
     - 0
     - not run
     - 76 (trial)
     - not run
     - 529,060
     - 14
   * - compact derivative, core at the die's edges, channels 66.46 um, development
     - placement
     - +1.463
     - 0
     - not run
     - 87 (trial)
     - not run
     - 533,196
     - 14
   * - compact derivative, W1 and E1 73.36 um, met5 over 4 of 5 channels, development sign-off
     - GDS, sign-off fail (record only)
     - +1.206
     - 0
     - +0.069
     - 0
     - 0
     - 587,290
     - 14
   * - compact derivative, met5 over all five channels, development sign-off
     - GDS, sign-off fail (electrical, record)
     - +1.070
     - 0
     - +0.058
     - 0
     - 0
     - 584,100
     - 14
   * - compact derivative, placement draws seed 2 and 3 of the released settings (development)
     - route
     - +1.117 and +1.225 (global route)
     - 0
     - not run
     - 0
     - 0 router markers
     - not kept
     - 14
   * - release 1.5, base rebuilt (release 1.3's layout), make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +1.114
     - 0
     - +0.050
     - 0
     - 0
     - 578,856
     - 14
   * - release 1.5, functional ECO 1 on it (release 1.4's layout), same run
     - GDS, sign-off open (goal nets_rerouted)
     - +0.509 (on an APB read path)
     - 0
     - +0.050
     - no full route
     - 0
     - 584,249
     - 14
   * - release 1.5, compact derivative, same run
     - GDS, sign-off pass; own checks: shift-mode model comparison fails, RC over draws open
     - +1.070
     - 0
     - +0.058
     - 0
     - 0
     - 584,103
     - 14
   * - compact derivative, pre-route RC fitted on its own layout, placement draw seed 3 (development)
     - route
     - +1.116 (global route)
     - 0
     - not run
     - 0
     - 0 router markers
     - not kept
     - 15
   * - compact derivative, drive rule at 20 fF for size-2 drivers, draws own, seed 2 and seed 3 (development)
     - route
     - +0.882, +1.084 and +1.148 (global route)
     - 0
     - not run
     - 0
     - 0 router markers
     - not kept
     - 15
   * - release 1.5.1, base rebuilt (release 1.3's layout), make signoff on a clean checkout, recorded
     - GDS, sign-off pass
     - +1.114
     - 0
     - +0.050
     - 0
     - 0
     - 578,856
     - 15
   * - release 1.5.1, functional ECO 1 on it (release 1.4's layout), same run
     - GDS, sign-off open (goal nets_rerouted)
     - +0.509 (on an APB read path)
     - 0
     - +0.050
     - no full route
     - 0
     - 584,249
     - 15
   * - release 1.5.1, compact derivative with the drive rule at 20 fF, same run
     - GDS, sign-off pass; own checks pass
     - +1.020
     - 0
     - +0.052
     - 0
     - 0
     - 591,748
     - 15
