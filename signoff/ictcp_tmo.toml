include = ["signoff/ictcp_tmo.limits.toml", "signoff/ictcp_tmo.common.toml"]
design = "design.json"
patience = 3

# The layout is the final one; make rtl-check points the RTL check at the placed one with -D layout_def=...
[vars]
layout_def = "build/final/ictcp_tmo.def"

[files]
synth = "build/synth/ictcp_tmo.v"
def = "${layout_def}"
gds = "build/final/ictcp_tmo.gds"
