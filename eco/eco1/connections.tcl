# Functional ECO 1: where each port of the patch netlist joins the base

# Kinds: clock (the nearest leaf of the tree that clocks the reference pin), signal (the nearest net of the
# reference pin's signal, through buffers, which also draws the cell towards the reference), tree (as signal,
# for wide reset and control nets, without the draw), port (the nearest net behind the port's buffer), from
# (the net on the reference pin) and drive (the patch output takes over the reference pin).
set eco_connections [dict create \
  clk_pix          {clock {valid_q[35]$_DFF_PP0_/CLK}} \
  clk_apb          {clock {u_apb_regs.apb_pready$_DFF_PP0_/CLK}} \
  rst_pix_n        {tree {valid_q[35]$_DFF_PP0_/RESET_B}} \
  rst_apb_n        {tree {u_apb_regs.apb_pready$_DFF_PP0_/RESET_B}} \
  apb_in_reset_pix {tree {u_apb_reset_to_pix.sync_tail_q$_DFF_P_/Q}} \
  pix_in_reset_apb {tree {u_pix_reset_to_apb.sync_tail_q$_DFF_P_/Q}} \
  valid_i          {signal {valid_q[35]$_DFF_PP0_/Q}} \
  user_i           {signal {user_q[35]$_DFF_PP0_/Q}} \
  apb_psel         {port apb_psel} \
  apb_penable      {port apb_penable} \
  apb_pready       {signal {u_apb_regs.apb_pready$_DFF_PP0_/Q}} \
  pslverr_d_base   {from {u_apb_regs.apb_pslverr$_DFFE_PP0P_/D}} \
  pslverr_d        {drive {u_apb_regs.apb_pslverr$_DFFE_PP0P_/D}}]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set eco_connections "r_i\[$bit\]" [list signal "u_knee_divider.quo_o\[$bit\]\$_DFF_P_/Q"]
  dict set eco_connections "apb_paddr\[$bit\]" [list port "apb_paddr\[$bit\]"]
}
for {set bit 0} {$bit < 21} {incr bit} {
  dict set eco_connections "prdata_d_base\[$bit\]" [list from "u_apb_regs.apb_prdata\[$bit\]\$_DFFE_PP0P_/D"]
  dict set eco_connections "prdata_d\[$bit\]" [list drive "u_apb_regs.apb_prdata\[$bit\]\$_DFFE_PP0P_/D"]
}

# The clock each clock port carries, as the scan chains name it
set eco_clock_names {clk_pix clk_pix clk_apb clk_apb}

# Scan: scan_en of the nearest net of its tree; a synchronizer's first stage stays off the chains
set eco_scan_enable_reference {valid_q[35]$_DFF_PP0_/SCE}
set eco_unscanned_pattern {sync_stage1_q}

# The new registers of each clock get a branch of their own, as deep as the base's, fed from the net two
# levels above the nearest base leaf whose registers see the clock within a window of the clock's mean (ns)
# and have the hold slack below to spare (ns); each new leaf buffer takes at most eco_leaf_sinks registers,
# and no new buffer is smaller than eco_leaf_buffer. A first layout put up to four new registers on each of
# 26 base leaves: their slew rose from about 0.1 to 0.5 ns, the registers on them saw the clock later, and a
# hold path of the gamut search fell from 0.14 to 0.004 ns. A second gave each group of twelve a leaf
# buffer on the net above a base leaf: the leaves' slew was up to 0.38 ns, over the 150 ps that the clock
# pins may see, and the net above rose from 0.07 to 0.31 ns. A third, with a branch on the net two levels up
# and six registers a leaf, still gave 0.19 ns at the leaves, and the branch's feed, whose driver stood
# far off, rose from 0.06 to 0.22 ns; the feed is now the one whose driver stands nearest, the branch
# buffer a clkbuf_16 and a leaf takes four registers. clk_pix leaves near the macros differ from the
# mean by up to 1.2 ns; the clk_apb tree has few leaves near its mean (4 of 35 within 0.15 ns), and the
# count's clk_apb registers meet only the read data registers, a whole period later, so its window is wider.
set eco_leaf_sinks 4
set eco_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set eco_branch_buffer sky130_fd_sc_hd__clkbuf_16
set eco_leaf_window {clk_pix 0.15 clk_apb 0.6}
set eco_leaf_hold 0.1

# Weight of the driver of an intercepted net against one link, so that a read data gate stands beside the
# base gate whose output it takes: a gate drawn 75 um away left the base's read multiplexer, an a31oi_1,
# driving the wire, which cost 2.1 ns; beside the register that it drives, the new gate still left the
# base's last gate a few microns of wire and two paths 26 ps short
set eco_intercept_weight 8.0

# Setup margin of the repairs (ns). The read data paths gain a gate on base paths with 0.97 to 1.8 ns of
# slack; with 0.1 ns two of them stayed up to 28 ps short after two rounds on the extracted wires.
set eco_setup_margin 0.3

# Places of the count's registers (um); a gate goes with the registers it joins most. The band's free sites
# lie mostly in gaps of a few sites, too short for a flip-flop, so registers sent into the band were legalized
# up to 310 um from their places and the count's increment missed setup by 2.4 ns, and an APB end left to find
# its own place sat among the read data registers, where the wiring is densest (244% of what the detailed
# route can fill near (938, 386) um). Gaps of 12 um and more lie along the rows of the channels between the
# macros. At the mouth of channel E1 the detailed route did not converge (1,700 of 2,100 violations there),
# while E2 took the APB end cleanly. The whole count therefore joins channel E2 just inside its mouth, east of
# the APB registers: its nets to the band are the ratio, the sideband and the count. Only the read data gates
# stay beside the apb_prdata registers.
set eco_targets {
  u_gamut_count.*                 {1360.0 535.0}
  u_gamut_count.value_q*          {1290.0 535.0}
  u_gamut_count.acknowledge_q*    {1290.0 535.0}
  u_gamut_count.u_request_sync.*  {1290.0 535.0}
}

# Repair rounds on the extracted wires, at most
set eco_rounds 3

# Route of the changed nets among the held wires of the others (1), or incrementally among them (0). The held
# route is off: in twelve trials it either did not converge (seven) or moved base cells (five, whose first
# routes alone took 841 to 895 nets); the record of release 1.4.1 has the trials.
set eco_route_held 0

# Routes of the changed nets among the held wires of the others, at most; each further one frees the held
# nets around the pins that the last one found walled in, or else those that its markers name
set eco_route_attempts 8

# Distance (um) from a pin that the router finds walled in, within which held nets on met1 and met2 are freed
# where the model of its points of access sees no blocker: base pins of nets routed again stayed walled in
# after the blockers that the model saw were freed
set eco_wall_distance 0.6

# Distance (um) from a marker that the router leaves among the nets routed again, within which held nets are
# freed: the markers gathered at the APB port buffers and beside the read data registers, where the held
# wires left too few tracks. At 1.0 um, 119 markers freed 426 nets at once, at 0.3 um 323 and at 0.15 um 276.
set eco_marker_distance 0.15

# Buffer of the patch's own on each port that it reads
set eco_port_buffer sky130_fd_sc_hd__buf_2
