# Reading of one routed layout for the timer, shared by the RC correlation and its diagnosis. The caller sets
# ::error_prefix for the messages of scripts/env_args.tcl.

source [file join [file dirname [info script]] env_args.tcl]

# Libraries, layout and constraints. The layout is routed, so the constraints see a built tree. A trial
# layout without a tree can keep ideal clocks (RC_IDEAL_CLOCKS=1), since its unbuffered clock nets would
# swamp every path.
proc read_rc_layout {} {
  foreach lef [required_env RC_LEFS] {
    require_file $lef
    read_lef $lef
  }
  foreach lib [required_env RC_LIBS] {
    require_file $lib
    read_liberty $lib
  }
  set def_file [required_env RC_DEF]
  require_file $def_file
  read_def $def_file
  set ideal_clocks [expr {[info exists ::env(RC_IDEAL_CLOCKS)] && $::env(RC_IDEAL_CLOCKS) eq "1"}]
  set ::clock_tree_built [expr {!$ideal_clocks}]
  set sdc_file [required_env RC_SDC]
  require_file $sdc_file
  read_sdc $sdc_file
  if {!$ideal_clocks} {
    set_propagated_clock [all_clocks]
  }
}
