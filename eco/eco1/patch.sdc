# Patch logic of functional ECO 1, synthesized alone. Its inputs come from registers and ports of the base
# and its read data outputs go to the apb_prdata and apb_pslverr registers. The base's read data arrive last,
# after the address decode and read mux, so they get the latest input delay and the patch puts its gates
# for them at the end.
create_clock -name clk_pix -period 12.698 [get_ports clk_pix]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
# The patch's cells stand up to 50 um apart once legalized between the base's, and the first layout of a
# patch built for the bare period missed it by 2.5 ns on the count's increment (17 gates of size 1). It is
# built for 9 ns of logic.
set_clock_uncertainty -setup 3.7 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.60 [get_clocks clk_apb]
set_clock_groups -asynchronous -group clk_pix -group clk_apb

set pixel_inputs [get_ports {rst_pix_n apb_in_reset_pix valid_i user_i r_i[*]}]
set apb_inputs [get_ports {rst_apb_n pix_in_reset_apb apb_pready}]
set_input_delay -clock clk_pix 1.0 $pixel_inputs
set_input_delay -clock clk_apb 1.0 $apb_inputs
set_input_delay -clock clk_apb 14.0 [get_ports {apb_psel apb_penable apb_paddr[*]}]
# A first layout with 16.0 ns here left a211o_1 gates in the read data paths, 26 ps short of their setup;
# with the base's read data this late the patch ends each bit with the fastest gate it has
set_input_delay -clock clk_apb 18.2 [get_ports {prdata_d_base[*] pslverr_d_base}]
set_output_delay -clock clk_apb 1.0 [get_ports {prdata_d[*] pslverr_d}]
