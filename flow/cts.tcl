# Clock trees of pcc, then timing repair at the slow and fast corners
source flow/corners.tcl
read_db $::env(FLOW_DIR)/stitch.odb
read_sdc $::env(FUNC_SDC)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]

# Divider gates to the centre of their own sinks. Placed as ordinary smp
# sinks they sat near the clock port, so each divided tree had to span the
# die from its west end.
foreach name {u_clocks.u_sym_gate.u_cell u_clocks.u_upd_gate.u_cell} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no divider gate $name"
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  set from_x [expr {[[$gate getBBox] xMin] / 1000.0}]
  set from_y [expr {[[$gate getBBox] yMin] / 1000.0}]
  $gate setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
  puts [format "Divider gate %s: %d sinks, from (%.1f, %.1f) to their centre (%.1f, %.1f) um" $name $sinks \
    $from_x $from_y [expr {$sum_x / $sinks / 1000.0}] \
    [expr {$sum_y / $sinks / 1000.0}]]
}
detailed_placement

# One tree from smp_clk serves smp and, behind the divider gates, sym and
# upd, so skew is held across all three. ring has its own tree. No skew is
# spent on purpose, so the crossing registers of the three clocks stay
# within the spread target.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -may_skew 0 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Trunk nets (those the tree builder gave a spaced rule) take double width
# and spacing on met3 and met4, for less resistance and coupling on the
# long runs to the macro columns.
set trunk_rule {}
foreach layer $::env(CTS_TRUNK_LAYERS) {
  lappend trunk_rule $layer *2
}
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock trunk nets on the wide rule: $trunks"

# The port budgets count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# test_mode is held at 0 by case analysis, and the estimate gives its nets
# no wire at all, yet the moved divider gates now read it from mid-die.
# Its nets are freed for the slew repair alone.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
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
