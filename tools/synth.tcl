# Synthesis of pcc with gatesyn
set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# libraries, slow corner first since it sets the units
read_liberty -dont_use $env(DONT_USE_CELLS) $env(SLOW_LIB)
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}

# Registers keep their names and stored polarity so that the register-level
# checks of the RTL pair them, at the price of a few percent more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {smp_rst_n ring_rst_n}

# The netlist is flat. A count by unit keeps the datapath units apart in a
# build that serves the count only. The clock and ring units stay flat there
# too, because the constraints name cells inside them by their flat names.
if {[info exists env(COUNT_UNITS)] && $env(COUNT_UNITS)} {
  set_keep_hierarchy -in_place {pcc_history pcc_symbol_map pcc_tap_line pcc_filter
    pcc_interp pcc_carrier_loop pcc_timing_loop pcc_cancel pcc_tap_update}
}

# sources
set parameters {}
if {[info exists env(NUM_TAPS)] && $env(NUM_TAPS) ne ""} {
  set parameters [list -parameter NUM_TAPS=$env(NUM_TAPS)]
}
read_rtl -top $env(TOP) {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# divider clock gates
set_dont_touch [get_cells {u_clocks.u_sym_gate.u_cell u_clocks.u_upd_gate.u_cell}]

synthesize -stages $out/stages -removed $out/removed.tsv

# netlist and reports
write_netlist -flat -paths $out/$env(TOP).v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/paths.rpt
