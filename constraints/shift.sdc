# Scan shift mode of ictcp_tmo, with every clock port driven at 25 MHz by the tester

set clock_period {clk_pix 40.0 clk_fs 40.0 clk_apb 40.0}
set setup_uncertainty {clk_pix 1.20 clk_fs 1.20 clk_apb 1.20}

# Scan flip-flops shift through their scan inputs, and clock gates are held open for the shift.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are bypassed, so the reset ports reach every clear directly.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]
