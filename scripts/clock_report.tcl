# Clock targets of pcc at one corner: insertion delay, skew and crossing spread

# targets (ns)
set targets [dict create \
  clocks_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 4.5}] \
  clocks_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}] \
  clocks_spread [expr {[info exists ::env(CLOCK_MAX_SPREAD)] ? $::env(CLOCK_MAX_SPREAD) : 0.3}]]
set family {smp sym upd}

set failures {}
proc report {key ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $key $text"
  if {!$ok} {
    lappend failures $key
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is not in the environment"
  }
  return $::env($name)
}

if {[catch {
  set corner [setting CLOCK_CORNER]
  set library [file join [setting CELL_LIB_DIR] "sky130_fd_sc_hd__$corner.lib"]
  foreach file [list $library [setting CLOCK_DEF]] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  # layout, one corner, propagated clocks
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting MACRO_LEFS] {
    read_lef $lef
  }
  read_liberty $library
  foreach lib [setting MACRO_LIBS] {
    read_liberty $lib
  }
  read_def [setting CLOCK_DEF]
  set ::clock_tree_built 1
  read_sdc [setting FUNC_SDC]
  source [setting SETRC_FILE]
  if {[info exists ::env(CLOCK_RC_RULES)] && $::env(CLOCK_RC_RULES) ne ""} {
    set spef [file rootname [setting CLOCK_TABLE]].spef
    extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  report_wns

  # Latency of each register clock pin: the rising arrival, midway between
  # early and late, as the port budgets count it. The SRAMs' clock pins
  # count as registers. The divider gates are part of the tree and are left
  # out.
  set latency [dict create]
  set clock_of [dict create]
  set pins_of [dict create]
  foreach clock [concat $family ring] {
    set pins [all_registers -rise_clock [get_clocks $clock] -clock_pins]
    if {[llength $pins] == 0} {
      error "clock $clock reaches no register"
    }
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq "" || $late > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
      }
      set name [get_full_name $pin]
      dict set latency $name [expr {($early + $late) / 2.0}]
      dict set clock_of $name $clock
      dict lappend pins_of [get_full_name [$pin instance]] $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      set name [get_full_name $pin]
      dict set latency $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      dict set clock_of $name $clock
      dict lappend pins_of [get_full_name [$pin instance]] $name
    }
  }

  # insertion delay and skew
  puts "Registers by clock:"
  set detail [dict create]
  foreach clock [concat $family ring] {
    set values {}
    set names {}
    dict for {name time} $latency {
      if {[dict get $clock_of $name] eq $clock} {
        lappend values $time
        lappend names $name
      }
    }
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    set late_pin [lindex $names [lsearch -exact -real $values $high]]
    set early_pin [lindex $names [lsearch -exact -real $values $low]]
    puts [format "  %-4s %5d registers, latency %.3f to %.3f ns (latest %s, earliest %s)" \
      $clock [llength $values] $low $high $late_pin $early_pin]
    if {$clock in $family} {
      dict set detail insertion $clock [list $high $late_pin]
      dict set detail skew $clock [list [expr {$high - $low}] "$early_pin to $late_pin"]
    }
  }

  # Crossings. For each register endpoint of a path between two clocks of
  # the family, the launching registers are the startpoints of that clock in
  # its fan-in, and the spread is the largest latency difference of such a
  # pair. Ports are left to the port budgets.
  set rows {}
  set spread [dict create]
  foreach launch $family {
    foreach capture $family {
      if {$launch eq $capture} {
        continue
      }
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1]
      set worst [list 0.0 "" ""]
      set launch_times {}
      set capture_times {}
      foreach end $ends {
        set capture_cell [get_full_name [[get_property $end endpoint] instance]]
        if {![dict exists $pins_of $capture_cell]} {
          continue
        }
        set capture_pins [dict get $pins_of $capture_cell]
        foreach start [get_fanin -to [get_property $end endpoint] -flat -startpoints_only] {
          set start_name [get_full_name $start]
          if {![dict exists $clock_of $start_name] || [dict get $clock_of $start_name] ne $launch} {
            continue
          }
          set start_time [dict get $latency $start_name]
          lappend launch_times $start_time
          dict set rows $start_name [list $launch $start_time launch "$launch to $capture"]
          foreach capture_pin $capture_pins {
            set capture_time [dict get $latency $capture_pin]
            lappend capture_times $capture_time
            dict set rows $capture_pin [list $capture $capture_time capture "$launch to $capture"]
            set difference [expr {abs($capture_time - $start_time)}]
            if {$difference >= [lindex $worst 0]} {
              set worst [list $difference $start_name $capture_pin]
            }
          }
        }
      }
      if {[llength $launch_times] == 0} {
        puts [format "  %-4s to %-4s no register pair" $launch $capture]
        continue
      }
      puts [format "  %-4s to %-4s %5d endpoints, launch latency %.3f to %.3f ns, capture latency %.3f to %.3f ns, spread %.3f ns (%s to %s)" \
        $launch $capture [llength $ends] \
        [tcl::mathfunc::min {*}$launch_times] [tcl::mathfunc::max {*}$launch_times] \
        [tcl::mathfunc::min {*}$capture_times] [tcl::mathfunc::max {*}$capture_times] {*}$worst]
      dict set spread "$launch to $capture" $worst
    }
  }
  if {[dict size $spread] == 0} {
    error "no crossing between smp, sym and upd was found"
  }

  # latency of every crossing register, for the hand-off
  set table [open [setting CLOCK_TABLE] w]
  puts $table "register_clock_pin\tclock\tlatency_ns\trole\tcrossing"
  foreach name [lsort [dict keys $rows]] {
    lassign [dict get $rows $name] clock time role crossing
    puts $table [format "%s\t%s\t%.4f\t%s\t%s" $name $clock $time $role $crossing]
  }
  close $table

  # targets
  foreach clock $family {
    lassign [dict get $detail insertion $clock] value where
    report clocks_insertion [expr {$value <= [dict get $targets clocks_insertion]}] \
      [format "%s %s: %.3f ns at %s (target %.3f ns)" $corner $clock $value $where [dict get $targets clocks_insertion]]
  }
  foreach clock $family {
    lassign [dict get $detail skew $clock] value where
    report clocks_skew [expr {$value <= [dict get $targets clocks_skew]}] \
      [format "%s %s: %.3f ns from %s (target %.3f ns)" $corner $clock $value $where [dict get $targets clocks_skew]]
  }
  dict for {crossing worst} $spread {
    lassign $worst value start end
    report clocks_spread [expr {$value <= [dict get $targets clocks_spread]}] \
      [format "%s %s: %.3f ns from %s to %s (target %.3f ns)" $corner $crossing $value $start $end [dict get $targets clocks_spread]]
  }
} message]} {
  puts "FAIL run: $message"
  lappend failures run
}

# A miss whose key stands in the pending list does not fail the script.
set pending {}
if {[info exists ::env(CLOCK_PENDING)] && [file exists $::env(CLOCK_PENDING)]} {
  set file [open $::env(CLOCK_PENDING)]
  while {[gets $file line] >= 0} {
    if {[regexp {^(clocks_\w+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
set failing {}
foreach key [lsort -unique $failures] {
  if {$key ni $pending} {
    lappend failing $key
  }
}
if {[llength $failing]} {
  puts "CLOCK TARGETS FAIL at [expr {[info exists corner] ? $corner : {no corner}}]: $failing"
  exit 1
}
puts "CLOCK TARGETS PASS at $corner[expr {[llength $failures] ? " (pending: [lsort -unique $failures])" : ""}]"
exit 0
