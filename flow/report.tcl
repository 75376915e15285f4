# Figures of a stage: size, slack by clock and the worst paths by unit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/$::report_stage.rpt w]

proc say {text} {
  puts $text
  puts $::report $text
}

# unit of a timing endpoint, by the first level of its name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return port
}

# size
set cell_area 0.0
set cell_count 0
set tap_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
say [format "cells %d, cell area %.0f um2, taps %d, macros %.0f um2, core %.0f um2" \
  $cell_count $cell_area $tap_count $macro_area $core_area]
say [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_count * $tap_area + $macro_area) / $core_area}]]

# slack by capturing clock, setup then hold
proc slack_by_clock {delay label} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 \
                 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      say [format "%-5s %s: no path" $name $label]
      continue
    }
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    say [format "%-5s %s: WNS %.3f ns, TNS %.2f ns, %d of %d endpoints failing" \
      $name $label [get_property [lindex $paths 0] slack] $tns $failing [llength $paths]]
  }
}
slack_by_clock max setup
slack_by_clock min "hold "

# worst endpoints by start and end unit
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                -sort_by_slack] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
say "worst setup path by unit (from -> to, slack, start, end):"
foreach {key value} [lsort -stride 2 -index {1 0} -real [dict get $groups]] {
  say [format "  %-36s %7.3f  %s  %s" $key {*}$value]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/${::report_stage}_paths.rpt
