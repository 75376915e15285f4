# pcc scan shift mode

# smp, with sym and upd through the gates held open
create_clock -name smp -period 40.0 [get_ports smp_clk]

# Generated on the gate outputs as in func, so the trees are the same cells.
create_generated_clock -name sym -source [get_ports smp_clk] -divide_by 1 \
  [get_pins {u_clocks.u_sym_gate.u_cell/GCLK u_clocks.u_map_gate.u_cell/GCLK}]
create_generated_clock -name upd -source [get_ports smp_clk] -divide_by 1 \
  [get_pins u_clocks.u_upd_gate.u_cell/GCLK]

# ring
create_clock -name ring -period 40.0 [get_ports ring_clk]

# all clocks
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds test_mode at 1, which opens both divider gates and keeps both
# resets off, and scan_en at 1, which puts every flop on its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAMs allow 0.04 ns on their address and mask pins, which no cell
# drives. We hold every net, those pins included, to 0.75 ns instead.
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% at every corner.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# smp ports, with scan_out[7], where chain 7 ends on smp flops
set smp_outside [at_mean_arrival smp]
set smp_inputs [get_ports {smp_rst_n sample_valid sample_i* sample_q* test_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$smp_outside -max 10.0 $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs
set smp_outputs [get_ports {residual_valid residual_i* residual_q* symbol_phase
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$smp_outside -max 10.0 $smp_outputs
set_output_delay {*}$smp_outside -min 0.0 $smp_outputs

# symbols
set sym_outside [at_mean_arrival sym]
set sym_inputs [get_ports {symbol_valid symbol_code*}]
set_input_delay {*}$sym_outside -max 10.0 $sym_inputs
set_input_delay {*}$sym_outside -min 0.0 $sym_inputs

# ring ports, with scan_in[7], where chain 7 starts on the ring flops
set ring_outside [at_mean_arrival ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set_input_delay {*}$ring_outside -max 10.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 10.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# ring_rst_n is asynchronous and reaches only the ring's reset synchronizer.
# Half a ring cycle, the share that the ring inputs get in func, bounds its
# wiring.
set_max_delay -ignore_clock_latency 25.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossings. Each is bounded at one sym period (18.18 ns) with no hold
# check. The held words then settle long before the toggle that selects them
# has passed its synchronizer, which takes at least two receiving edges.
set sync_inputs [get_pins {u_ring.u_request_sync.stage1*/D u_ring.u_acknowledge_sync.stage1*/D
  u_ring.u_status_sync.stage1*/D u_ring.u_lock_sync.stage1*/D}]
set request_words [get_pins {u_ring.request_write*/CLK u_ring.request_reload*/CLK
  u_ring.request_address*/CLK u_ring.request_data*/CLK}]
set response_words [get_pins {u_ring.response_done*/CLK u_ring.response_data*/CLK}]

# toggles and status bits into their first synchronizer stage
set_max_delay -ignore_clock_latency 18.18 -to $sync_inputs
# asynchronous, so no hold check
set_false_path -hold -to $sync_inputs

# held request into the bank
set_max_delay -ignore_clock_latency 18.18 -from $request_words -to [get_clocks sym]
# asynchronous, so no hold check
set_false_path -hold -from $request_words -to [get_clocks sym]

# held response into the ring side
set_max_delay -ignore_clock_latency 18.18 -from $response_words -to [get_clocks ring]
# asynchronous, so no hold check
set_false_path -hold -from $response_words -to [get_clocks ring]
