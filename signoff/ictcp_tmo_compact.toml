include = ["signoff/ictcp_tmo_compact.limits.toml", "signoff/ictcp_tmo.common.toml", "signoff/ictcp_tmo_eco1.crossings.toml"]
design = "${compact_src}/design.json"
patience = 3

# The ECO's patched sources (make eco1-src), synthesized and laid out anew in the derivative's folder
# (make compact-backend)
[vars]
compact_src = "build/eco1/src"
compact_build = "build/compact"
layout_def = "${compact_build}/final/ictcp_tmo.def"

[files]
synth = "${compact_build}/synth/ictcp_tmo.v"
def = "${layout_def}"
gds = "${compact_build}/final/ictcp_tmo.gds"
