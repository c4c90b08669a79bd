# Functional mode with two faulty exceptions, for the exception report's self-test

source constraints/func.sdc

# Frame-store to pixel paths
# The frame-store stages share no signal with the pixel domain, so this exception matches nothing.
set_false_path -from [get_clocks clk_fs] -to [get_clocks clk_pix]

# Read-back data
# Read data is sampled two APB cycles after the acknowledge.
set_multicycle_path 2 -setup -from [get_clocks clk_pix] -to [get_pins {u_table.rdata\[0\]$_DFFE_PP0P_/D}]
