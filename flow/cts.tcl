# Clock trees of pcc, then timing repair at the slow and fast corners
source flow/corners.tcl
read_db $::env(FLOW_DIR)/stitch.odb
read_sdc $::env(FUNC_SDC)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# One tree from smp_clk serves smp and, behind the divider gates, sym and
# upd, so the skew limit holds across all three. ring has its own tree.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)

# The port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# checkpoint
write_db $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def

# reports
estimate_parasitics -placement
set ::report_stage cts
source flow/report.tcl
