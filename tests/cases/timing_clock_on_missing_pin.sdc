# func clocks with sym on a gate pin that the layout does not have (GCK for
# GCLK); the timing tables must refuse it

create_clock -name smp -period 9.09 [get_ports smp_clk]
create_generated_clock -name sym -source [get_ports smp_clk] -edges {1 2 5} \
  [get_pins u_clocks.u_sym_gate.u_cell/GCK]
create_generated_clock -name upd -source [get_ports smp_clk] -edges {1 2 9} \
  [get_pins u_clocks.u_upd_gate.u_cell/GCLK]
create_clock -name ring -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
