# Spare cells of a pcc layout against the spare report of placement
# Run as: SPARE_DEF=X.def SPARE_RPT=spares.rpt openroad -no_init -no_splash -exit scripts/spare_report.tcl
# (or SPARE_ODB=X.odb in the place and route tool, which wrote it). With
# SPARE_USED=FILE, the spares that a metal-only change connects: the file's
# "connect INSTANCE PIN NET" lines name them.

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Names of the design are read plain from the DEF, and escaped in odb.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc inverting {master} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_\d} $master]
}

proc buffering {master} {
  return [regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d} $master]
}

# Lockup latches of the scan chains pass the scan data from D to Q.
proc latching {master} {
  return [regexp {__dlxt[pn]_\d} $master]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of an input pin, through buffers and inverters (and on scan paths
# lockup latches): the port or the pin that drives it, and whether it
# arrives inverted.
proc source_of {iterm {scan 0}} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven net [plain [$net getName]]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$scan && [latching $master]} {
      set iterm [$inst findITerm D]
      continue
    }
    if {[inverting $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![buffering $master]} {
      return [list "[plain [$inst getName]]/[[$driver getMTerm] getName] $master" $inverted]
    }
    set iterm [$inst findITerm A]
  }
  return [list loop $inverted]
}

# Ends of a scan output pin, through buffers, inverters and lockup latches:
# pins and ports.
proc ends_of {iterm} {
  set ends {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port [$bterm getName]"
  }
  foreach load [$net getITerms] {
    if {$load eq $iterm || [$load getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    # antenna diodes that the router's repair put on the net
    if {[regexp {__diode_\d} $master]} {
      continue
    }
    if {[inverting $master] || [buffering $master] || ([latching $master] && [[$load getMTerm] getName] eq "D")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set ends [concat $ends [ends_of $out]]
        }
      }
    } else {
      lappend ends "[plain [$inst getName]]/[[$load getMTerm] getName] $master"
    }
  }
  return $ends
}

# A spare input must hang on a tie net of the spare cells: driven by a
# spare tie cell's pin, with spare inputs alone as its loads.
proc tie_problem {iterm wanted} {
  set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$pin is unconnected, not on a spare tie $wanted"
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::tie_master
      || ![string match spare_* [plain [[$driver getInst] getName]]] || [[$driver getMTerm] getName] ne $wanted} {
    set from [expr {$driver eq "" ? "nothing" : "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"}]
    return "$pin is on net [plain [$net getName]] driven by $from, not on a spare tie $wanted"
  }
  foreach load [$net getITerms] {
    if {![string match spare_* [plain [[$load getInst] getName]]]} {
      return "$pin shares its tie net [plain [$net getName]] with [plain [[$load getInst] getName]]"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return "$pin shares its tie net [plain [$net getName]] with a port"
  }
  return ""
}

