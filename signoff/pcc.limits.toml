# Eurydome-PCC sign-off limits, from the statement of work
kind = "block"
kit = "sky130hd"
cells = 180000                 # ceiling: twice the 90,000-cell estimate

[limits]
ir_drop_pct = 3.0              # one flat level carries the whole 3% per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # met5 carries power

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.5, sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0 }

# functional clocks
[[timing.clock]]
name = "smp"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sym"
modes = ["func"]
period_ns = 18.18
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "upd"
modes = ["func"]
period_ns = 36.36
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# functional port budgets
[[timing.port]]
name = ["sample_*", "smp_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["symbol_valid", "symbol_code*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["residual_*", "symbol_phase"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.6]

# scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_residuals_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sample_latency_cycles"
max = 4

[[goal]]
figure = "bench_carrier_latency_cycles"
max = 12

# outline, fixed at RTL freeze: the die that 58% utilization gave the
# frozen RTL (2,414.08 x 2,108.00 um)
[[goal]]
figure = "die_area_um2"
min = 5088000
max = 5089000

[[goal]]
figure = "die_width_um"
min = 2414.0
max = 2414.2

[[goal]]
figure = "die_height_um"
min = 2107.9
max = 2108.1
