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

proc centre_of {nets skip} {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $skip} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  return [list [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}] $sinks]
}

set gates {u_clocks.u_sym_gate.u_cell u_clocks.u_upd_gate.u_cell u_clocks.u_map_gate.u_cell}
set clock_port [$block findBTerm smp_clk]
set family_nets [list [$clock_port getNet]]
foreach name $gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name"
  }
  lappend family_nets [[$gate findITerm GCLK] getNet]
}

# Divider and map gates to the centre of their own sinks. Placed as ordinary
# smp sinks they sit near the clock port, so each divided tree would span
# the die from its west end.
foreach name $gates {
  set gate [$block findInst $name]
  lassign [centre_of [list [[$gate findITerm GCLK] getNet]] {}] x y sinks
  $gate setLocation $x $y
  puts [format "Gate %s: %d sinks, at their centre (%.1f, %.1f) um" $name $sinks \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Clock hub at the centre of every register of smp, sym and upd. The port
# lands anywhere on the west edge, so the tree starts from the hub and the
# port only adds the way to it. The gates and the builder's smp
# branches all hang on the hub.
lassign [centre_of $family_nets $gates] hub_x hub_y sinks
set hub [insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $::env(CTS_HUB_BUFFER) \
  -location [list [expr {$hub_x / 1000.0}] [expr {$hub_y / 1000.0}]] \
  -buffer_name clock_hub -net_name clock_hub_net]
puts [format "Clock hub %s: %d sinks, at their centre (%.1f, %.1f) um" [get_full_name $hub] $sinks \
  [expr {$hub_x / 1000.0}] [expr {$hub_y / 1000.0}]]
detailed_placement

# History SRAM clock pins. Each pin has a clock gate of its own, opened by
# its port's enable, and the gate stands beside the pin in the macro
# channel, where release 1.2 had a pin buffer. The builder balances the
# gates with the time behind them. The gate's own delay now holds the SRAM
# pin back, where release 1.2 swapped its pin buffer for a delay cell.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_history.* [$inst getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach pin {clk0 clk1} {
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[$box xMin] - [$outline xMin] < 1000} {
      set x [expr {$x - 8}]
    } elseif {[$outline xMax] - [$box xMax] < 1000} {
      set x [expr {$x + 5}]
    }
    set gate ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by its port's clock gate"
    }
    $gate setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    lappend macro_gates [$gate getName]
  }
}
puts "History SRAM clock pins with their gates beside them: [llength $macro_gates]"
detailed_placement

# The builder moves the cells that it did not make, which took the sym gate
# 420 um off its sinks, so the hub and the gates stay as placed.
set_dont_touch [concat [list [get_full_name $hub]] $gates $macro_gates]

# One tree from smp_clk serves smp and, behind the divider gates, sym and
# upd, so skew is held across all three. ring has its own tree. The
# builder spends no skew on purpose, so the crossing registers of the three
# clocks stay within the spread target.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -may_skew 0 -max_sink_slew $::env(CTS_MAX_SINK_SLEW) \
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
