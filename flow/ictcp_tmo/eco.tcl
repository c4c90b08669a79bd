# ictcp_tmo: ECO settings

# The setup margin of each round covers the round's new wires, which read up to 25 ps worse once extracted
set eco_setup_margin 0.1

# Rounds at most, until setup, hold and the limits are met
set eco_rounds 3

# Slew margin of the repairs on the extracted wires (percent)
set eco_slew_margin 0

# The sign-off's own extraction put 18% more load on an SRAM output than the flow's (eotf_a dout0[0]: 30.5
# against 25.8 fF, over the 27.56 fF limit), so SRAM outputs are buffered once past the limit less this share
# (percent)
set eco_macro_load_margin 20
