# ECO of the routed pcc: timing repair on extracted wires, then the touched
# nets are routed again
source flow/corners.tcl
read_db $::env(FLOW_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set extract_stage route
source flow/extract.tcl

# Cells that stand stay where they are. Only new and resized cells move.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

set block_insts [llength [$block getInsts]]
global_route -start_incremental

# Clock leaves that routing left early. The tree is balanced on placement
# estimates, and once extracted a few leaves with light upper stages, and
# the history SRAM pins, come out 0.2 to 0.3 ns ahead of the rest of the
# smp family at the slow corner, which breaks the crossing spread target.
# Each leaf driver whose sinks arrive more than the trim threshold ahead of
# the family's median gets a buffer on its input, of the trim cell that
# brings its sinks nearest the median.
proc clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set family_pins {}
foreach clock {smp sym upd} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    dict set family_pins [get_full_name $pin] $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        dict set family_pins [get_full_name $pin] $pin
      }
    }
  }
}
set arrivals [lsort -real [lmap pin [dict values $family_pins] {get_property $pin arrival_max_rise}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set leaves [dict create]
dict for {name pin} $family_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    dict lappend leaves [get_full_name [$driver instance]] $pin
  }
}

set trimmed 0
dict for {leaf pins} $leaves {
  set before [clock_arrival $pins]
  if {$median - $before <= $::env(CLOCK_TRIM_THRESHOLD)} {
    continue
  }
  set leaf_inst [$block findInst $leaf]
  set held [$leaf_inst isDoNotTouch]
  $leaf_inst setDoNotTouch 0
  set box [$leaf_inst getBBox]
  set inputs [get_pins -quiet $leaf/CLK]
  if {[llength $inputs] == 0} {
    set inputs [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
  }
  set buffer [insert_buffer -load_pins $inputs \
    -buffer_cell [lindex $::env(CLOCK_TRIM_CELLS) 0] \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name clock_trim -net_name clock_trim_net]
  set best ""
  foreach cell $::env(CLOCK_TRIM_CELLS) {
    replace_cell $buffer $cell
    set miss [expr {abs([clock_arrival $pins] - $median)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  replace_cell $buffer $best
  $leaf_inst setDoNotTouch $held
  puts [format "Clock trim: %s, %d sinks %.3f ns ahead of the median %.3f ns, %s leaves %.3f ns" $leaf \
    [llength $pins] [expr {$median - $before}] $median $best [expr {[clock_arrival $pins] - $median}]]
  incr trimmed
}
puts "Clock trim: $trimmed leaves delayed"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
puts "ECO: [expr {[llength [$block getInsts]] - $block_insts}] cells added"

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "Antenna violations after the ECO: [check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt]"

# checkpoint, with the DEF for the clock check
write_db $::env(FLOW_DIR)/eco.odb
write_def $::env(FLOW_DIR)/eco.def

# reports
set extract_stage eco
source flow/extract.tcl
set report_stage eco
source flow/report.tcl
