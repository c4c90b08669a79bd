# Layout stages: the platform's and the block's settings, and the procedures that the stages share

set flow_root [file normalize [file join [file dirname [info script]] ..]]

proc flow_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return [file normalize [file join $::flow_root $default]]
}

# Settings. The block's folder holds its setup, floorplan, clock and ECO settings.
source [file join $flow_root flow platform.tcl]
set block_dir [flow_path BLOCK_DIR flow/ictcp_tmo]
source [file join $block_dir setup.tcl]

# Inputs
set build_dir [flow_path FLOW_BUILD_DIR build]
set tech_dir [flow_path TECH_DIR build/tech]
set netlist_file [flow_path SYNTH_NETLIST build/synth/$design_top.v]
set sdc_file [flow_path FLOW_SDC constraints/func.sdc]
set sram_lef [flow_path SRAM_LEF build/tech/$sram_master.lef]
set slow_libs [list \
  [flow_path SLOW_LIB build/tech/sky130_fd_sc_hd__ss_100C_1v60.lib] \
  [flow_path SRAM_SLOW_LIB build/tech/sram_ss.lib]]
set dont_use_tcl [flow_path DONT_USE_TCL build/tech/dont_use.tcl]
set tracks_tcl [flow_path TRACKS_TCL build/tech/tracks.tcl]
set layer_rc_tcl [flow_path LAYER_RC_TCL build/tech/layer_rc.tcl]

# Threads
set flow_threads 8
if {[info exists ::env(PNR_THREADS)] && $::env(PNR_THREADS) ne ""} {
  set flow_threads $::env(PNR_THREADS)
}

proc flow_fail {message} {
  utl::report "FLOW ERROR: $message"
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    flow_fail "missing input $path"
  }
}

proc stage_dir {stage} {
  set dir [file join $::build_dir $stage]
  file mkdir $dir
  return $dir
}

proc read_libraries {} {
  foreach file [concat [list $::tech_lef $::cell_lef $::sram_lef] $::slow_libs] {
    require_file $file
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_layer_rc {} {
  require_file $::layer_rc_tcl
  source $::layer_rc_tcl
}

proc apply_dont_use {} {
  require_file $::dont_use_tcl
  source $::dont_use_tcl
}

# A constraint that matches nothing only warns in the timer, so the messages are caught and fail the stage.
proc read_constraints {} {
  require_file $::sdc_file
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|matches no|no objects} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    flow_fail "constraints match nothing:\n[join $unmatched \n]"
  }
}

proc check_constraints {report_file} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set problems [string trim [sta::redirect_string_end]]
  set stream [open $report_file w]
  puts $stream $problems
  close $stream
  if {$problems ne ""} {
    flow_fail "timing setup problems, see $report_file"
  }
}

proc read_stage {stage} {
  read_libraries
  set db [file join $::build_dir $stage $::design_top.odb]
  require_file $db
  read_db $db
  read_constraints
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db [file join $dir $::design_top.odb]
  write_def [file join $dir $::design_top.def]
}

proc write_report {file text} {
  set stream [open $file w]
  puts $stream $text
  close $stream
  utl::report $text
}

# Unit, register and bit of an instance name; flat netlists keep the unit ahead of a '.' or '/'
proc name_parts {name} {
  set plain [string map {\\ {}} $name]
  if {![regexp {^([^./]+)[./](.*)$} $plain -> unit rest]} {
    return [list "" "" ""]
  }
  set rest [regsub {\$.*$} $rest {}]
  if {[regexp {^(.*)\[([0-9]+)\]$} $rest -> register bit]} {
    return [list $unit $register $bit]
  }
  return [list $unit $rest ""]
}

# Combinational cells of the synthesized netlist are numbered (_123_, u_spline._123_); the cells that the
# layout steps add have names of their own
proc is_synthesized_cell {name} {
  return [regexp {^([^.]+\.)?_[0-9]+_$} [string map {\\ {}} $name]]
}

proc is_register {master_name} {
  return [regexp {__(s?e?df|s?dl|sdlclkp|dlclkp)} $master_name]
}

# Instances of each region's members, and the combinational cells of their own units that only one
# region's registers read from (back to registers, macros, ports and other units)
proc region_instances {members} {
  set owner [dict create]
  set rank [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lassign [name_parts $name] unit register bit
    foreach {region specs} $members {
      foreach spec $specs {
        lassign $spec spec_unit spec_register low high
        if {$unit ne $spec_unit} {
          continue
        }
        if {$spec_register eq ""} {
          set level 1
        } elseif {$register ne $spec_register} {
          continue
        } elseif {$low ne "" && ($bit eq "" || $bit < $low || $bit > $high)} {
          continue
        } else {
          set level 2
        }
        if {![dict exists $rank $name] || [dict get $rank $name] < $level} {
          dict set owner $name $region
          dict set rank $name $level
        }
      }
    }
  }

  set block [ord::get_db_block]
  set claims [dict create]
  foreach region [dict keys $members] {
    set seen [dict create]
    set work {}
    set seed_units [lsort -unique [lmap spec [dict get $members $region] {lindex $spec 0}]]
    dict for {name region_of} $owner {
      if {$region_of ne $region || [dict get $rank $name] != 2} {
        continue
      }
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend work $iterm
        }
      }
    }
    while {[llength $work] > 0} {
      set iterm [lindex $work end]
      set work [lreplace $work end end]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $seen $name] || [dict exists $owner $name] || [$master isBlock] \
            || [is_register [$master getName]]} {
          continue
        }
        set unit [lindex [name_parts $name] 0]
        if {$unit ne "" && [lsearch -exact $seed_units $unit] < 0} {
          continue
        }
        dict set seen $name 1
        dict lappend claims $name $region
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend work $input
          }
        }
      }
    }
  }

  set result [dict create]
  foreach region [dict keys $members] {
    dict set result $region {}
  }
  dict for {name region} $owner {
    dict lappend result $region [$block findInst $name]
  }
  dict for {name regions} $claims {
    if {[llength $regions] == 1} {
      dict lappend result [lindex $regions 0] [$block findInst $name]
    }
  }
  return $result
}

proc pattern_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_filler {master_name} {
  foreach pattern $::filler_pattern {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / double($dbu * $dbu)}]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_of_wrapper {wrapper} {
  foreach inst [macro_instances] {
    if {[string match "${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  flow_fail "no $::sram_master under $wrapper"
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {micron_value} {
  return [expr {round($micron_value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Runs body in the caller's frame with the case analysis on the given ports lifted, and sets it to 0 again
# afterwards, also when body fails. The repairs pass constant nets by, and the func mode holds scan_en and
# scan_mode at 0, so their trees, the shift paths and the shift mode's limits are seen only with the case lifted.
proc with_ports_free {ports body} {
  unset_case_analysis [get_ports $ports]
  catch {uplevel 1 $body} result options
  set_case_analysis 0 [get_ports $ports]
  return -options $options $result
}

# Hold repair at the fast corner with the hold cells allowed, and with scan_en free, so that the shift paths
# from each Q to the next SCD are padded too
proc repair_hold {} {
  with_ports_free scan_en {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
  }
}

# A buffer or inverter of the kit, the cells that carry a net on without logic
proc is_buffer_master {master_name} {
  return [regexp {__(clk)?(buf|inv|clkinv)[a-z]*_[0-9]+$} $master_name]
}

source [file join $flow_root flow regions.tcl]
