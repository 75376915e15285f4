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

# checkpoint
write_db $::env(FLOW_DIR)/eco.odb

# reports
set extract_stage eco
source flow/extract.tcl
set report_stage eco
source flow/report.tcl
