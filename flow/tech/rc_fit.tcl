# Global-route lengths, cuts and extraction of every net of a routed layout, for the RC fit

set ::error_prefix "RC FIT ERROR"
source [file join [file dirname [info script]] .. .. scripts env_args.tcl]

set out_dir [required_env FIT_OUT]
file mkdir $out_dir

# Libraries and layout
foreach lef [required_env FIT_LEFS] {
  require_file $lef
  read_lef $lef
}
foreach lib [required_env FIT_LIBS] {
  require_file $lib
  read_liberty $lib
}
set def_file [required_env FIT_DEF]
require_file $def_file
read_def $def_file
set sdc_file [required_env FIT_SDC]
require_file $sdc_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Net kinds
set stream [open [file join $out_dir nets.txt] w]
foreach net [[ord::get_db_block] getNets] {
  puts $stream "[$net getName] [$net getSigType]"
}
close $stream

# Extraction with the kit's nominal rules, ahead of any set_layer_rc, whose cut values the extraction
# would take up
set rules [required_env FIT_RULES]
require_file $rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir extracted.spef]

# One estimate for each layer. The layer counted gets 1 pF/um and one via layer 1 kohm a cut, all else 0,
# so each net's estimated capacitance is its length on that layer and its resistance its cuts.
set guide_file [required_env FIT_GUIDES]
require_file $guide_file
read_guides $guide_file
set layers {li1 met1 met2 met3 met4 met5}
set vias {mcon via via2 via3 via4 {}}
set_wire_rc -signal -resistance 0 -capacitance 0
set_wire_rc -clock -resistance 0 -capacitance 0
foreach layer $layers via $vias {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  foreach other [lrange $vias 0 end-1] {
    set_layer_rc -via $other -resistance [expr {$other eq $via ? 1.0 : 0.0}] -capacitance 0
  }
  estimate_parasitics -global_routing -spef_file [file join $out_dir count_$layer.spef]
}

# Nets whose global route no longer reaches their pins are estimated as if placed, with the wire values;
# this estimate finds them, and the placement estimate's length
set_wire_rc -signal -resistance 0 -capacitance 1.0
set_wire_rc -clock -resistance 0 -capacitance 1.0
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
estimate_parasitics -global_routing -spef_file [file join $out_dir count_unrouted.spef]
estimate_parasitics -placement -spef_file [file join $out_dir count_placement.spef]

puts "RC FIT DATA: written to $out_dir"
