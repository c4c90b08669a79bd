include = "signoff/ictcp_tmo.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ictcp_tmo.v"
def = "build/final/ictcp_tmo.def"
gds = "build/final/ictcp_tmo.gds"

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

# Shift mode: the tester's budget is 40% of the 40 ns shift period on each side of every port.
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
