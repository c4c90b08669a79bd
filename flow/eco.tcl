# ECO on the routed database: setup and hold repair on extracted parasitics, then an incremental route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# A second pass takes the first one's database and the antenna faults left on it
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set ::clock_tree_built 1
source [file join $block_dir eco.tcl]
read_corner_stage $eco_from
source $dont_use_tcl
keep_scan_enable_tree 0
set report_dir [stage_dir $eco_stage]
set block [ord::get_db_block]
set_placement_padding -masters $tie_master -left 1 -right 1
set lines {}

# Each corner's parasitics from the kit's rules of that corner, then the constraints again, in sign-off's
# order: the port budgets take their reference register from the arrivals at that time.
proc extract_corners {report_dir} {
  set rules_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
  foreach {corner rc} [list $::corner_slow max $::corner_fast min] {
    set spef [file join $report_dir $::design_top.$corner.spef]
    extract_parasitics -ext_model_file [file join $rules_dir rules.openrcx.sky130A.$rc.calibre]
    write_spef $spef
    read_spef -corner $corner $spef
  }
  read_constraints
}

# Limits in both modes: scan_en is free while they are read, so that its buffer tree counts as it does in
# the shift mode of the sign-off
proc limit_lines {report_file} {
  set lines {}
  set stream [open $report_file w]
  with_ports_free scan_en {
    foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
      sta::redirect_string_begin
      report_check_types $option -violators
      set text [sta::redirect_string_end]
      puts $stream $text
      set count 0
      foreach line [split $text "\n"] {
        if {[regexp {\(VIOLATED\)} $line]} {
          incr count
        }
      }
      lappend lines [format "%-12s %5d pins over their limit" $kind $count]
    }
  }
  close $stream
  return $lines
}

# SRAM outputs that the extraction finds over their load limit, less a margin (dout pins drive long wires to
# the central band), get a buf_8 just outside the macro edge of the pin, ahead of repair_design: left to it,
# the repair strung buf_1 cells along the read-back nets and cost 0.87 ns of setup on one build. The
# SRAM view's limit, less the margin, is held as the design's limit while the violators are listed; a limit
# far above every cell's own then lifts it again.
proc buffer_macro_outputs {} {
  set stream [open [lindex $::slow_libs end]]
  set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $stream]]
  close $stream
  if {[llength $limits] == 0} {
    flow_fail "no max_capacitance in [lindex $::slow_libs end]"
  }
  set limit [tcl::mathfunc::min {*}[lmap {- value} $limits {set value}]]
  set_max_capacitance [expr {$limit * (1.0 - $::eco_macro_load_margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_capacitance 1000.0 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> instance pin]} {
      set inst [[ord::get_db_block] findInst $instance]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend pins [list $inst $pin]
      }
    }
  }
  set count 0
  foreach item [lsort -unique $pins] {
    lassign $item inst pin
    set iterm [$inst findITerm $pin]
    set location [outside_macro $inst $iterm]
    set label "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$count"
    insert_buffer -buffer_cell $::repeater_master -net [get_nets [[$iterm getNet] getName]] \
      -location [lmap value $location {microns $value}] -buffer_name macro_out_$label -net_name macro_out_$label
    join_region_at [[$iterm getNet] getITerms] $location
    incr count
  }
  return $count
}

# A cell output over its slew or load limit on the extracted wires drives a long wire, and repair_design put
# its buffers at the far end, where the next extraction found the same fault: a flip-flop of the M
# re-encode lane drove 0.21 pF at 3.1 ns from beside eotf_b to the oetf_a address pins through three rounds.
# A buf_8 beside the driver takes the wire, ahead of repair_design.
proc buffer_weak_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> instance pin]} {
        continue
      }
      set inst [$block findInst $instance]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend drivers [list $inst $iterm]
      }
    }
  }
  set count 0
  foreach item [lsort -unique $drivers] {
    lassign $item inst iterm
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set label [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    insert_buffer -buffer_cell $::repeater_master -net [get_nets [$net getName]] \
      -location [list [microns $x] [microns $y]] -buffer_name drive_$label -net_name drive_$label
    join_region_at [[$iterm getNet] getITerms] [list $x $y]
    incr count
  }
  return $count
}

