# ictcp_tmo: names, floorplan, power grid, placement and stage margins

set design_top ictcp_tmo
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Clocks, and the one whose margins the stages hold
set clock_periods {clk_pix 12.698 clk_fs 10.0 clk_apb 20.0}
set pixel_clock clk_pix

# Scan chains per clock port, in scan_in bit order. First synchronizer stages stay plain flops; the
# wrappers name them, and a structural test finds others.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk_pix 6 clk_apb 1 clk_fs 1}
set sync_first_stage_patterns {*sync_stage1_q*}

# Floorplan
# The outline is frozen since RTL freeze. It was sized at 46% utilization and 1.3:1 from the netlist of the
# placement-closure run, with the core centred and its top edge 1.42 um above a router line.
set die_area {0 0 1983.98 1525.92}
set core_area {61.64 27.20 1922.34 1498.72}
set target_utilization 0.46
set aspect_ratio 1.3
set macro_edge_gap 10.0
set macro_halo 4.0
set south_channel_min 40.0
set channel_min 60.0
set upper_channel_cells 0
set corridor_width 120.0

# The router's cells are 15 met2 pitches (6.9 um) on a grid from the die origin. SRAM columns whose top
# edges sat 0.8 to 1.5 um above a grid line routed; 2.5 and 3.6 um overflowed at the macro pins.
set gcell_pitch 6.9
set macro_top_offset 1.1
set macro_top_window {0.8 1.5}

# Macro columns, north to south, with the orientation that turns each read port to its logic. Both gamut
# macros read on both ports, so they take the two east slots with a channel on each side, and oetf_b, which
# reads port 0 only, takes the top slot under the core's north edge.
set macro_columns {
  west {u_eotf_a MY u_eotf_b MY u_oetf_a MY}
  east {u_oetf_b R0 u_gamut_node R0 u_gamut_vertex MX}
}

# Logic kept beside the macro edges it reads, one channel a region, so that no region's nets cross a macro.
# Every net of a channel passes its mouth, so a channel holds only the video registers, its port-1
# captures, the re-encode lanes with their captures (S, W2, E1), whose 16-bit results alone leave, and in E2
# the node and half registers that address both vertex ports there.
# Other port-0 reads are captured in the band: the table read-back multiplexer there reads the same pins,
# and a capture in the channel made each bit cross the mouth twice. Arithmetic stays in the band, because
# a divider or the linearization alignment in a channel overflowed its mouth.
# A register that only delays another register's value stands at its loads, so that the crossing of a channel
# is a net between two registers: the entry selects odd_q2 feed multiplexers in the band, and in W1 their nets
# of up to 590 um through the channel led the path that the pre-route estimate read worst (run record 10).
# A member is a whole unit, one register of a unit or a bit range of it. A register member wins over its
# unit, and a region also takes the logic of its units that only its own registers read from.
set region_members {
  W1 {
    u_video_in
    {u_pq_eotf odd_q1}
    {u_pq_eotf word_b_q2}
  }
  W2 {
    {u_pq_oetf entry_m_q3}
    {u_pq_oetf fraction_m_q3}
    {u_pq_oetf rise_m_q4}
    {u_pq_oetf start_m_q4}
    {u_pq_oetf p_m_q5}
  }
  S {
    {u_pq_oetf entry_l_q3}
    {u_pq_oetf fraction_l_q3}
    {u_pq_oetf rise_l_q4}
    {u_pq_oetf start_l_q4}
    {u_pq_oetf p_l_q5}
  }
  E1 {
    u_video_out
    {u_gamut_search node_p1_word_q}
    {u_pq_oetf entry_s_q3}
    {u_pq_oetf fraction_s_q3}
    {u_pq_oetf rise_s_q4}
    {u_pq_oetf start_s_q4}
    {u_pq_oetf p_s_q5}
  }
  SE {
    {u_gamut_search vertex_p1_word_q}
  }
  E2 {
    {u_gamut_search capture_node_q}
    {u_gamut_search capture_half_q}
    {u_gamut_search capture_next_node_q}
    {u_gamut_search capture_next_half_q}
  }
}
set region_density 0.60

# Frame-store stages, fenced at the corridor ends so the bus runs straight through the block
set fence_members {
  fs_north {u_frame_store?wr_stage1_q* u_frame_store?credit_stage2_q*}
  fs_south {u_frame_store?wr_stage2_q* u_frame_store?credit_stage1_q*}
}
set fence_density 0.45

# Pins by interface: edge, and the stretch of it that holds them
set pin_interfaces {
  video_in  west  W1        {vid_in_* clk_pix rst_pix_n}
  video_out east  E1        {vid_out_*}
  fs_in     north corridor  {fs_wr_in* fs_credit_out* clk_fs}
  fs_out    south corridor  {fs_wr_out* fs_credit_in*}
  apb       south band_west {apb_* clk_apb rst_apb_n}
  scan      south band_east {scan_*}
}

