# Sign-off settings that the base and its ECOs share: modes, macros, ports, scan and crossings

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's view is typical only. The slow and fast views are the flow's estimates, the typical view scaled
# by the kit's own standard-cell corner ratios (technology set-up).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/tech/sram_ss.lib", typical = "build/tech/sram_tt.lib", fast = "build/tech/sram_ff.lib" }

[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "the kit's view limits these pins to 0.04 ns of slew, which no cell meets; the run-time views hold every SRAM input pin to 0.5 ns instead"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Shift mode, scan ports: the tester's 40% of the 40 ns shift period on each side. For each limit the first
# entry that matches a port binds, so this entry stands ahead of the shift mode's "*".
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Shift mode, ports other than scan: no budget under 5 ns on either side (the SDC keeps each port's
# functional budget, 5.0 to 11 ns).
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan is stitched after placement, so the scan outputs and the chain order exist only in the layout.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by location after global placement"

# Scan ports in the functional mode: chains are idle there; the SDC gives them 40% of each chain clock's
# period, and this entry holds them to 4 ns at least (40% of the 10 ns clk_fs period, the shortest).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Crossings between the APB and pixel domains
[[crossing]]
scheme = "synchroniser"
from = ["u_commit.request_q", "u_commit.acknowledge_q", "u_table.request_q", "u_table.acknowledge_q"]
stages = 3
gated_by = ["u_apb_reset_to_pix.sync_tail_q", "u_pix_reset_to_apb.sync_tail_q"]
reason = "request and acknowledge toggles of the commit and table handshakes, three stages, cleared synchronously while the other domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_apb.sync_stage2_q", "u_reset_pix.sync_stage2_q"]
stages = 2
reason = "each domain's synchronized reset tells the other domain's handshake ends that it is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_reset_pix.sync_stage1_q", "u_reset_pix.sync_stage2_q"]
modes = ["func"]
reason = "asynchronous pixel reset, asserted at once and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_reset_apb.sync_stage1_q", "u_reset_apb.sync_stage2_q"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_table.held_addr_q", "u_table.held_sel_q", "u_table.held_wdata_q", "u_table.held_write_q"]
reason = "held select, address and data of a table access, unchanged from the request toggle to the acknowledge; the pixel end uses them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_table.read_word_q"]
to = ["u_table.rdata"]
reason = "read-back word, captured before the acknowledge toggles; the APB end copies it when its acknowledge synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.g_coef[*].value_q", "u_apb_regs.g_knot[*].x_q", "u_apb_regs.g_knot[*].r_q", "u_apb_regs.g_knot[*].a_q", "u_apb_regs.g_knot[*].b_q", "u_apb_regs.g_knot[*].c_q", "u_apb_regs.g_knot[*].d_q", "u_apb_regs.knee_start_q", "u_apb_regs.knee_shift_q", "u_apb_regs.g_gain[*].value_q"]
reason = "shadow registers, refused to software while a commit is pending; each active bank loads them when the switch bit, issued from the commit request synchronizer at a start of frame, reaches its stage"
