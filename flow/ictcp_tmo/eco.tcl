# ictcp_tmo: ECO settings

# The setup margin of each round covers the round's new wires, which read up to 25 ps worse once extracted
set eco_setup_margin 0.1

# Rounds at most, until setup, hold and the limits are met
set eco_rounds 3
