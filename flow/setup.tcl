# Layout settings and shared procedures for ictcp_tmo

set flow_root [file normalize [file join [file dirname [info script]] ..]]

proc flow_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return [file normalize [file join $::flow_root $default]]
}

# Inputs
set design_top ictcp_tmo
set build_dir [flow_path FLOW_BUILD_DIR build]
set tech_dir [flow_path TECH_DIR build/tech]
set netlist_file [flow_path SYNTH_NETLIST build/synth/ictcp_tmo.v]
set sdc_file [flow_path FLOW_SDC constraints/func.sdc]
set pdk_ref [file join $::env(PDK_ROOT) sky130A libs.ref]

# The kit's own technology and cell LEF are read in place: the router rejects a database whose technology
# came from a copy of the kit's file (ODB-9100 at write_db).
set tech_lef [file join $pdk_ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
set cell_lef [file join $pdk_ref sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]
set sram_lef [flow_path SRAM_LEF build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set slow_libs [list \
  [flow_path SLOW_LIB build/tech/sky130_fd_sc_hd__ss_100C_1v60.lib] \
  [flow_path SRAM_SLOW_LIB build/tech/sram_ss.lib]]
set dont_use_tcl [flow_path DONT_USE_TCL build/tech/dont_use.tcl]
set tracks_tcl [flow_path TRACKS_TCL build/tech/tracks.tcl]
set layer_rc_tcl [flow_path LAYER_RC_TCL build/tech/layer_rc.tcl]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set filler_pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}

# Threads
set flow_threads 8
if {[info exists ::env(PNR_THREADS)] && $::env(PNR_THREADS) ne ""} {
  set flow_threads $::env(PNR_THREADS)
}

# Scan: first synchronizer stages stay plain flops; the wrappers name them, and a structural test finds others
set sync_first_stage_patterns {*sync_stage1_q*}

# Floorplan
# The outline is frozen since RTL freeze. It was sized at 46% utilization and 1.3:1 from the netlist of the
# placement-closure run, with the core centred and its top edge 1.42 um above a router line.
set die_area {0 0 1983.98 1525.92}
set core_area {61.64 27.20 1922.34 1498.72}
set target_utilization 0.46
set utilization_window 0.01
set aspect_ratio 1.3
set macro_edge_gap 10.0
set macro_halo 4.0
set south_channel_min 40.0
set channel_min 60.0
set corridor_width 120.0
set row_height 2.72
set site_width 0.46

# The router's cells are 15 met2 pitches (6.9 um) on a grid from the die origin. SRAM columns whose top
# edges sat 0.8 to 1.5 um above a grid line routed; 2.5 and 3.6 um overflowed at the macro pins.
set gcell_pitch 6.9
set macro_top_offset 1.1
set macro_top_window {0.8 1.5}

# Macro columns, north to south, with the orientation that turns each read port to its logic
set macro_columns {
  west {u_eotf_a MY u_eotf_b MY u_oetf_a MY}
  east {u_gamut_vertex R0 u_gamut_node R0 u_oetf_b MX}
}

# Logic kept beside the macro edges it reads, one channel a region, so that no region's nets cross a macro.
# Every net of a channel passes its mouth, so a channel holds only the video registers, its port-1
# captures and the re-encode lanes with their captures (S, W2, E2), whose 16-bit results alone leave.
# Other port-0 reads are captured in the band: the table read-back multiplexer there reads the same pins,
# and a capture in the channel made each bit cross the mouth twice. Arithmetic stays in the band, because
# a divider or the linearization alignment in a channel overflowed its mouth.
# A member is a whole unit, one register of a unit or a bit range of it. A register member wins over its
# unit, and a region also takes the logic of its units that only its own registers read from.
set region_members {
  W1 {
    u_video_in
    {u_pq_eotf odd_q1}
    {u_pq_eotf odd_q2}
    {u_pq_eotf word_b_q2}
  }
  W2 {
    {u_pq_oetf entry_m_q3}
    {u_pq_oetf fraction_m_q3}
    {u_pq_oetf rise_m_q4}
    {u_pq_oetf start_m_q4}
    {u_pq_oetf p_m_q5}
  }
  S {
    {u_pq_oetf entry_l_q3}
    {u_pq_oetf fraction_l_q3}
    {u_pq_oetf rise_l_q4}
    {u_pq_oetf start_l_q4}
    {u_pq_oetf p_l_q5}
  }
  E1 {
    u_video_out
    {u_gamut_search level4_breakpoint_q}
  }
  E2 {
    {u_pq_oetf entry_s_q3}
    {u_pq_oetf fraction_s_q3}
    {u_pq_oetf rise_s_q4}
    {u_pq_oetf start_s_q4}
    {u_pq_oetf p_s_q5}
  }
}
set region_density 0.60

# Frame-store stages, fenced at the corridor ends so the bus runs straight through the block
set fence_members {
  fs_north {u_frame_store?wr_stage1_q* u_frame_store?credit_stage2_q*}
  fs_south {u_frame_store?wr_stage2_q* u_frame_store?credit_stage1_q*}
}
set fence_density 0.45

# Pins by interface: edge, and the stretch of it that holds them
set pin_interfaces {
  video_in  west  W1        {vid_in_* clk_pix rst_pix_n}
  video_out east  E1        {vid_out_*}
  fs_in     north corridor  {fs_wr_in* fs_credit_out* clk_fs}
  fs_out    south corridor  {fs_wr_out* fs_credit_in*}
  apb       south band_west {apb_* clk_apb rst_apb_n}
  scan      south band_east {scan_*}
}

# Channel mouths take a soft blockage this deep into the central band
set mouth_depth 30.0

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
# The met4 straps and their via stacks take met2 tracks too, and the band runs short of vertical tracks:
# a pitch of 108.8 um in place of 54.4 cut the trial route's overflow from 165 to 22 router cells.
set met4_strap_pitch 108.8
set met5_strap_width 3.2
set met5_strap_pitch 180.0
set strap_channel_clearance 4.0

# Placement
set signal_layers met1-met4
set place_density 0.50
# Cells swell where the placer's route estimate passes this share of capacity (1.0 by default). The band
# runs near full on met2, and 0.85 halved the trial route's overflow there.
set place_routability_target 0.85
set place_corner ss_100C_1v60
set place_setup_margin 0.8
set place_margin_clock clk_pix
set place_hold_margin 0.0

# Trial global route. Each layer keeps in reserve the share of its later demand that the clock tree and the
# repairs up to the global route add in the central band, as scripts/route_growth.py measures it (make
# route-growth), rounded up to 5%: met1 +39%, met2 +8%, met3 +22% and met4 +11% needed 0.28, 0.08, 0.18 and
# 0.10. The reserve taken from a small block's flow before (0.45, 0.35, 0.1, 0.1) kept too much of met2 and
# too little of met3.
set route_adjustments {met1 0.3 met2 0.1 met3 0.2 met4 0.1}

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

source [file join $flow_root flow regions.tcl]
