# Hand-off views of one corner, in a session of its own: SPEF, timing after extraction and a Liberty model of
# the func mode, or with VIEW_MODE=shift the Liberty model of the shift mode on the SPEF of the first session

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [flow_path TABLE_TIMING_TCL tools/table_timing.tcl]

set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  flow_fail "no views for mode $mode"
}
set corner_views [dict create \
  ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib sram_ss.lib max} \
  tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib sram_tt.lib nom} \
  ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib sram_ff.lib min}]
if {![dict exists $corner_views $corner]} {
  flow_fail "no views for corner $corner"
}
lassign [dict get $corner_views $corner] cell_lib sram_lib rc
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rc.calibre]
set handoff_dir [flow_path HANDOFF_DIR build/handoff]
set report_dir [stage_dir final]
file mkdir $handoff_dir

define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [list [file join $tech_dir $cell_lib] [file join $tech_dir $sram_lib]] {
  require_file $lib
  read_liberty $lib
}
require_file $rules
read_db [file join $build_dir final $design_top.odb]
# The views time the block by the cells' tables alone, as the top's timer and the sign-off do
time_by_tables

# Extraction with the kit's rules of this corner
set spef [file join $handoff_dir $design_top.$corner.spef]
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
require_file $spef
read_spef $spef

# The model's inputs are timed from their pins, so the SDC is read without the driving cell of the
# library that the flow times with; a copy of the mode's files is made without those lines. Each corner and
# mode keeps its own copy, because the sessions may run side by side.
set view_sdc_dir [file join [stage_dir views_$corner] sdc_$mode]
file mkdir $view_sdc_dir
foreach file [glob [file join $flow_root constraints *]] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set stream [open [file join $view_sdc_dir [file tail $file]] w]
  puts -nonewline $stream [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $stream
}
set ::clock_tree_built 1
read_sdc [file join $view_sdc_dir $mode.sdc]
if {[llength [all_clocks]] != 3} {
  flow_fail "the model's constraints define [llength [all_clocks]] clocks, not 3"
}

# The func model keeps the file name of the first release
if {$mode eq "func"} {
  write_timing_model -library_name ${design_top}_$corner [file join $handoff_dir $design_top.$corner.lib]
} else {
  write_timing_model -library_name ${design_top}_${mode}_$corner [file join $handoff_dir $design_top.$mode.$corner.lib]
  exit
}

# Timing of this corner after extraction, with the mode's own constraints read over the copy
read_sdc $sdc_file
set lines [list [format "%-8s %-6s %9s %11s" clock check "WNS (ns)" "TNS (ns)"]]
foreach clock {clk_pix clk_fs clk_apb} {
  foreach {check delay} {setup max hold min} {
    lassign [clock_slack $clock $delay $corner] wns tns
    if {$wns eq ""} {
      lappend lines [format "%-8s %-6s %9s %11s" $clock $check - -]
    } else {
      lappend lines [format "%-8s %-6s %9.3f %11.3f" $clock $check $wns $tns]
    }
  }
}
write_report [file join $report_dir timing_$corner.rpt] "$corner, extracted with [file tail $rules]\n[join $lines \n]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
  > [file join $report_dir worst_setup_$corner.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
  > [file join $report_dir worst_hold_$corner.rpt]

