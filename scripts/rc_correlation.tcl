# Pre-route RC estimate against extraction, on one routed layout

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "RC CORRELATION ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts stderr "RC CORRELATION ERROR: missing $path"
    exit 1
  }
}

set out_dir [required_env RC_OUT]
set path_count [required_env RC_PATHS]
file mkdir $out_dir

# Libraries and layout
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

# The layout is routed, so the constraints see a built tree. A trial layout without a tree can keep
# ideal clocks (RC_IDEAL_CLOCKS=1), since its unbuffered clock nets would swamp every path.
set ideal_clocks [expr {[info exists ::env(RC_IDEAL_CLOCKS)] && $::env(RC_IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal_clocks}]
set sdc_file [required_env RC_SDC]
require_file $sdc_file
read_sdc $sdc_file
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# The timer's Tcl values are in seconds; the files are in ns
proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# Candidates for the worst setup endpoints: the worst of every path group
proc worst_candidates {count} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  return $pins
}

# Worst slack of given endpoints over every path group that ends there, with its capture period
proc write_slacks {file pins} {
  set stream [open $file w]
  foreach pin [lsort -unique $pins] {
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      continue
    }
    set clock [$worst target_clk]
    set period [expr {$clock eq "NULL" ? 0.0 : [$clock period]}]
    puts $stream "[get_full_name $pin] [ns [$worst slack]] [ns $period]"
  }
  close $stream
}

# Extraction with the kit's rules, ahead of the layer RC script, whose cut values it would take up
set rules [required_env RC_RULES]
require_file $rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [file join $out_dir extracted.spef]

# The placement estimate, for its total alone
set layer_rc [required_env RC_LAYER_RC]
require_file $layer_rc
source $layer_rc
estimate_parasitics -placement -spef_file [file join $out_dir placement.spef]

# The compared estimate: the global routes with the flow's layer and via RC
set guides [required_env RC_GUIDES]
require_file $guides
read_guides $guides
estimate_parasitics -global_routing -spef_file [file join $out_dir estimated.spef]
set estimated_pins [worst_candidates $path_count]
write_slacks [file join $out_dir estimated_candidates.txt] $estimated_pins

read_spef [file join $out_dir extracted.spef]
set extracted_pins [worst_candidates $path_count]
write_slacks [file join $out_dir extracted_candidates.txt] $extracted_pins

# Both at every candidate, the estimate read back from its own SPEF
set endpoints [concat $estimated_pins $extracted_pins]
write_slacks [file join $out_dir extracted_slacks.txt] $endpoints
read_spef [file join $out_dir estimated.spef]
write_slacks [file join $out_dir estimated_slacks.txt] $endpoints

puts "RC CORRELATION DATA: [llength [lsort -unique $endpoints]] endpoints written to $out_dir"
