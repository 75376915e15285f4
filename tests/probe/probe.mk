# Cause of the estimate error at slips, as run 13 took it

# The probe is bound into the testbench, so it runs on the sources as
# committed and, with PROBE_SRC, on another copy of them.
PROBE_SRC ?= .
PROBE_DIR ?= $(BUILD)/probe/$(if $(filter .,$(PROBE_SRC)),committed,$(subst /,_,$(PROBE_SRC)))
PROBE_SEEDS := 1 15 22 37
PROBE_SOURCES := $(RTL_FILES:%=$(PROBE_SRC)/%) $(PROBE_SRC)/tb/pcc_model.sv $(PROBE_SRC)/tb/pcc_tb.sv \
  tests/probe/pcc_slip_probe.sv
PROBE_MODELS := $(MACROS:%=$(PROBE_DIR)/models/%.v)
PROBE_BENCH := $(PROBE_DIR)/obj/bench
PROBE_TABLES := python3 tests/probe/slip_tables.py

# weight rows taken one off, which must fail the rebuild
PROBE_CASE_SEED := 1
PROBE_CASE_ROWS := 1

# The SRAM models print every access unless told otherwise.
$(PROBE_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

$(PROBE_BENCH): $(PROBE_MODELS) $(PROBE_SOURCES) $(wildcard tools/*.mk)
	@rm -rf $(PROBE_DIR)/obj
	@mkdir -p $(PROBE_DIR)
	$(call BENCH_BUILD,$(PROBE_MODELS) $(PROBE_SOURCES),$(PROBE_DIR)/obj) > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(PROBE_DIR)/build.log; exit 1; }

# Every seed runs, and the tables fail on any seed whose probe failed.
.PHONY: slip-cause
slip-cause: $(PROBE_BENCH) tests/probe/slip_tables.py
	@status=0; for seed in $(PROBE_SEEDS); do \
	  echo "slip-cause: seed $$seed"; \
	  $(PROBE_BENCH) +test=slips +seed=$$seed > $(PROBE_DIR)/slips_$$seed.log 2>&1 || status=1; \
	done; \
	$(PROBE_TABLES) $(PROBE_SEEDS:%=$(PROBE_DIR)/slips_%.log) && exit $$status
	@echo "slip-cause on seed $(PROBE_CASE_SEED) with the weight rows $(PROBE_CASE_ROWS) off:"
	@if $(PROBE_BENCH) +test=slips +seed=$(PROBE_CASE_SEED) +probe_row_offset=$(PROBE_CASE_ROWS) \
	  > $(PROBE_DIR)/case.log 2>&1; then echo "slip-cause passed the weight rows $(PROBE_CASE_ROWS) off"; exit 1; fi
	@grep -m1 '^slip-cause: FAIL in cycle' $(PROBE_DIR)/case.log
	@grep '^slip-cause: FAIL, ' $(PROBE_DIR)/case.log
