# Detailed route of pcc
source flow/corners.tcl
read_db $::env(FLOW_DIR)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

global_route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "Antenna violations after routing: [check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt]"

# Checkpoint before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def

# reports
set extract_stage route
source flow/extract.tcl
set report_stage route
source flow/report.tcl
