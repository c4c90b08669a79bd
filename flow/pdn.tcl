# Power grid: met1 rails, met4 straps in the core, met5 straps as supply pins, macro grids on the SRAMs

source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan
set report_dir [stage_dir pdn]
source [file join $build_dir floorplan plan.tcl]

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$} -power
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# met5 offset: the straps alternate VPWR and VGND every half pitch, and the grid cannot place a strap
# inside a macro's channel at will, so we slide the pattern to cross as many channels as it can. Rails in a
# channel that no strap crosses still reach the central band's straps along the rows.
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set half_pitch [expr {$met5_strap_pitch / 2.0}]
set spans {}
dict for {name box} [dict get $plan channels] {
  lassign $box - y0 - y1
  lappend spans [list [expr {$y0 + $strap_channel_clearance}] [expr {$y1 - $strap_channel_clearance - $met5_strap_width}]]
}
set best_offset 0.0
set best_count -1
for {set step 0} {$step < [expr {int($half_pitch / 0.5)}]} {incr step} {
  set offset [expr {$step * 0.5}]
  set count 0
  foreach span $spans {
    lassign $span low high
    set first [expr {ceil(($low - $core_y0 - $offset) / $half_pitch)}]
    if {$core_y0 + $offset + $first * $half_pitch <= $high} {
      incr count
    }
  }
  if {$count > $best_count} {
    set best_count $count
    set best_offset $offset
  }
}

# Core grid
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 2.0}] -spacing [expr {$met4_strap_pitch / 2.0 - $met4_strap_width}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
  -offset $best_offset -spacing [expr {$half_pitch - $met5_strap_width}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: their met4 vccd1 and vssd1 rings meet the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin on its net
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  flow_fail "[llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
}

# Grid connectivity down to every instance
set grid_lines {}
foreach net {VPWR VGND} {
  set error_file [file join $report_dir $net.unconnected.rpt]
  file delete -force $error_file
  if {[catch {check_power_grid -net $net -error_file $error_file} result]} {
    flow_fail "$net grid check failed: $result"
  }
  if {[file exists $error_file] && [file size $error_file] > 0} {
    flow_fail "$net grid has unconnected parts, see $error_file"
  }
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      incr pins [llength [$pin getBoxes]]
    }
  }
  lappend grid_lines [format "%-5s %4d pin shapes on met5" $net $pins]
}

set lines [list \
  [format "met1 rails     %.2f um, on every row" $rail_width] \
  [format "met4 straps    %.2f um, VPWR every %.1f um, clear of the SRAM halos" $met4_strap_width $met4_strap_pitch] \
  [format "met5 straps    %.2f um, VPWR every %.1f um, VGND between, offset %.1f um (%d of %d channels crossed)" \
    $met5_strap_width $met5_strap_pitch $best_offset $best_count [llength $spans]] \
  "SRAM grids     met4 vccd1/vssd1 to met5"]
lappend lines {*}$grid_lines
write_report [file join $report_dir pdn.rpt] [join $lines "\n"]

save_stage pdn
