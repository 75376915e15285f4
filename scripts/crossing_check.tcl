# Crossings between the smp family and ring on a final layout, in functional mode

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is not in the environment"
  }
  return $::env($name)
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# an exception's object list, which may nest
proc objects_of {value} {
  set objects {}
  foreach item $value {
    if {[llength $item] > 1} {
      lappend objects {*}[objects_of $item]
    } else {
      lappend objects $item
    }
  }
  return $objects
}

# Registers that the output of a register reaches through buffers and
# inverters. Scan inputs and cells without outputs (antenna diodes) are
# passed over. The second element is 1 when anything else is reached.
proc registers_after {instance} {
  global registers buffers
  set reached {}
  set other 0
  set drivers [get_pins -of_objects $instance -filter "direction == output"]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      set other 1
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set name [plain $cell]
      if {[dict exists $registers $name]} {
        if {[get_name $load] ni {SCD SCE}} {
          dict set reached $name $cell
        }
      } elseif {[get_property $cell ref_name] in $buffers} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[llength [get_pins -of_objects $cell -filter "direction == output"]]} {
        set other 1
      }
    }
  }
  list $reached $other
}

set started [clock seconds]

if {[catch {
  set def [setting CROSSING_DEF]
  set sdc [setting CROSSING_SDC]
  set macro_lefs [setting CROSSING_MACRO_LEFS]
  set macro_libs [setting CROSSING_MACRO_LIBS]
  foreach file [list [setting TECH_LEF] [setting SC_LEF] [setting SLOW_LIB] $def $sdc {*}$macro_lefs {*}$macro_libs] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  # layout at the slow corner
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty [setting SLOW_LIB]
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_def $def

  # The exceptions are held back while the constraints are read and applied
  # after the first search. That search then also finds the crossings that a
  # false path or a clock group would hide from the second.
  set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
  set exceptions {}
  foreach command $exception_commands {
    rename ::$command ::held_$command
    proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
  }
  set ::clock_tree_built 1
  set status [catch {read_sdc $sdc} message]
  foreach command $exception_commands {
    rename ::$command {}
    rename ::held_$command ::$command
  }
  if {$status} {
    error "$sdc: $message"
  }
  if {[llength $exceptions] == 0} {
    error "$sdc has no timing exception"
  }
  foreach port {scan_en test_mode} {
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]] ne "0"} {
      error "$port is not held at 0 by the constraints (is SIGNOFF_MODE set?)"
    }
  }

  # smp and its divided clocks against ring, both ways
  set pairs {}
  foreach clock {smp sym upd ring} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "$sdc has no clock $clock"
    }
  }
  foreach clock {smp sym upd} {
    lappend pairs [list $clock ring] [list ring $clock]
  }
  suppress_message STA 1010

  # registers, and the buffers and inverters between stages
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [plain $cell] 1
  }
  set buffers {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend buffers [get_name $cell]
    }
  }

  # crossing endpoints and their startpoints, without exceptions
  set endpoints [dict create]
  set endpoint_pairs [dict create]
  set endpoint_starts [dict create]
  set starts [dict create]
  foreach pair $pairs {
    lassign $pair launch capture
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1]
    set pins [lmap end $ends {get_property $end endpoint}]
    set candidates [dict create]
    foreach pin $pins {
      dict set endpoints [plain $pin] $pin
      dict lappend endpoint_pairs [plain $pin] $pair
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        set clocks [get_property $start clocks]
        if {[llength $clocks] == 0 || $launch in [lmap clock $clocks {get_name $clock}]} {
          dict set candidates [plain $start] $start
        }
      }
    }
    dict for {name start} $candidates {
      foreach end [find_timing_paths -from $start -to [get_clocks $capture] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set end_name [plain [get_property $end endpoint]]
        if {[get_name [get_property $end startpoint_clock]] eq $launch && [dict exists $endpoints $end_name]} {
          dict set starts $pair $name $start
          dict set endpoint_starts $end_name $name $pair
        }
      }
    }
  }
  if {[dict size $endpoints] == 0} {
    error "no path between the two clock families was found"
  }

  # the constraints' exceptions, and the words that they bound by startpoint
  foreach exception $exceptions {
    lassign $exception command arguments
    $command {*}$arguments
  }
  set held_words [dict create]
  foreach exception $exceptions {
    lassign $exception command arguments
    set from [lsearch -exact $arguments -from]
    if {$command ne "set_max_delay" || $from < 0} {
      continue
    }
    foreach object [objects_of [lindex $arguments $from+1]] {
      switch [sta::object_type $object] {
        Pin { dict set held_words [plain $object] 1 }
        Port - Clock {}
        default { error "set_max_delay -from $object is neither a pin, a port nor a clock" }
      }
    }
  }

  # each startpoint again, with the exceptions
  set bounds [dict create]
  dict for {pair names} $starts {
    lassign $pair launch capture
    dict for {name start} $names {
      foreach end [find_timing_paths -from $start -to [get_clocks $capture] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_name [get_property $end startpoint_clock]] ne $launch} {
          continue
        }
        set key [list $name [plain [get_property $end endpoint]]]
        dict set bounds $key max [expr {[$end is_path_delay] ? "max delay" : "clock check"}]
        dict set bounds $key slack [get_property $end slack]
      }
      foreach end [find_timing_paths -from $start -to [get_clocks $capture] -path_delay min \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_name [get_property $end startpoint_clock]] eq $launch} {
          dict set bounds [list $name [plain [get_property $end endpoint]]] hold 1
        }
      }
    }
  }

  # endpoints
  set rows {}
  set scan_only {}
  foreach name [lsort -dictionary [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    set launches [lsort -unique [lmap pair [dict get $endpoint_pairs $name] {lindex $pair 0}]]
    set captures [lsort -unique [lmap pair [dict get $endpoint_pairs $name] {lindex $pair 1}]]
    if {![dict exists $endpoint_starts $name]} {
      error "$name has no crossing startpoint"
    }
    set crossing_starts [dict get $endpoint_starts $name]

    # timing of its crossing paths, and the worst of them
    set timing {}
    set hold 0
    set worst ""
    set worst_slack 1e30
    foreach start [dict keys $crossing_starts] {
      set key [list $start $name]
      if {![dict exists $bounds $key max]} {
        lappend timing "false path"
      } else {
        lappend timing [dict get $bounds $key max]
        if {[dict get $bounds $key slack] < $worst_slack} {
          set worst_slack [dict get $bounds $key slack]
          set worst $start
        }
      }
      if {[dict exists $bounds $key hold]} {
        set hold 1
      }
    }
    if {$worst eq ""} {
      set worst [lindex [dict keys $crossing_starts] 0]
    }
    set timing [lsort -unique $timing]
    set bounded [expr {[llength $timing] == 1 && [lindex $timing 0] eq "max delay" && !$hold}]

    # An endpoint at a scan input whose scan enable the constraints hold at
    # 0 belongs to the shift mode only. It is listed and left out.
    set instance [$pin instance]
    if {[get_name $pin] in {SCD SCE} && [dict exists $registers [plain $instance]]} {
      set enable [$instance find_pin SCE]
      if {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "0"} {
        lappend scan_only [list $name [join $launches ,] [join $captures ,] $worst]
        continue
      }
    }

    # second stage or held word
    set kind uncovered
    set second ""
    if {$bounded} {
      if {[dict exists $registers [plain $instance]]} {
        lassign [registers_after $instance] reached other
        if {!$other && [dict size $reached] == 1} {
          lassign $reached second second_cell
          set second_clocks {}
          foreach clock_pin [get_pins -of_objects $second_cell -filter "is_register_clock == 1"] {
            lappend second_clocks {*}[lmap clock [get_property $clock_pin clocks] {get_name $clock}]
          }
          if {$captures ne [lsort -unique $second_clocks]} {
            set second ""
          }
        }
      }
      set words 1
      foreach start [dict keys $crossing_starts] {
        if {![dict exists $held_words $start]} {
          set words 0
        }
      }
      if {$second ne ""} {
        set kind synchronized
      } elseif {$words} {
        set kind "held word"
      }
    }
    set timing_text [join $timing ", "][expr {$hold ? ", hold check" : ", no hold check"}]
    lappend rows [list $name [join $launches ,] [join $captures ,] $worst $timing_text $kind \
      [expr {$kind eq "synchronized" ? $second : ""}]]
  }

  # table
  set header {endpoint launch capture "worst startpoint" timing kind "second stage"}
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths item $row {expr {max($width, [string length $item])}}]
  }
  set pattern [join [lmap width [lrange $widths 0 end-1] {string cat %- $width s}] "  "]
  append pattern "  %s"
  puts [format $pattern {*}$header]
  puts [string repeat - [tcl::mathop::+ {*}$widths [expr {2 * ([llength $widths] - 1)}]]]
  foreach row $rows {
    puts [string trimright [format $pattern {*}$row]]
  }
  puts ""
  foreach row $scan_only {
    lassign $row name launch capture worst
    puts "left out, a scan input whose scan enable is held at 0: $name ($launch to $capture from $worst)"
  }
  puts "crossing_check: [llength $exceptions] exceptions, [dict size $held_words] held word registers,\
    [expr {[clock seconds] - $started}] s"
} message]} {
  puts "crossing_check: ERROR, $message"
  exit 2
}

set counts [dict create synchronized 0 "held word" 0 uncovered 0]
set uncovered {}
foreach row $rows {
  lassign $row name launch capture worst timing kind
  dict incr counts $kind
  if {$kind eq "uncovered"} {
    lappend uncovered $name
  }
}
if {[llength $uncovered]} {
  puts "crossing_check: FAIL, [llength $uncovered] uncovered: [join $uncovered " "]"
  exit 1
}
puts "crossing_check: PASS, [llength $rows] crossing endpoints: [dict get $counts synchronized] synchronized,\
  [dict get $counts {held word}] held words"
exit 0
