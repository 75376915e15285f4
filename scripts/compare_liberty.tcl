# Liberty model of pcc against the routed block, one corner and side a session

set top $::env(TOP)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set views $::env(HANDOFF_DIR)
set work $::env(COMPARE_WORK)
set sdc_file $::env(HANDOFF_MODEL_SDC)
set lib_file $views/${top}_$corner.lib
set block_table $work/block_$corner.tsv

# Pins, buses and the clocks of each pin's arcs, from the model's text.
proc read_model {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set pins [dict create]
  set buses [dict create]
  set types [dict create]
  set pin ""
  set bus ""
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^\s*type\s*\(\s*"?([^")]+)"?\s*\)} $line -> type]} {
    } elseif {$type ne "" && [regexp {^\s*bit_from\s*:\s*(\d+)} $line -> from]} {
      dict set types $type from $from
    } elseif {$type ne "" && [regexp {^\s*bit_to\s*:\s*(\d+)} $line -> to]} {
      dict set types $type to $to
    } elseif {[regexp {^\s*bus\s*\(\s*"?([^")]+)"?\s*\)} $line -> bus]} {
      set pin ""
    } elseif {$bus ne "" && [regexp {^\s*bus_type\s*:\s*"?([^";]+)"?\s*;} $line -> bus_type]} {
      dict set buses $bus $bus_type
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set pins $pin direction ""
      dict set pins $pin related {}
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
      if {$related ni [dict get $pins $pin related]} {
        dict lappend pins $pin related $related
      }
    } elseif {[regexp {^\s*clock\s*:\s*true} $line] && $pin ne ""} {
      dict set pins $pin clock 1
    }
  }
  dict for {name bus_type} $buses {
    if {![dict exists $types $bus_type]} {
      error "bus $name of $path has no type $bus_type"
    }
    dict set buses $name [list [dict get $types $bus_type from] [dict get $types $bus_type to]]
  }
  return [list $pins $buses]
}

# Port delays of the constraints, recorded in place of being set.
namespace eval ::compare {
  variable delays [dict create]
  proc record {kind args} {
    variable delays
    set clock ""
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
      if {[lindex $args $i] eq "-clock"} {
        set clock [lindex $args [expr {$i + 1}]]
      }
    }
    if {$clock eq ""} {
      return
    }
    foreach port [lindex $args end] {
      set name [get_full_name $port]
      if {![dict exists $delays $kind $name] || $clock ni [dict get $delays $kind $name]} {
        dict lappend delays $kind $name $clock
      }
    }
  }
  proc input_delay {args} { record input {*}$args }
  proc output_delay {args} { record output {*}$args }
}

# Clocks of the constraints: those on ports, and the port each generated
# clock comes from (its -source).
proc constraint_clocks {path} {
  set file [open $path]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  set on_ports [dict create]
  set generated [dict create]
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]} $line -> name port]} {
      dict set on_ports $name $port
      lappend lines [string trim $line]
    } elseif {[regexp {^\s*create_generated_clock\s.*-name\s+(\S+)\s.*-source\s+\[get_ports\s+(\S+)\]} $line -> name port]} {
      dict set generated $name $port
    }
  }
  return [list $on_ports $generated $lines]
}

# The worst path of one kind from or to a port: {window value slack clocks},
# or {} if none is timed. Paths to internal endpoints without a check are
# left out, as the model has none.
proc measure {port kind} {
  set direction [expr {$kind in {setup hold} ? "-from" : "-to"}]
  set delay [expr {$kind in {setup c2o_max} ? "max" : "min"}]
  with_output_to_variable text [list report_checks $direction [get_ports $port] -path_delay $delay \
    -format full -digits 4 -group_path_count 1 -endpoint_path_count 1]
  set best {}
  foreach block [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
    if {[string match "*internal path endpoint*" $block] || [string match "*unconstrained*" $block]} {
      continue
    }
    set edges {}
    set arrival ""
    set slack ""
    set limit ""
    foreach line [split $block \n] {
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> step time clock edge]} {
        lappend edges [list $time $clock $edge]
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(max_delay|min_delay)\s*$} $line -> step time which]} {
        set limit [list $time $which]
      } elseif {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
      } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      }
    }
    if {$slack eq "" || $arrival eq ""} {
      continue
    }
    set launch 0.0
    set launch_clock "-"
    if {[llength $edges] >= 1} {
      lassign [lindex $edges 0] launch launch_clock
    }
    if {$limit ne ""} {
      set capture [lindex $limit 0]
      set capture_clock [lindex $limit 1]
    } elseif {[llength $edges] >= 2} {
      lassign [lindex $edges end] capture capture_clock
    } else {
      set capture 0.0
      set capture_clock "-"
    }
    switch $kind {
      setup { set value [expr {($capture - $launch) - $slack}] }
      hold { set value [expr {($launch - $capture) - $slack}] }
      default { set value [expr {$arrival - $launch}] }
    }
    set window [format "%s@%.2f>%s@%.2f" $launch_clock $launch $capture_clock $capture]
    if {$best eq "" || $slack < [lindex $best 2]} {
      set best [list $window $value $slack]
    }
  }
  return $best
}

