include = ["signoff/ictcp_tmo.limits.toml", "signoff/ictcp_tmo.common.toml", "signoff/ictcp_tmo_eco1.crossings.toml"]
name = "ictcp_tmo-eco1"
design = "${eco_src}/design.json"
patience = 3

# The patched sources (make eco1-src) and the ECO's own layout, which starts from the base's final one. The
# synthesized reference (make eco1-netlist) is the base's synthesized netlist with the patch wired in, so
# that the unchanged logic is compared with the synthesis that the layout carries.
[vars]
eco_src = "build/eco1/src"
eco_build = "build/eco1"

[files]
synth = "${eco_build}/netlist/ictcp_tmo.v"
def = "${eco_build}/final/ictcp_tmo.def"
gds = "${eco_build}/final/ictcp_tmo.gds"

# The ECO starts from the base's final layout. The count's flip-flops and the new clock buffers that they hang
# on are the clock trees' only new cells and sinks.
[frozen]
start = "build/final/ictcp_tmo.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_gamut_count.*", "eco1_*"]
reason = "the count's flip-flops hang on new branch and leaf buffers (eco1_clkbuf_*) fed from nets of the clk_pix and clk_apb trees"

# The ECO's own targets, from the estimate of its plan (Functional ECO 1, Estimate)
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
