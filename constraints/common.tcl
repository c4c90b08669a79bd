# Constraints shared by the modes of ictcp_tmo. The mode file sets clock_period and setup_uncertainty
# and its case analysis before it sources this file. Safe to source again once the clock tree is built.

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks
foreach clock {clk_pix clk_fs clk_apb} {
    create_clock -name $clock -period [dict get $clock_period $clock] [get_ports $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 0.15 [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical-only characterizations, so the macros carry twice the margin of the cells.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port electrical environment
# A buf_4 is a typical neighbour block's output driver in this library, and 10 fF stands for a short
# abutting route plus one receiving gate.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Video, pixel clock
set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 5.7 [get_ports {vid_in_tdata[*] vid_in_tvalid vid_in_tuser vid_in_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {vid_in_tdata[*] vid_in_tvalid vid_in_tuser vid_in_tlast}]
set_output_delay {*}$outside -max 5.1 [get_ports {vid_out_tdata[*] vid_out_tvalid vid_out_tuser vid_out_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {vid_out_tdata[*] vid_out_tvalid vid_out_tuser vid_out_tlast}]

# Frame-store bus, frame-store clock
set outside [at_mean_arrival clk_fs]
set_input_delay {*}$outside -max 5.0 [get_ports {fs_wr_in[*] fs_credit_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {fs_wr_in[*] fs_credit_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {fs_wr_out[*] fs_credit_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {fs_wr_out[*] fs_credit_out[*]}]

# APB, APB clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 11.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 11.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Scan, on the clock of each chain
# Chains 0 to 5 shift on clk_pix, chain 6 on clk_apb and chain 7 on clk_fs. The tester budget is 40% of
# the period on each side.
foreach {chain clock} {0 clk_pix 1 clk_pix 2 clk_pix 3 clk_pix 4 clk_pix 5 clk_pix 6 clk_apb 7 clk_fs} {
    set budget [expr {0.4 * [dict get $clock_period $clock]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# rst_pix_n and rst_apb_n are asserted asynchronously and only reach reset synchronizers (and, with
# scan_mode high, the bypassed clears). Bound them to one pixel period and drop hold, which has no meaning
# for an asynchronous assertion. The zero input delays only tie each port to its clock.
set reset_bound [dict get $clock_period clk_pix]
set_input_delay {*}[at_mean_arrival clk_pix] 0.0 [get_ports rst_pix_n]
set_input_delay {*}[at_mean_arrival clk_apb] 0.0 [get_ports rst_apb_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_pix_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_apb_n}]

# APB to pixel crossings
# The frame commit and the table access cross as request toggles with held data, and the synchronized APB
# reset crosses to the pixel ends of both handshakes, each through a synchronizer. Bound these paths to one
# pixel period so that held data settles before the synchronized request can sample it, and drop hold,
# which the handshake replaces.
set crossing_bound [dict get $clock_period clk_pix]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_apb] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_pix]

# Pixel to APB crossings
# Acknowledge toggles, read-back data and the synchronized pixel reset return the same way, under the same
# one-pixel-period bound and without hold.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_pix] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_apb]

# Slew
# Nets keep the cells' own limit of 1.5 ns. The run-time SRAM views write the view's 0.5 ns default on
# every macro input, in place of the kit's 0.04 ns on the address and mask pins that no cell meets, so the
# macro inputs are held to 0.5 ns on their pins. The same 0.5 ns on every net cost about 10,000 repair
# buffers in placement.
set_max_transition 1.5 [current_design]
