# Functional patch of pcc's final database
source flow/corners.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

remove_fillers
global_route -start_incremental

# plan
set cells {}
set connections {}
set endpoints {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    cell {lappend cells [lrange $fields 1 2]}
    pin {lappend connections [lrange $fields 1 end]}
    endpoint {lappend endpoints [lrange $fields 1 end]}
    default {error "cannot read plan line: $line"}
  }
}
close $plan
puts "ECO plan: [llength $cells] cells, [llength $endpoints] register pins"

# Names of the nets whose pins change, for the sweep and the new routes
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base database"
  }
  return $inst
}

# Cone leaves: the Q net of the base register, the port's net (behind its
# port buffer), or a new net of the patch.
set open_count 0
proc leaf_net {kind arguments} {
  switch -- $kind {
    inst {
      lassign $arguments name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_open_[incr ::open_count]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm [lindex $arguments 0]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $arguments 0]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {__buf_} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm X] getNet]
        }
      }
      return $net
    }
    net {
      set net [$::block findNet [lindex $arguments 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $arguments 0]]
      }
      return $net
    }
  }
  error "unknown leaf $kind"
}

# A constant gets a tie cell of its own at each load.
set tie_master [$db findMaster $::env(TIE_CELL)]
set ties {}
proc connect {iterm kind arguments} {
  if {$kind eq "const"} {
    set name "eco_tie_[expr {[llength $::ties] + 1}]"
    set tie [odb::dbInst_create $::block $::tie_master $name]
    set net [odb::dbNet_create $::block $name]
    [$tie findITerm [expr {[lindex $arguments 0] ? "HI" : "LO"}]] connect $net
    lappend ::ties $tie
  } else {
    set net [leaf_net $kind $arguments]
  }
  $iterm connect $net
  touch $net
}

# new cells
set added {}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name already stands in the base database"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach connection $connections {
  set arguments [lassign $connection name pin kind]
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  connect $iterm $kind $arguments
}

# registers onto their new logic
set dropped {}
foreach endpoint $endpoints {
  set arguments [lassign $endpoint name pin kind]
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend dropped [$old getName]
  }
  connect $iterm $kind $arguments
}
set added [concat $added $ties]
global_connect

# Sweep of the base cells that drive nothing any more. Macros, registers,
# clock cells, taps and dont_touch cells always stay.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {__(s?e?df|s?dlclkp|dlx|dlr)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue $dropped
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [live_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![removable $inst]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $output ne "NULL" && [live_loads $output] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        touch $other
        lappend queue [$other getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }

  # A net left with no driver and no load goes, with its diodes.
  set net [$block findNet $name]
  if {$net eq "NULL" || [live_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driven 1
    }
  }
  if {$driven} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend removed "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  dict unset touched $name
}
set listing [open $reports/eco_removed.txt w]
puts $listing [join $removed "\n"]
close $listing
puts "ECO sweep: [llength $removed] base cells removed"

