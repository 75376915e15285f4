# Port paths under the func exceptions that the Liberty writer leaves out
set top $::env(TOP)
set views $::env(HANDOFF_DIR)
set corner [lindex $::env(HANDOFF_RC) 0]
set report $::env(EXCEPTION_REPORT)

set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
source flow/routed_session.tcl
load_routed $corner

namespace eval ::exception_ports {
  variable seen {}
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command ::exception_ports::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exception_ports::seen [list COMMAND $args]
    uplevel 1 [list ::exception_ports::COMMAND {*}$args]
  }]
}
read_sdc $::env(FUNC_SDC)
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command {}
  rename ::exception_ports::$command ::$command
}

proc object_name {object} {
  if {[string match "*_p_Clock" $object]} {
    return "clock [get_name $object]"
  }
  if {[string match "*_p_Port" $object]} {
    return "port [get_full_name $object]"
  }
  return [get_full_name $object]
}

proc describe {objects} {
  set names [lmap object $objects { object_name $object }]
  if {[llength $names] > 3} {
    return "[llength $names] objects ([join [lrange $names 0 2] {, }], ...)"
  }
  return [join $names {, }]
}

# find_timing_paths with the given selection, late and early, constrained or
# not: the list of {start end clock} of the path ends found.
proc paths {selection} {
  set found {}
  foreach delay {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $delay -unconstrained \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      set launch [get_property $end startpoint_clock]
      set item [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}] $delay \
        [expr {$launch eq "" || $launch eq "NULL" ? "-" : [get_name $launch]}]]
      lappend found $item
    }
  }
  return $found
}

set file [open $report w]
puts $file "Port paths under the func mode's exceptions with -through or -to, on the routed $top"
puts $file "Made by scripts/exception_ports.tcl: corner $corner, SPEF of the hand-off, $::env(FUNC_SDC) with scan_en"
puts $file "held at 0 as in sign-off, propagated clocks. Queries with find_timing_paths, late and early,"
puts $file "-unconstrained; counts are path ends (one per endpoint)."
puts $file ""

set under {}
set index 0
foreach item $::exception_ports::seen {
  lassign $item command arguments
  set from {}
  set through {}
  set to {}
  set flags {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -rise_from - -fall_from { set from [lindex $arguments [incr i]] }
      -to - -rise_to - -fall_to { set to [lindex $arguments [incr i]] }
      -through - -rise_through - -fall_through { lappend through [lindex $arguments [incr i]] }
      default { lappend flags $word }
    }
  }
  incr index
  set text "$command [join $flags { }]"
  if {$from ne ""} { append text " -from [describe $from]" }
  foreach objects $through { append text " -through [describe $objects]" }
  if {$to ne ""} { append text " -to [describe $to]" }
  if {$to eq "" && $through eq ""} {
    puts $file "$index. $text"
    puts $file "   -from alone, not one the Liberty writer leaves out (liberty_compare_*.rpt shows how the model\
      times the port it names)."
    puts $file ""
    continue
  }
  puts $file "$index. $text"
  set through_args {}
  foreach objects $through {
    lappend through_args -through $objects
  }
  set to_clocks {}
  set to_names {}
  foreach object $to {
    if {[string match "*_p_Clock" $object]} {
      lappend to_clocks [get_name $object]
    } else {
      lappend to_names [get_full_name $object]
    }
  }

  # control: the exception's own paths
  set selection $through_args
  if {$from ne ""} { lappend selection -from $from }
  if {$to ne ""} { lappend selection -to $to }
  set control [paths $selection]
  puts $file "   control, its own paths: [llength $control] path ends"

  # from any input port into the exception; with a -from, only paths that
  # start at one of its ports or on one of its clocks match it
  set selection [concat [list -from [all_inputs]] $through_args]
  if {$to ne ""} { lappend selection -to $to }
  set candidates [paths $selection]
  set from_inputs $candidates
  if {$from ne ""} {
    set from_ports {}
    set from_clocks {}
    foreach object $from {
      if {[string match "*_p_Port" $object]} {
        lappend from_ports [get_full_name $object]
      } elseif {[string match "*_p_Clock" $object]} {
        lappend from_clocks [get_name $object]
      }
    }
    set from_inputs {}
    foreach path $candidates {
      lassign $path start end clock delay launch
      if {$start in $from_ports || $launch in $from_clocks} {
        lappend from_inputs $path
      }
    }
    puts $file "   its -from names [llength $from_ports] ports and [llength $from_clocks] clocks"
    puts $file "   from \[all_inputs\] with its -through/-to: [llength $candidates] path ends, of which\
      [llength $from_inputs] start on its -from"
  } else {
    puts $file "   from \[all_inputs\] with its -through/-to: [llength $from_inputs] path ends"
  }

  # from its start points to an output port, ending where it ends
  set selection [concat $through_args [list -to [all_outputs]]]
  if {$from ne ""} { set selection [concat [list -from $from] $selection] }
  set to_outputs {}
  set reaching [paths $selection]
  foreach path $reaching {
    lassign $path start end clock
    if {$to eq "" || $clock in $to_clocks || $end in $to_names} {
      lappend to_outputs $path
    }
  }
  puts $file "   from its start points with its -through to \[all_outputs\]: [llength $reaching] path ends, of\
    which [llength $to_outputs] end on its -to"
  foreach path [lrange [concat $from_inputs $to_outputs] 0 19] {
    lassign $path start end clock delay launch
    puts $file "     $start -> $end ($launch to $clock, $delay)"
  }
  if {[llength $from_inputs] + [llength $to_outputs] > 0} {
    lappend under "$index ($text)"
  }
  puts $file ""
}
if {$index == 0} {
  error "no path exception recorded from $::env(FUNC_SDC)"
}
if {$under eq ""} {
  puts $file "Result: no port path falls under an exception with -through or -to, so the Liberty models,"
  puts $file "which leave those exceptions out, lose none of them at the ports."
} else {
  puts $file "Result: port paths fall under [join $under {; }]."
}
close $file
puts "exception_ports: [llength $::exception_ports::seen] exceptions, report in $report"
