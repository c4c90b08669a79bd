# Fill, final database, DEF, netlists and the block's LEF abstract

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
read_stage eco2
set report_dir [stage_dir final]
set block [ord::get_db_block]

# Fill cells alone: decap cells placed after routing can break spacing to the wires
filler_placement $fill_masters
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$} -power
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect
check_placement -verbose

# Every supply pin on its net, and the rows full
set open_pins 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__fill_* $master]} {
    dict incr counts fill
  } elseif {[string match sky130_fd_sc_hd__tapvpwrvgnd_* $master]} {
    dict incr counts tap
  } elseif {$master eq $diode_master} {
    dict incr counts diode
  } elseif {$master eq $sram_master} {
    dict incr counts macro
  } else {
    dict incr counts logic
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  flow_fail "$open_pins supply pins unconnected after fill"
}

# The router's checker on the filled layout
set drc_file [file join $report_dir drc.rpt]
detailed_route -check_only -output_drc $drc_file -verbose 0
set markers 0
if {[file exists $drc_file]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $drc_file]]]
}
if {$markers > 0} {
  flow_fail "$markers router markers on the filled layout, see $drc_file"
}

set lines {}
dict for {kind count} $counts {
  lappend lines [format "%-6s %7d" $kind $count]
}
lappend lines "router markers after fill: $markers"
write_report [file join $report_dir final.rpt] [join $lines "\n"]

save_stage final
# The netlist without supply pins is for timing and simulation, so it leaves out the fill and tap cells, which
# have no timing view
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] [file join $report_dir $design_top.v]
write_verilog -include_pwr_gnd [file join $report_dir $design_top.pg.v]

# Abstract for the chip. Each layer in use is blocked over the whole block, except met5, whose only shapes are
# the supply straps: a met5 obstruction would cover the VPWR and VGND pins. The well layers are no routing
# layers and are left out too.
set handoff_dir [flow_path HANDOFF_DIR build/handoff]
file mkdir $handoff_dir
set abstract [file join $handoff_dir $design_top.lef]
write_abstract_lef -bloat_occupied_layers $abstract
set stream [open $abstract]
set text [read $stream]
close $stream
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction_range]} {
  flow_fail "no obstructions in $abstract"
}
set obstructions "\n  OBS\n"
set blocked {}
foreach {- layer rects} [regexp -all -inline {    LAYER (\S+) ;\n((?:     RECT [^\n]*\n)+)} \
    [string range $text {*}$obstruction_range]] {
  if {$layer in {li1 met1 met2 met3 met4}} {
    append obstructions "    LAYER $layer ;\n$rects"
    lappend blocked $layer
  }
}
append obstructions "  END\n"
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $blocked} {
    flow_fail "the abstract has no $layer obstruction"
  }
}
set stream [open $abstract w]
puts -nonewline $stream [string replace $text {*}$obstruction_range $obstructions]
close $stream