# Seed places of the new cells: each goes to the mean of its neighbours,
# weighted by net as in a clique model, starting from the mean of the pins
# they reach.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set index [dict create]
set count 0
foreach inst $added {
  dict set index [$inst getName] $count
  incr count
}
set net_data {}
set sum_x 0.0
set sum_y 0.0
set anchors 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set fixed_x 0.0
  set fixed_y 0.0
  set fixed 0
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $index [$inst getName]]} {
      lappend members [dict get $index [$inst getName]]
    } else {
      lassign [center $inst] x y
      set fixed_x [expr {$fixed_x + $x}]
      set fixed_y [expr {$fixed_y + $y}]
      incr fixed
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set fixed_x [expr {$fixed_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set fixed_y [expr {$fixed_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr fixed
  }
  if {[llength $members] == 0} {
    continue
  }
  set degree [expr {$fixed + [llength $members]}]
  if {$degree < 2} {
    continue
  }
  lappend net_data [list $fixed_x $fixed_y $fixed $members [expr {1.0 / ($degree - 1)}]]
  set sum_x [expr {$sum_x + $fixed_x}]
  set sum_y [expr {$sum_y + $fixed_y}]
  incr anchors $fixed
}
if {$count > 0 && $anchors == 0} {
  error "the new cells reach no standing pin"
}

set xs {}
set ys {}
for {set i 0} {$i < $count} {incr i} {
  lappend xs [expr {$sum_x / max($anchors, 1)}]
  lappend ys [expr {$sum_y / max($anchors, 1)}]
}
for {set round 0} {$round < 200} {incr round} {
  set pull_x [lrepeat $count 0.0]
  set pull_y [lrepeat $count 0.0]
  set weight [lrepeat $count 0.0]
  foreach item $net_data {
    lassign $item fixed_x fixed_y fixed members scale
    set net_x $fixed_x
    set net_y $fixed_y
    foreach member $members {
      set net_x [expr {$net_x + [lindex $xs $member]}]
      set net_y [expr {$net_y + [lindex $ys $member]}]
    }
    set others [expr {$fixed + [llength $members] - 1}]
    foreach member $members {
      lset pull_x $member [expr {[lindex $pull_x $member] + $scale * ($net_x - [lindex $xs $member])}]
      lset pull_y $member [expr {[lindex $pull_y $member] + $scale * ($net_y - [lindex $ys $member])}]
      lset weight $member [expr {[lindex $weight $member] + $scale * $others}]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $weight $i] > 0} {
      lset xs $i [expr {[lindex $pull_x $i] / [lindex $weight $i]}]
      lset ys $i [expr {[lindex $pull_y $i] / [lindex $weight $i]}]
    }
  }
}
foreach inst $added x $xs y $ys {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Standing cells are locked while the new ones are spread by the placer,
# with nets weighted by slack, and legalized. At the density of 1.0's
# placement they spread over the room that the old logic left. At 0.7 a
# cone of 1,300 cells was packed so tightly that the router left 12,000
# shorts among its own nets.
proc lock_standing {} {
  set standing {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::movable [$inst getName]]} {
      lappend standing $inst
      $inst setPlacementStatus LOCKED
    }
  }
  return $standing
}

proc unlock {standing} {
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
}

set movable [dict create]
foreach inst $added {
  dict set movable [$inst getName] 1
}
if {[llength $added] > 0} {
  set standing [lock_standing]
  global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow 0
  detailed_placement
  unlock $standing
  check_placement -verbose
}

# Wires of every net whose pins changed go, and those nets are routed anew.
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [llength $added] cells added, [llength $removed] removed, $rerouted nets to route"

proc route {report} {
  detailed_route -output_drc $report -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set violations 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && $violations == 0 && ![regexp {^\s} $line]} {
      error "cannot read the router's report $report: $line"
    }
  }
  close $handle
  return $violations
}
set violations [route $reports/patch_drc.rpt]

# The new logic comes from synthesis at its smallest sizes and without the
# buffers that the flow adds after placement. It gets its electrical and
# setup repair here, on extracted wires, in up to seven rounds until the
# routed slack reaches the flow's setup margin, because each repair judges
# the nets that it changes on estimates. The last rounds gain a few ps each
# (a cone of 2,000 cells ended at 0.020 ns), so a positive slack is
# accepted. Hold is left to the timing ECO.
set extract_stage patch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
for {set round 1} {$round <= 8} {incr round} {
  source flow/extract.tcl
  set slack [worst_slack -max]
  set slews [sta::max_slew_violation_count]
  puts [format "ECO setup slack, round %d: %.3f ns, %d slew violations" $round $slack $slews]
  if {($slack >= $::env(SETUP_MARGIN) && $slews == 0) || $round == 8} {
    break
  }
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
    }
  }
  global_route -start_incremental
  # Sign-off's extraction read one new net 5% slower than this session's,
  # so the new logic is repaired to 10% inside the slew limit.
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  unlock $standing
  check_placement -verbose
  global_route -end_incremental
  set violations [route $reports/patch_drc.rpt]
}
if {$slack < 0 || $slews > 0} {
  error [format "setup slack is %.3f ns with %d slew violations after seven repairs" $slack $slews]
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr repaired
  }
}
puts "ECO repair: $repaired cells added"

# Antenna repair on the new routes, with the diodes legalized as the new
# cells were.
for {set round 1} {$round <= 4} {incr round} {
  set antennas [check_antennas -report_file $reports/patch_antennas.rpt]
  puts "Antenna violations after the patch, round $round: $antennas"
  if {$antennas == 0 || $round == 4} {
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  set movable [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set movable [$inst getName] 1
    }
  }
  set standing [lock_standing]
  detailed_placement
  unlock $standing
  check_placement -verbose
  set violations [route $reports/patch_drc.rpt]
}
if {$antennas > 0} {
  error "$antennas antenna violations are left after three repairs"
}
puts "Router DRC violations after the patch: $violations"
if {$violations > 0} {
  error "the router leaves $violations DRC violations, see $reports/patch_drc.rpt"
}

# checkpoint, with the DEF for inspection
write_db $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def