set status [catch {
  # layout
  if {[setting SPARE_ODB ""] ne ""} {
    read_db $::env(SPARE_ODB)
    set layout $::env(SPARE_ODB)
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    read_def $::env(SPARE_DEF)
    set layout $::env(SPARE_DEF)
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_master [setting TIE_CELL sky130_fd_sc_hd__conb_1]
  set clock_port [setting SPARE_CLOCK_PORT smp_clk]
  set ring_port [setting SPARE_RING_PORT ring_clk]
  set tree_sources [dict create smp "port $clock_port" ring "port $ring_port"]
  foreach {tree gate} {sym u_clocks.u_sym_gate.u_cell upd u_clocks.u_upd_gate.u_cell} {
    set cell [$block findInst $gate]
    if {$cell eq "NULL"} {
      error "no divider gate $gate"
    }
    dict set tree_sources $tree "$gate/GCLK [[$cell getMaster] getName]"
  }
  set clock_sources [lmap tree {smp sym upd} {dict get $tree_sources $tree}]
  set enable_port [setting SCAN_ENABLE_PORT scan_en]

  # spares that a metal-only change took
  set used [dict create]
  if {[setting SPARE_USED ""] ne ""} {
    set file [open $::env(SPARE_USED)]
    while {[gets $file line] >= 0} {
      if {[regexp {^connect\s+(spare_\S+)\s} $line -> name]} {
        dict set used $name 1
      }
    }
    close $file
  }

  # spare report of placement: mix, clusters and the reach limit, and the
  # ring cluster with its own mix and a tree for each flop (reports before
  # release 1.4 have none)
  set mix {}
  set clusters {}
  set limit ""
  set ring_cluster ""
  set ring_mix {}
  set file [open $::env(SPARE_RPT)]
  while {[gets $file line] >= 0} {
    if {[regexp {^mix\s+(\S+)\s+(\S+)$} $line -> suffix master]} {
      lappend mix $suffix $master
    } elseif {[regexp {^cluster\s+(spare_c\d+)\s} $line -> name]} {
      lappend clusters $name
    } elseif {[regexp {^reach .* limit ([\d.]+) um} $line -> limit]} {
    } elseif {[regexp {^ring cluster\s+(spare_c\d+)\s} $line -> ring_cluster]} {
    } elseif {[regexp {^ring mix\s+(\S+)\s+(\S+)(?:\s+(\S+)\s+\S+)?$} $line -> suffix master tree]} {
      lappend ring_mix $suffix $master $tree
    }
  }
  close $file
  if {[llength $mix] == 0 || [llength $clusters] == 0 || $limit eq ""} {
    error "$::env(SPARE_RPT) gives no mix, clusters or reach limit"
  }
  if {($ring_cluster eq "") != ([llength $ring_mix] == 0)} {
    error "$::env(SPARE_RPT) gives a ring cluster without its mix, or a mix without the cluster"
  }

  # instances by cluster
  set expected [dict create]
  foreach cluster $clusters {
    foreach {suffix master} $mix {
      dict set expected "${cluster}_$suffix" $master
    }
  }
  set flop_trees [dict create]
  foreach {suffix master tree} $ring_mix {
    dict set expected "${ring_cluster}_$suffix" $master
    if {$tree ne ""} {
      if {![dict exists $tree_sources $tree]} {
        error "$::env(SPARE_RPT) puts ${ring_cluster}_$suffix on tree $tree, which is no clock tree of pcc"
      }
      dict set flop_trees "${ring_cluster}_$suffix" $tree
    }
  }
  # Spare flops are free to timing repair, which may give them another
  # drive.
  set counts [dict create]
  set found [dict create]
  set resized 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {![dict exists $expected $name]} {
      problem "$name ($master) is no spare of the report"
      continue
    }
    set wanted [dict get $expected $name]
    if {$wanted eq $master} {
      dict set found $name $inst
    } elseif {[regexp {__s(e)?df} $master] && [regsub {_\d+$} $master {}] eq [regsub {_\d+$} $wanted {}]} {
      dict set found $name $inst
      incr resized
    } else {
      problem "$name is a $master, not a $wanted"
    }
  }
  dict for {name master} $expected {
    if {![dict exists $found $name]} {
      problem "$name ($master) is missing"
    }
  }

  # pins
  # A spare that the change took keeps its clock and scan pins; its other
  # inputs must all be connected and a gate's output must drive a load.
  set flops 0
  set used_count [dict create]
  set unused_count [dict create]
  dict for {name inst} $found {
    set master [[$inst getMaster] getName]
    if {$master eq $tie_master} {
      continue
    }
    set flop [regexp {__s(e)?df} $master]
    incr flops $flop
    set taken [dict exists $used $name]
    dict incr [expr {$taken ? "used_count" : "unused_count"}] $master
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$taken} {
          set net [$iterm getNet]
          if {!$flop && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
            problem "$name/$pin is open, but the change uses $name"
          }
        } elseif {$flop} {
          foreach end [ends_of $iterm] {
            if {![regexp {/SCD sky130_fd_sc_hd__s(e)?df} $end] && ![string match "port scan_out*" $end]} {
              problem "$name/$pin drives $end, not a scan input"
            }
          }
        } else {
          set net [$iterm getNet]
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            problem "$name/$pin is not open: it drives net [plain [$net getName]]"
          }
        }
        continue
      }
      if {$flop && $pin eq "CLK" && [dict exists $flop_trees $name]} {
        lassign [source_of $iterm] source inverted
        set tree [dict get $flop_trees $name]
        if {$source ne [dict get $tree_sources $tree] || $inverted} {
          problem "$name/CLK is clocked from $source[expr {$inverted ? ", inverted" : ""}], not from the $tree tree ([dict get $tree_sources $tree])"
        }
      } elseif {$flop && $pin eq "CLK"} {
        lassign [source_of $iterm] source inverted
        if {$source ni $clock_sources || $inverted} {
          problem "$name/CLK is clocked from $source[expr {$inverted ? ", inverted" : ""}], not from port $clock_port or a divider gate"
        }
      } elseif {$flop && $pin eq "SCE"} {
        lassign [source_of $iterm] source inverted
        if {$source ne "port $enable_port" || $inverted} {
          problem "$name/SCE comes from $source[expr {$inverted ? ", inverted" : ""}], not from port $enable_port"
        }
      } elseif {$flop && $pin eq "SCD"} {
        lassign [source_of $iterm 1] source inverted
        if {![regexp {/Q sky130_fd_sc_hd__s(e)?df} $source] && ![string match "port scan_in*" $source]} {
          problem "$name/SCD comes from $source, not from a scan output"
        }
      } elseif {$taken} {
        if {[$iterm getNet] eq "NULL"} {
          problem "$name/$pin is unconnected, but the change uses $name"
        }
      } else {
        set message [tie_problem $iterm [expr {$pin in {RESET_B SET_B} ? "HI" : "LO"}]]
        if {$message ne ""} {
          problem $message
        }
      }
    }
  }

  # reach: the standard-cell area, less macros and their channel
  # blockages, against the centre of each grid cluster's cells
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
    core_lx core_ly core_ux core_uy
  set halo [setting MACRO_HALO 4]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  set blocked [lmap box $blocked {
    lassign $box lx ly ux uy
    list [expr {$lx - $core_lx < 1.0 ? $core_lx : $lx}] [expr {$ly - $core_ly < 1.0 ? $core_ly : $ly}] \
      [expr {$core_ux - $ux < 1.0 ? $core_ux : $ux}] [expr {$core_uy - $uy < 1.0 ? $core_uy : $uy}]
  }]
  set centres {}
  foreach cluster $clusters {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach {suffix master} $mix {
      if {[dict exists $found "${cluster}_$suffix"]} {
        set box [[dict get $found "${cluster}_$suffix"] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
      }
    }
    if {$count > 0} {
      lappend centres [expr {$sx / $count}] [expr {$sy / $count}]
    }
  }
  set step 5.0
  set reach 0.0
  set reach_at {}
  for {set y [expr {$core_ly + $step / 2}]} {$y < $core_uy} {set y [expr {$y + $step}]} {
    set near {}
    foreach {cx cy} $centres {
      lappend near $cx [expr {($cy - $y) ** 2}]
    }
    for {set x [expr {$core_lx + $step / 2}]} {$x < $core_ux} {set x [expr {$x + $step}]} {
      set free 1
      foreach box $blocked {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set best Inf
      foreach {cx dy2} $near {
        set d2 [expr {($cx - $x) ** 2 + $dy2}]
        if {$d2 < $best} {
          set best $d2
        }
      }
      if {$best > $reach} {
        set reach $best
        set reach_at [list $x $y]
      }
    }
  }
  set reach [expr {sqrt($reach)}]
  if {$reach > $limit} {
    problem [format "reach %.1f um at (%.1f, %.1f) exceeds the limit of %s um" $reach {*}$reach_at $limit]
  }

  # summary
  puts "spare_report: $layout against $::env(SPARE_RPT)"
  set total 0
  foreach master [lsort [dict keys $counts]] {
    puts [format "spare_report: %5d %s" [dict get $counts $master] $master]
    incr total [dict get $counts $master]
  }
  puts [format "spare_report: %d spare cells (%d flops, %d of them resized) in %d clusters%s, %d expected" \
    $total $flops $resized [llength $clusters] [expr {$ring_cluster eq "" ? "" : " and ring cluster $ring_cluster"}] \
    [dict size $expected]]
  puts [format "spare_report: reach %.1f um at (%.1f, %.1f), limit %s um" $reach {*}$reach_at $limit]
  dict for {name _} $used {
    if {![dict exists $found $name]} {
      problem "$name is used by the change but is no spare of the report"
    }
  }
  foreach master [lsort [dict keys $unused_count]] {
    set taken [expr {[dict exists $used_count $master] ? [dict get $used_count $master] : 0}]
    puts [format "spare_report: %-28s used %3d, left %4d" $master $taken [dict get $unused_count $master]]
  }
  puts [format "spare_report: %d spares used by the change, %d left (ties not counted)" \
    [tcl::mathop::+ 0 {*}[dict values $used_count]] [tcl::mathop::+ 0 {*}[dict values $unused_count]]]
} message]

if {$status} {
  puts "spare_report: FAIL, the check could not run: $message"
  exit 1
}
if {[llength $problems] > 0} {
  puts "spare_report: FAIL, [llength $problems] problem(s)"
  exit 1
}
puts "spare_report: PASS"
exit 0
