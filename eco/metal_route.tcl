# Routes the nets of a metal-only patch, with every other wire held
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The router may move neighbours and clock trunks to make way, whatever
# their wire type or dont_touch says. This scratch session therefore turns
# every net but the changed ones into a special net whose shapes are
# special wires, which the router takes as fixed. It is never saved: only
# the changed nets' statements leave it, through a DEF.
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]
set reports $::env(METAL_REPORTS)
file mkdir $reports

set changed [dict create]
set listing [open $::env(METAL_NETS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^(\S+)} $line -> name]} {
    dict set changed $name 1
  }
}
close $listing

# held nets
set start [clock milliseconds]
set held 0
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "changed net [$net getName] still has wires"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in $::env(METAL_PATCHED_DEF)"
  }
}
puts [format "Metal route: %d nets held as %d special shapes in %.1f s, %d nets to route" \
  $held $held_shapes [expr {([clock milliseconds] - $start) / 1000.0}] [dict size $changed]]

# route
set cells [llength [$block getInsts]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
set start [clock milliseconds]
global_route
puts [format "Metal route: global route in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set start [clock milliseconds]
# No cell may be added, so the router's options for this step (from the
# tools' make include) keep its antenna cure to metal.
detailed_route -output_drc $reports/metal_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  {*}$::env(METAL_ROUTE_OPTIONS)
puts [format "Metal route: detailed route in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

proc violation_count {path} {
  set count 0
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
      incr count
    } elseif {[string trim $line] ne "" && $count == 0 && ![regexp {^\s} $line]} {
      error "cannot read the DRC report $path: $line"
    }
  }
  close $report
  return $count
}
set violations [violation_count $reports/metal_drc.rpt]
puts "Router DRC violations after the metal patch: $violations"

# Antenna diodes cannot be added in a metal-only change, so a violation
# must be cured by the router's layer change or by another route.
set antennas [check_antennas -report_file $reports/metal_antennas.rpt]
puts "Antenna violations on the changed nets: $antennas"

if {[llength [$block getInsts]] != $cells} {
  error "routing changed the cell count from $cells to [llength [$block getInsts]]"
}
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set unrouted {}
dict for {name _} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      error "changed net $name has wire on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
    }
  }
}
if {[llength $unrouted] > 0} {
  error "changed nets left without wire: [join $unrouted {, }]"
}
if {$violations > 0} {
  error "the router leaves $violations DRC violations, see $reports/metal_drc.rpt"
}
if {$antennas > 0} {
  error "$antennas antenna violations on the changed nets, see $reports/metal_antennas.rpt"
}

# Splice: the changed nets' statements of the scratch DEF replace their
# unrouted statements in the patched DEF, so that every other byte of the
# patched DEF stays as it is. The held shapes go before the scratch DEF is
# written, since write_def refuses a special wire of odd width, which the
# router's patches give.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
set scratch $::env(METAL_SCRATCH_DEF)
write_def $scratch

# Names are compared without the DEF's escapes.
set wanted [dict create]
dict for {name _} $changed {
  dict set wanted [string map {\\ {}} $name] 1
}

set routed [dict create]
set handle [open $scratch]
set inside 0
set text ""
while {[gets $handle line] >= 0} {
  if {!$inside} {
    set inside [string match {NETS *} $line]
    continue
  }
  if {[string match {END NETS*} $line]} {
    break
  }
  append text $line "\n"
  if {[string index $line end] eq ";"} {
    regexp {^\s*- (\S+)} $text -> name
    if {[dict exists $wanted [string map {\\ {}} $name]]} {
      dict set routed $name $text
    }
    set text ""
  }
}
close $handle
if {[dict size $routed] != [dict size $changed]} {
  error "the scratch DEF holds [dict size $routed] of the [dict size $changed] changed nets"
}

# A changed net's statement in the patched DEF ends in " ;" where the
# scratch DEF goes on with its wiring, and the two must agree up to there.
set input [open $::env(METAL_PATCHED_DEF)]
set output [open $::env(METAL_ROUTED_DEF).new w]
set inside 0
set spliced 0
set name ""
while {[gets $input line] >= 0} {
  if {$name ne ""} {
    append text $line "\n"
  } elseif {!$inside} {
    set inside [string match {NETS *} $line]
  } elseif {[string match {END NETS*} $line]} {
    set inside 0
  } elseif {[regexp {^    - (\S+)} $line -> found] && [dict exists $routed $found]} {
    set name $found
    set text "$line\n"
  }
  if {$name eq ""} {
    puts $output $line
    continue
  }
  if {[string index $line end] ne ";"} {
    continue
  }
  set head [string range $text 0 end-3]
  set routing [dict get $routed $name]
  if {[string range $text end-2 end] ne " ;\n" || [string first $head $routing] != 0} {
    error "net $name has other connections or wiring in the scratch DEF"
  }
  puts -nonewline $output $routing
  incr spliced
  set name ""
}
close $input
close $output
if {$spliced != [dict size $routed]} {
  error "spliced $spliced of [dict size $routed] routed nets"
}
file rename -force $::env(METAL_ROUTED_DEF).new $::env(METAL_ROUTED_DEF)
puts "Metal route: $spliced nets spliced into $::env(METAL_ROUTED_DEF)"

# The spliced DEF, read afresh, gets a check of its own: design rules over
# the whole die and antennas on the changed nets.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(METAL_ROUTED_DEF)
drt::check_drc -output_file $reports/metal_final_drc.rpt
set violations [violation_count $reports/metal_final_drc.rpt]
puts "DRC violations in the spliced DEF: $violations"

set antennas 0
dict for {name _} $changed {
  set count [check_antennas -net $name]
  if {$count > 0} {
    puts "Metal route: $count antenna violations on $name"
  }
  incr antennas $count
}
puts "Antenna violations on the changed nets of the spliced DEF: $antennas"
if {$violations > 0 || $antennas > 0} {
  file rename -force $::env(METAL_ROUTED_DEF) $::env(METAL_ROUTED_DEF).bad
  error "the spliced DEF has $violations DRC and $antennas antenna violations, see $reports"
}