lassign [read_model $lib_file] model_pins model_buses
lassign [constraint_clocks $sdc_file] port_clocks generated_clocks clock_lines
set clock_of_port [dict create]
dict for {clock port} $port_clocks {
  dict set clock_of_port $port $clock
}

# The clocks a port is timed on: those of its port delay in the constraints,
# else those of the model's arcs.
proc port_timing {name kind} {
  global model_pins clock_of_port
  if {[dict exists $::compare::delays $kind $name]} {
    return [list [dict get $::compare::delays $kind $name] ""]
  }
  set clocks {}
  if {[dict exists $model_pins $name]} {
    foreach related [dict get $model_pins $name related] {
      if {[dict exists $clock_of_port $related] && $related ne $name} {
        lappend clocks [dict get $clock_of_port $related]
      }
    }
  }
  if {$clocks eq ""} {
    return {}
  }
  return [list $clocks "no port delay in the constraints; timed on the model's clock"]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
set_thread_count $::env(THREADS)

if {$side eq "block"} {
  source flow/routed_session.tcl
  load_routed $corner

  # The model's constraints with the port delays recorded, not set, and no
  # clock uncertainty.
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_clock_uncertainty\s} $line]} {
      continue
    }
    regsub {^(\s*)set_input_delay\s} $line {\1::compare::input_delay } line
    regsub {^(\s*)set_output_delay\s} $line {\1::compare::output_delay } line
    lappend lines $line
  }
  set compare_sdc $work/compare_${corner}.sdc
  set file [open $compare_sdc w]
  puts $file [join $lines \n]
  close $file
  read_sdc $compare_sdc
} else {
  # The model alone: a wrapper with one instance of it.
  read_liberty $lib_file
  set wrapper ${top}_model_wrapper
  set ports {}
  set body {}
  set done {}
  foreach name [lsort [dict keys $model_pins]] {
    set direction [dict get $model_pins $name direction]
    set base $name
    regexp {^(.*)\[\d+\]$} $name -> base
    if {$base in $done} {
      continue
    }
    lappend done $base
    if {[dict exists $model_buses $base]} {
      lassign [dict get $model_buses $base] from to
      lappend ports "  $direction \[$from:$to\] $base"
    } else {
      lappend ports "  $direction $base"
    }
    lappend body "    .$base\($base\)"
  }
  set netlist $work/${wrapper}_$corner.v
  set file [open $netlist w]
  puts $file "module $wrapper ([join $done {, }]);"
  puts $file "[join $ports ";\n"];"
  puts $file "  $top u_model (\n[join $body ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design $wrapper

  foreach line $clock_lines {
    eval $line
  }
  set_propagated_clock [all_clocks]
  # drivers, loads and held ports of the constraints that name ports alone
  set file [open $sdc_file]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_load|set_case_analysis)\s.*\[(get_ports|all_outputs|all_inputs)[\s\]]} $line]} {
      eval [string trim $line]
    }
  }
  # the port delays the block side recorded
  set file [open $block_table]
  set block_rows [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {[string match "#*" $line]} {
      if {[regexp {^# delay (\S+) (\S+) (.*)$} $line -> kind name clocks]} {
        dict set ::compare::delays $kind $name $clocks
      }
      continue
    }
    lassign [split $line \t] name kind window value slack note
    dict set block_rows "$name $kind" [list $window $value $slack $note]
  }
  close $file
}

# Port delays of 0 on each port's clocks (the master clock where the model
# lacks the constraint's clock), then the figures.
set rows {}
set delays_set {}
foreach port_object [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port_object]
  if {[dict exists $model_pins $name] && [dict exists $model_pins $name clock]} {
    continue
  }
  set kind [expr {[get_property $port_object direction] eq "input" ? "input" : "output"}]
  set timing [port_timing $name $kind]
  if {$timing eq ""} {
    continue
  }
  lassign $timing clocks note
  set used {}
  foreach clock $clocks {
    if {[dict exists $generated_clocks $clock]} {
      set master [dict get $clock_of_port [dict get $generated_clocks $clock]]
      set note [string trimleft "$note; the constraints time it on $clock, generated inside the block, so both\
        sides time it on $master, its master" "; "]
      set clock $master
    }
    if {$clock ni [lmap known [all_clocks] {get_name $known}]} {
      error "port $name is timed on clock $clock, which this session lacks"
    }
    if {$clock ni $used} {
      lappend used $clock
    }
  }
  foreach clock $used {
    if {$kind eq "input"} {
      set_input_delay 0 -clock $clock $port_object
    } else {
      set_output_delay 0 -clock $clock $port_object
    }
  }
  lappend delays_set [list $kind $name $clocks]
  lappend rows [list $name $kind $note]
}