# Channel mouths take a soft blockage this deep into the central band
set mouth_depth 30.0

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
# The met4 straps and their via stacks take met2 tracks too, and the band runs short of vertical tracks:
# a pitch of 108.8 um in place of 54.4 cut the trial route's overflow from 165 to 22 router cells.
set met4_strap_pitch 108.8
set met5_strap_width 3.2
set met5_strap_pitch 180.0
set strap_channel_clearance 4.0

# Placement
set signal_layers met1-met4
set place_density 0.50
# Cells swell where the placer's route estimate passes this share of capacity (1.0 by default). The band
# runs near full on met2, and 0.85 halved the trial route's overflow there.
set place_routability_target 0.85
set place_corner ss_100C_1v60
set place_setup_margin 0.8
set place_margin_clock clk_pix
set place_hold_margin 0.0

# Trial global route. Each layer keeps in reserve the share of its later demand that the clock tree and the
# repairs up to the global route add in the central band on the layer's direction, as scripts/route_growth.py
# measures it (make route-growth), rounded up to 5%. On the layout of release 1.1, horizontal demand grew by
# 26% and vertical demand by 10%, which need 0.205 and 0.094 (on release 1.0, 19% and 11%). With the length
# bounds and the drive rule of run record 11, vertical demand grew by 10.1% to 11.4% over three draws, which
# needs up to 0.102, so met2 and met4 keep 0.15. Taken layer by layer, met4 grew by 43% while met2 lost 1%
# on release 1.1, because the router moved vertical demand up a layer, and a reserve of 0.35 on met4 then
# overflowed the trial by 156 router cells where the real route had none.
set route_adjustments {met1 0.25 met2 0.15 met3 0.25 met4 0.15}

# Every net between a channel and the band passes the channel's mouth. A repeater that stands this close
# to the band end of a channel stays out of it, so that the mouth keeps its tracks: adopted there, the
# repairs after routing put 230 cells into the last 60 um of W1 and the incremental route overflowed.
set mouth_keep 60.0

# An outer-edge macro input gets a buffer in a channel where that is this much nearer than its driver
set outer_input_gain 200.0

# A macro output gets a buffer at its pin when its farthest load lies further than this (um). On the layout
# of release 1.1 the outputs drove their wires themselves or through chains of small buffers that the load
# repair built, and the wires over 200 um read 15% to 17% more load in the pre-route estimate than in the
# extraction (run record 10).
set macro_output_reach 100.0

# The fitted RC is right on the total, but a tenth of the nets come out over 26% more in the extraction, so
# the repairs before routing keep slew and load this far (in percent) under their limits. Without it, one
# build came to the ECO with 23 pins over their load limit, and their repair cost 0.87 ns of setup.
set estimate_limit_margin 20

# Reach of the steps that serve the RC correlation (run record 11): the slack of the 100th worst endpoint,
# the last that the correlation compares in each timing, and a margin above it. The length bounds
# (bound_net_lengths, after the tree) cover the nets under it plus 0.4 ns, 5,900 to 8,400 nets over three
# draws, where a reach of 0.8 ns from the worst slack took 2,800 to 10,400. The nets may run 1.25 times their
# estimated length and two routing cells more.
set compared_rank 100
set bound_window 0.4
set bound_stretch 1.25
set bound_slack 2

# Drive rule after the load repair on the global routes (apply_drive_rule, run record 11): a driver under
# size 2 drives at most 3 fF of estimated wire, one under size 4 at most 40 fF, on outputs under the 100th
# worst endpoint's slack plus 1.5 ns, which covers the compared endpoints together with the largest slack
# difference seen (0.52 ns) and what the resizing itself gains. 3 fF is about 15 um of wire: at the size-1
# cells' 90th percentile of 37 ps/fF and a fifth of the wire missed, about 20 ps a stage. 40 fF at size 2
# (median 8.6 ps/fF) is 70 ps a stage at a fifth missed; a size-2 gate on 167 fF of band-edge wire read
# 0.255 ns slow on one draw of release 1.2. Clock, delay, tie and physical cells keep their size.
set drive_rule_window 1.5
set drive_rule {2 3.0 4 40.0}
set drive_rule_fixed_cells {__(clk|dly|sdlclkp|dlclkp|conb|tap|fill|decap|diode|probe|lpflow)}

# Stage margins on the pixel clock after the tree and the global route, and the hold margin of every repair
set cts_setup_margin 0.5
set route_setup_margin 0.25
set hold_margin 0.05
