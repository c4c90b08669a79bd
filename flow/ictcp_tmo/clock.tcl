# ictcp_tmo: clock tree settings

# The slew limit is set at the slow corner. With 0.2 ns, 23 register clock pins in the W1 channel reached
# 185 ps at the typical corner after routing, over the 150 ps that sign-off allows. Clock nets keep the
# default rule: the doubled spacing on the upper levels added about 400 tracks of global-route overflow in
# the central band.
set clock_sink_slew 0.15
set clock_max_skew 0.25

# Each SRAM clock pin gets a buffer of its own on the register tree, a stronger one when the pin is far
# from the nearest leaf
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set sram_far_clock_buffer sky130_fd_sc_hd__clkbuf_16
set sram_far_pin 300.0
