# Timing exceptions of one mode and the endpoints that each one covers, on a finished layout

set ::error_prefix "EXCEPTION REPORT ERROR"
source [file join [file dirname [info script]] env_args.tcl]

set out_dir [required_env EXCEPTION_OUT]
file mkdir $out_dir

# Libraries and layout
foreach lef [required_env EXCEPTION_LEFS] {
  require_file $lef
  read_lef $lef
}
foreach lib [required_env EXCEPTION_LIBS] {
  require_file $lib
  read_liberty $lib
}
set def_file [required_env EXCEPTION_DEF]
require_file $def_file
read_def $def_file

# Exception commands are recorded with the file and line that issued them. Path exceptions are held back
# until the unexcepted paths have been searched, while case analysis and disabled arcs act at once,
# because they define the mode in which the path exceptions are written.
set exceptions {}
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set mode_commands {set_case_analysis set_disable_timing}
foreach command [concat $path_commands $mode_commands] {
  rename ::$command ::held_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [file normalize [dict get $frame file]] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::exceptions [list %1$s $args $file $line]
    if {"%1$s" in $::mode_commands} {
      ::held_%1$s {*}$args
    }
  } $command]
}

# Constraints, with a built clock tree; the port delays' reference pins do not change which paths an
# exception matches
set ::clock_tree_built 1
set sdc_file [required_env EXCEPTION_SDC]
require_file $sdc_file
source $sdc_file

# Path search procedures
set path_limit 1000000

# The pin of an antenna diode has no check, but the timer lists it as an endpoint wherever the net is
# timed; on a gated clock net it then leaves the timing with the clock gate's enable, outside the fanout
# that the check follows from a constant.
set physical_cells [expr {[info exists ::env(EXCEPTION_PHYSICAL)] ? $::env(EXCEPTION_PHYSICAL) : ""}]

proc physical_pin {pin} {
  return [expr {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::physical_cells}]
}

proc endpoint_names {} {
  set names {}
  foreach pin [sta::endpoints] {
    if {![physical_pin $pin]} {
      dict set names [get_full_name $pin] 1
    }
  }
  return $names
}

proc update_endpoints {} {
  report_checks -path_delay max -group_path_count 1 > /dev/null
  return [endpoint_names]
}

proc write_names {file names} {
  set stream [open $file w]
  foreach name [lsort $names] {
    puts $stream $name
  }
  close $stream
}

# Search arguments and sides of a path exception
proc path_filters {command arguments} {
  set filters {}
  set sides {}
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend filters $word [lindex $arguments [incr index]]
      }
      -group {
        lappend groups [lindex $arguments [incr index]]
      }
      -setup { lappend sides max }
      -hold { lappend sides min }
      -name - -comment { incr index }
    }
  }
  switch -- $command {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_multicycle_path { if {$sides eq ""} { set sides max } }
    default { if {$sides eq ""} { set sides {max min} } }
  }
  if {$command eq "set_clock_groups"} {
    set pairs {}
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} {
          lappend pairs [list -from [get_clocks $from] -to [get_clocks $to]]
        }
      }
    }
    return [list $pairs $sides]
  }
  return [list [list $filters] $sides]
}

# {endpoint {path_delay unconstrained}} of every path that the filters select
proc matching_ends {filter_list sides} {
  set found {}
  foreach filters $filter_list {
    foreach side $sides {
      foreach path_end [find_timing_paths {*}$filters -path_delay $side -unconstrained \
                          -group_path_count $::path_limit -endpoint_path_count 1] {
        if {[physical_pin [$path_end pin]]} continue
        set name [get_full_name [$path_end pin]]
        dict lappend found $name [list [$path_end is_path_delay] [$path_end is_unconstrained]]
      }
    }
  }
  return $found
}

# Endpoints in the fanout of pins, through wires and combinational arcs only
proc cone_endpoints {pins endpoints} {
  set seen {}
  set queue $pins
  set found {}
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[dict exists $endpoints $name]} {
      dict set found $name 1
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational "tristate enable" "tristate disable"}} {
          lappend queue [$edge to_pin]
        }
      }
      $edges finish
    }
  }
  return [dict keys $found]
}