set results [dict create]
foreach row $rows {
  lassign $row name kind note
  foreach check [expr {$kind eq "input" ? {setup hold} : {c2o_max c2o_min}}] {
    set figure [measure $name $check]
    if {$figure ne ""} {
      dict set results "$name $check" [concat $figure [list $note]]
    }
  }
}

if {$side eq "block"} {
  set file [open $block_table w]
  foreach item $delays_set {
    lassign $item kind name clocks
    puts $file "# delay $kind $name $clocks"
  }
  foreach key [lsort [dict keys $results]] {
    lassign $key name check
    lassign [dict get $results $key] window value slack note
    puts $file [join [list $name $check $window [format %.4f $value] [format %.4f $slack] $note] \t]
  }
  close $file
  puts "compare_liberty: [dict size $results] block figures at $corner in $block_table"
  exit
}

# the table
set out $views/liberty_compare_$corner.rpt
set file [open $out w]
puts $file "Liberty model ${top}_$corner.lib against the routed block, func mode, corner $corner"
puts $file "Made by scripts/compare_liberty.tcl. Times in ns from the clock edge at the clock port, port delays 0,"
puts $file "no clock uncertainty. setup/hold: the input's requirement, (capture - launch) - slack and"
puts $file "(launch - capture) - slack; c2o_max/c2o_min: the output's clock-to-output delay. edges: launch and"
puts $file "capture (clock@time, or the max_delay of an exception). diff and slack diff: model - block."
puts $file ""
set format "%-18s %-8s %-22s %9s   %-22s %9s %9s %10s"
puts $file [format $format port check "block edges" block "model edges" model diff "slack diff"]
set worst [dict create]
set worst_slack {}
set only {}
set windows {}
set keys [lsort -unique [concat [dict keys $results] [dict keys $block_rows]]]
foreach key [lsort -dictionary $keys] {
  lassign $key name check
  if {![dict exists $block_rows $key]} {
    lappend only "$name $check: in the model only"
    lassign [dict get $results $key] window value
    puts $file [format $format $name $check - - $window [format %.4f $value] - -]
    continue
  }
  lassign [dict get $block_rows $key] block_window block_value block_slack note
  if {![dict exists $results $key]} {
    lappend only "$name $check: in the block only"
    puts $file [format $format $name $check $block_window [format %.4f $block_value] - - - -]
    continue
  }
  lassign [dict get $results $key] model_window model_value model_slack
  set diff [expr {$model_value - $block_value}]
  set slack_diff [expr {$model_slack - $block_slack}]
  set line [format $format $name $check $block_window [format %.4f $block_value] $model_window \
    [format %.4f $model_value] [format %+.4f $diff] [format %+.4f $slack_diff]]
  if {$note ne ""} {
    append line "  ($note)"
  }
  puts $file $line
  if {![dict exists $worst $check] || abs($diff) > abs([lindex [dict get $worst $check] 1])} {
    dict set worst $check [list $name $diff]
  }
  if {$worst_slack eq "" || abs($slack_diff) > abs([lindex $worst_slack 2])} {
    set worst_slack [list $name $check $slack_diff]
  }
  if {abs($diff - $slack_diff) > 0.0005 && abs($diff + $slack_diff) > 0.0005} {
    lappend windows "$name $check ($block_window in the block, $model_window in the model)"
  }
}
puts $file ""
set overall {}
foreach check {setup hold c2o_max c2o_min} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] name diff
    puts $file [format "largest difference %-8s %+.4f ns at %s" $check $diff $name]
    if {$overall eq "" || abs($diff) > abs([lindex $overall 1])} {
      set overall [list $check $diff $name]
    }
  }
}
if {$overall ne ""} {
  puts $file [format "largest difference overall %+.4f ns (%s at %s)" [lindex $overall 1] [lindex $overall 0] \
    [lindex $overall 2]]
}
if {$worst_slack ne ""} {
  puts $file [format "largest slack difference %+.4f ns (%s at %s)" [lindex $worst_slack 2] [lindex $worst_slack 1] \
    [lindex $worst_slack 0]]
}
puts $file "rows whose capture window differs between block and model: [expr {$windows eq "" ? "none" : [join $windows {; }]}]"
puts $file "figures on one side only: [expr {$only eq "" ? "none" : [join $only {; }]}]"
close $file
puts "compare_liberty: [dict size $results] model figures at $corner, table in $out"
if {$overall ne ""} {
  puts [format "compare_liberty: %s largest difference %+.4f ns (%s at %s), largest slack difference %+.4f ns (%s at %s)" \
    $corner [lindex $overall 1] [lindex $overall 0] [lindex $overall 2] \
    [lindex $worst_slack 2] [lindex $worst_slack 1] [lindex $worst_slack 0]]
}
