# Simulator command lines of the four-state reset check, the scan shift check
# and the slip probe

# Kit cell models in their functional form. Each flop's output moves 1 ns
# after its clock, so that a bit can never pass two flops at one edge where
# the zero-delay clock tree reaches them through different numbers of cells.
SIM_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELLS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(SIM_CELL_DIR)/primitives.v -v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v

# four states from X, $(1): sources and options, $(2): top, $(3): log,
# $(4): seed
SIM_RUN = poppy sim --timescale 1ns/1ps --threads 4 --seed $(4) $(SIM_CELLS) \
  $(CHECK_MODELS:%=-v %) $(1) --top $(2) > $(3) 2>&1

# testbench build at -O1 with a probe bound into it, $(1): sources, $(2):
# build folder
BENCH_BUILD = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --cc --main --exe --top-module pcc_tb -o bench --Mdir $(2) \
  $(SIM_CELLS) $(1) --build -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
