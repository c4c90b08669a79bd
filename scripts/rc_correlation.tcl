# Pre-route RC estimate against extraction, on one routed layout

set ::error_prefix "RC CORRELATION ERROR"
source [file join [file dirname [info script]] rc_layout.tcl]

set out_dir [required_env RC_OUT]
set path_count [required_env RC_PATHS]
file mkdir $out_dir
read_rc_layout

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
