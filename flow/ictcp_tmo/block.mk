# ictcp_tmo: the macro, the constraints of each mode, and a pin for the floorplan check's self-test

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.tcl
FLOORPLAN_SELFTEST_PIN := vid_in_tdata[0]

# Settings that every stage reads, in the order that the flow sources them, and the files that the floorplan,
# clock tree and ECO stages source from the block's folder
BLOCK_SETTINGS := flow/ictcp_tmo/setup.tcl
FLOORPLAN_FILES := flow/ictcp_tmo/floorplan.tcl
CLOCK_SETTINGS := flow/ictcp_tmo/clock.tcl
ECO_SETTINGS := flow/ictcp_tmo/eco.tcl
