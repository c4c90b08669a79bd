# ictcp_tmo_compact: the base's macro, constraints and scripts, with the outline of its own settings

include flow/ictcp_tmo/block.mk

BLOCK_SETTINGS := flow/ictcp_tmo/setup.tcl flow/ictcp_tmo_compact/setup.tcl
FLOORPLAN_FILES := flow/ictcp_tmo/floorplan.tcl flow/ictcp_tmo_compact/floorplan.tcl
CLOCK_SETTINGS := flow/ictcp_tmo/clock.tcl flow/ictcp_tmo_compact/clock.tcl
ECO_SETTINGS := flow/ictcp_tmo/eco.tcl flow/ictcp_tmo_compact/eco.tcl

# The placed netlist is proved at sign-off too, since CI proves only the base's, and the four-state reset
# check runs on the final netlist, as for the ECO
BLOCK_CHECKS := equiv
RESET_NETLIST = $(BUILD)/final/$(TOP).v