# Pins that a mode command names: ports, pins, or every output of an instance or net driver
proc command_pins {command arguments} {
  set pins {}
  set objects [lindex $arguments end]
  if {$command eq "set_disable_timing"} {
    set objects [lindex [lsearch -inline -all -not -glob $arguments -*] end]
  }
  foreach object $objects {
    set type [sta::object_type $object]
    switch -- $type {
      Port { lappend pins [sta::get_port_pin $object] }
      Pin { lappend pins $object }
      Instance {
        foreach pin [get_pins -of_objects $object -filter "direction == output"] {
          lappend pins $pin
        }
      }
      default { error "no pins for a $type in $command $arguments" }
    }
  }
  return $pins
}

# Endpoints with every constant and arc of the mode in place, then without them
set endpoints_mode [update_endpoints]
set timed_free [dict size [matching_ends {{}} {max min}]]

set cases {}
foreach exception $exceptions {
  lassign $exception command arguments
  if {$command eq "set_case_analysis"} {
    lappend cases [lindex $arguments end]
  }
}
foreach objects $cases {
  unset_case_analysis $objects
}
set endpoints_open [update_endpoints]
foreach exception $exceptions {
  lassign $exception command arguments
  if {$command eq "set_case_analysis"} {
    held_set_case_analysis {*}$arguments
  }
}
set endpoints_again [update_endpoints]
if {[dict size $endpoints_again] != [dict size $endpoints_mode]} {
  puts stderr "EXCEPTION REPORT ERROR: restoring the case analysis gave [dict size $endpoints_again] endpoints, not [dict size $endpoints_mode]"
  exit 1
}
set endpoints_any [dict merge $endpoints_open $endpoints_mode]
set dropped {}
dict for {name value} $endpoints_open {
  if {![dict exists $endpoints_mode $name]} {
    lappend dropped $name
  }
}
write_names [file join $out_dir dropped_by_constants.txt] $dropped

# Coverage of every exception before the path exceptions act
set table [open [file join $out_dir exceptions.tsv] w]
puts $table "id\tcommand\tfile\tline\tsides\targuments"
set coverage [open [file join $out_dir coverage.tsv] w]
set id 0
foreach exception $exceptions {
  incr id
  lassign $exception command arguments file line
  if {$command in $path_commands} {
    lassign [path_filters $command $arguments] filter_list sides
    set names [dict keys [matching_ends $filter_list $sides]]
  } else {
    set sides -
    set names [cone_endpoints [command_pins $command $arguments] $endpoints_any]
  }
  puts $table "$id\t$command\t$file\t$line\t$sides\t[string map {"\t" " " "\n" " "} $arguments]"
  foreach name $names {
    puts $coverage "$id\t$name"
  }
}
close $table
close $coverage

# The path exceptions in force, then what the timer does at each exception's paths
set id 0
foreach exception $exceptions {
  lassign $exception command arguments
  if {$command in $path_commands} {
    held_$command {*}$arguments
  }
}
set endpoints_final [update_endpoints]
set effect [open [file join $out_dir effect.tsv] w]
puts $effect "id\tendpoint\tpath_delay\tother"
foreach exception $exceptions {
  incr id
  lassign $exception command arguments
  if {$command ni $path_commands} continue
  lassign [path_filters $command $arguments] filter_list sides
  dict for {name kinds} [matching_ends $filter_list $sides] {
    set delay 0
    set other 0
    foreach kind $kinds {
      lassign $kind is_path_delay is_unconstrained
      if {$is_path_delay} { incr delay } elseif {!$is_unconstrained} { incr other }
    }
    puts $effect "$id\t$name\t$delay\t$other"
  }
}
close $effect

# Every endpoint where the timer now applies a path delay, whichever exception set it
set delayed {}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1] {
    if {[$path_end is_path_delay] && ![physical_pin [$path_end pin]]} {
      dict set delayed [get_full_name [$path_end pin]] 1
    }
  }
}
write_names [file join $out_dir path_delay_endpoints.txt] [dict keys $delayed]

set totals [open [file join $out_dir totals.txt] w]
puts $totals "endpoints_without_constants [dict size $endpoints_open]"
puts $totals "endpoints_in_mode [dict size $endpoints_mode]"
puts $totals "endpoints_final [dict size $endpoints_final]"
puts $totals "endpoints_any [dict size $endpoints_any]"
puts $totals "endpoints_with_paths_before_exceptions $timed_free"
close $totals
write_names [file join $out_dir endpoints.txt] [dict keys [dict merge $endpoints_any $endpoints_final]]

puts "EXCEPTION REPORT DATA: [llength $exceptions] commands, [dict size $endpoints_final] endpoints, written to $out_dir"
