# ictcp_tmo: the macro, the constraints of each mode, and a pin for the floorplan check's self-test

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.tcl
FLOORPLAN_SELFTEST_PIN := vid_in_tdata[0]
