# Clock gate check of the RTL
#
# The check is bound into the design under the testbench and names the
# gated clocks and the history macro pins, so it runs on the RTL alone. A
# copy of the RTL whose history read gates stay open must fail it.
GATE_CHECK_SRC ?= .
GATE_CHECK_DIR ?= $(CHECKS_DIR)/gates
GATE_CHECK_RUNS := workload ring resets scan
GATE_CHECKER := tests/gates/pcc_gate_check.sv
GATE_CHECK_TB := $(GATE_CHECK_SRC)/tb/pcc_model.sv $(GATE_CHECK_SRC)/tb/pcc_tb.sv $(GATE_CHECKER)
GATE_CHECK_CASE := tests/cases/gate_history_read_open.patch

# build into $(1) from the RTL folder $(2)
gate_check_build = $(call BENCH_BUILD,$(CHECK_MODELS) $(RTL_FILES:rtl/%=$(2)/%) $(GATE_CHECK_TB),$(1)/obj) \
  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

.PHONY: gate-check
gate-check: $(CHECK_MODELS)
	@rm -rf $(GATE_CHECK_DIR)
	@mkdir -p $(GATE_CHECK_DIR)/design
	@$(call gate_check_build,$(GATE_CHECK_DIR)/design,$(GATE_CHECK_SRC)/rtl)
	@for run in $(GATE_CHECK_RUNS); do \
	  $(GATE_CHECK_DIR)/design/obj/bench +test=$$run > $(GATE_CHECK_DIR)/$$run.log 2>&1; status=$$?; \
	  echo "gate-check $$run:"; grep '^BENCH \|gate-check: ' $(GATE_CHECK_DIR)/$$run.log; \
	  if [ $$status -ne 0 ] || grep -q 'gate-check: FAIL\|^BENCH FAIL\|%Error' $(GATE_CHECK_DIR)/$$run.log || \
	    ! grep -qx 'BENCH PASS' $(GATE_CHECK_DIR)/$$run.log || \
	    ! grep -q '^gate-check: PASS' $(GATE_CHECK_DIR)/$$run.log; then exit 1; fi; \
	done
	@name=$$(basename $(GATE_CHECK_CASE) .patch); mkdir -p $(GATE_CHECK_DIR)/$$name; \
	  cp -r $(GATE_CHECK_SRC)/rtl $(GATE_CHECK_DIR)/$$name/rtl && \
	  patch -s -p1 -d $(GATE_CHECK_DIR)/$$name < $(GATE_CHECK_CASE) || exit 1; \
	  $(call gate_check_build,$(GATE_CHECK_DIR)/$$name,$(GATE_CHECK_DIR)/$$name/rtl); \
	  $(GATE_CHECK_DIR)/$$name/obj/bench +test=workload > $(GATE_CHECK_DIR)/$$name/workload.log 2>&1; \
	  echo "gate-check on the RTL with $(GATE_CHECK_CASE):"; \
	  grep -m1 'gate-check: FAIL at' $(GATE_CHECK_DIR)/$$name/workload.log || \
	    { echo "gate-check passed $(GATE_CHECK_CASE)"; exit 1; }

# Directed test of the clock unit alone, in the simulator's four states. A
# copy of the RTL whose map gate drops its test_mode term must fail it.
CLOCK_UNIT_DIR ?= $(CHECKS_DIR)/clock_unit
CLOCK_UNIT_TB := tests/gates/pcc_clocks_tb.sv
CLOCK_UNIT_TOP := pcc_clocks_tb
CLOCK_UNIT_RTL := rtl/pcc_clock_gate.sv rtl/pcc_clocks.sv
CLOCK_UNIT_CASE := tests/cases/gate_map_no_test_mode.patch

# run on the RTL folder $(1), log $(2)
clock_unit_run = $(call SIM_RUN,$(CLOCK_UNIT_RTL:rtl/%=$(1)/%) $(CLOCK_UNIT_TB),$(CLOCK_UNIT_TOP),$(2),1)

.PHONY: clock-unit
clock-unit: $(CHECK_MODELS)
	@rm -rf $(CLOCK_UNIT_DIR)
	@mkdir -p $(CLOCK_UNIT_DIR)/case
	@$(call clock_unit_run,$(GATE_CHECK_SRC)/rtl,$(CLOCK_UNIT_DIR)/design.log); status=$$?; \
	  echo "clock-unit on the RTL:"; grep 'clock-unit: \|ERROR\|FATAL' $(CLOCK_UNIT_DIR)/design.log; \
	  test $$status -eq 0 && grep -q '^clock-unit: PASS' $(CLOCK_UNIT_DIR)/design.log
	@cp -r $(GATE_CHECK_SRC)/rtl $(CLOCK_UNIT_DIR)/case/rtl && patch -s -p1 -d $(CLOCK_UNIT_DIR)/case < $(CLOCK_UNIT_CASE)
	@if $(call clock_unit_run,$(CLOCK_UNIT_DIR)/case/rtl,$(CLOCK_UNIT_DIR)/case.log); then \
	  echo "clock-unit passed $(CLOCK_UNIT_CASE)"; exit 1; fi
	@echo "clock-unit on the RTL with $(CLOCK_UNIT_CASE):"
	@grep -m1 'clock-unit: FAIL at' $(CLOCK_UNIT_DIR)/case.log
	@grep 'clock-unit: FAIL, ' $(CLOCK_UNIT_DIR)/case.log
