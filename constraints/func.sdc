# Functional mode of ictcp_tmo

set clock_period {clk_pix 12.698 clk_fs 10.0 clk_apb 20.0}
set setup_uncertainty {clk_pix 0.381 clk_fs 0.30 clk_apb 0.60}

# Scan flip-flops take their functional data input and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers drive the clears, and the raw reset bypass is off.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]
