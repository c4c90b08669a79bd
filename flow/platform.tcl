# sky130 hd: kit views read in place, cell names and corners that the stages use

set pdk_ref [file join $::env(PDK_ROOT) sky130A libs.ref]

# The kit's own technology and cell LEF are read in place: the router rejects a database whose technology
# came from a copy of the kit's file (ODB-9100 at write_db).
set tech_lef [file join $pdk_ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
set cell_lef [file join $pdk_ref sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]

set site_name unithd
set row_height 2.72
set site_width 0.46
set corner_slow ss_100C_1v60
set corner_fast ff_n40C_1v95

# Cells
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set diode_master sky130_fd_sc_hd__diode_2
set repeater_master sky130_fd_sc_hd__buf_8
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set filler_pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}

# and2_0 beside some cells in the next row breaks the kit's npc.2 rule in the GDS (six markers at
# sign-off), so the stages after placement swap it for and2_1, which has the same outline and pins, and
# keep repair from choosing it again.
set npc_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# Masters that a step adds; the second pattern marks those that stand at their pins (tree, hold, antenna
# and tie cells), the others are repeaters
set added_cell_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|diode|conb)_[0-9]+$}
set pin_cell_pattern {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|diode|conb)_[0-9]+$}