# Pins that the sign-off's antenna check faults on the routed layout, which the router's own check passes.
# An SRAM input gets a buffer outside the macro edge (or in the nearest channel, beside an outer edge),
# which leaves only a short wire on the pin, and a cell input gets a large buffer beside it.
proc antenna_fixes {pins_file} {
  set block [ord::get_db_block]
  set buffers 0
  set gate_buffers 0
  set channels [channel_regions]
  set stream [open $pins_file]
  set entries [split [string trim [read $stream]] "\n"]
  close $stream
  foreach entry [lsort -unique $entries] {
    set entry [string trim $entry]
    # Split by hand, because a list would take the escapes out of the names
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $entry -> net_name instance pin]} {
      continue
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $instance]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set location [outside_macro $inst $iterm]
      # Outside an outer macro edge nothing can stand: the buffer goes to the nearest channel instead
      lassign $location out_x out_y
      if {[channel_at $channels $out_x $out_y 0] eq ""} {
        lassign [nearest_channel $channels $out_x $out_y] channel distance cx cy
        if {$channel ne "" && $distance < [dbu 400.0]} {
          set location [list $cx $cy]
        }
      }
      # Sizing would take the gate area back: the buffer is kept as it is
      set_dont_touch [insert_buffer -buffer_cell $::repeater_master -load_pins [get_pins "[$inst getName]/$pin"] \
        -location [lmap value $location {microns $value}] -buffer_name antenna_buf -net_name antenna_net]
      join_region_at [[$iterm getNet] getITerms] $location
      incr buffers
    } else {
      # A diode does not lift the side-area limit far enough for a long upper-level wire: the listed pins
      # had up to 2.5 times their limit with one. A buf_8 beside the pin ends the long wire on a gate of
      # 0.74 um2, several times that of a register input.
      lassign [$iterm getAvgXY] - x y
      set_dont_touch [insert_buffer -buffer_cell $::repeater_master -load_pins [get_pins "[$inst getName]/$pin"] \
        -location [list [microns $x] [microns $y]] -buffer_name antenna_gate_buf -net_name antenna_gate_net]
      join_region_at [[$iterm getNet] getITerms] [list $x $y]
      incr gate_buffers
    }
  }
  return [list $buffers $gate_buffers]
}

set start [clock seconds]
extract_corners $report_dir
lappend lines "extracted, before the ECO:" {*}[timing_table] {*}[limit_lines [file join $report_dir limits_before.rpt]]

# One round: repairs on the extracted wires, legalization, and a new route of the nets whose cells were
# added, resized or moved
proc eco_round {round report_dir first} {
  set block [ord::get_db_block]
  set lines {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  buffer_macro_outputs
  # Limits hold in both modes: with scan_en free its tree's slews and loads count, as in the shift mode
  with_ports_free scan_en {
    set weak_drivers [buffer_weak_drivers]
    if {$::eco_slew_margin > 0} {
      repair_design -slew_margin $::eco_slew_margin
    } else {
      repair_design
    }
  }
  set antenna_pins [file join $report_dir antenna_pins.txt]
  if {$first && [file exists $antenna_pins]} {
    lassign [antenna_fixes $antenna_pins] antenna_buffers antenna_gate_buffers
    lappend lines "sign-off antenna faults: $antenna_buffers SRAM inputs buffered, $antenna_gate_buffers cell inputs buffered"
  }
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
  repair_hold
  adopt_new_cells
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  lappend lines "round $round: drivers buffered: $weak_drivers, cells added, resized or moved: $changed, nets rerouted: [dict size $touched]"
  if {$changed == 0} {
    global_route -end_incremental
    return [list 0 $lines]
  }

  # Wires of the touched nets go, so that the router routes them again from the new guides
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_file [file join $report_dir drc.rpt]
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_file -verbose 1
  set markers 0
  if {[file exists $drc_file]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $drc_file]]]
  }
  lappend lines "round $round: incremental detailed route, $markers markers"
  if {$markers > 0} {
    write_report [file join $report_dir eco.rpt] [join [concat $::lines $lines] "\n"]
    flow_fail "$markers router markers after ECO round $round, see $drc_file"
  }
  extract_corners $report_dir
  lappend lines "extracted, after round $round:" {*}[report_stage_timing $report_dir timing.rpt] \
    {*}[limit_lines [file join $report_dir limits.rpt]]
  return [list $changed $lines]
}

# Rounds until setup, hold and the limits are met
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign [eco_round $round $report_dir [expr {$round == 1}]] changed round_lines
  lappend lines {*}$round_lines
  if {$changed == 0} {
    break
  }
  set clean 1
  foreach line $round_lines {
    if {[regexp {^\S+\s+(setup|hold)\s+\S+\s+(-[0-9.]+)} $line] || [regexp {^\S+\s+([1-9][0-9]*) pins over} $line]} {
      set clean 0
    }
  }
  if {$clean} {
    break
  }
}
utl::teeStringBegin
check_antennas
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {ANT-000[12]} $line]} {
    lappend lines [string trim $line]
  }
}
lappend lines "ECO [elapsed $start] s"
write_report [file join $report_dir eco.rpt] [join $lines "\n"]
save_stage $eco_stage
