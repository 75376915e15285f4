# Targeted mutants of the lock detectors and of the clock gate enables, each
# of which the testbench must kill. The gate mutants run with the gate check
# bound into the design, and each copy goes through the clock unit's own
# testbench first. Gate mutants that neither can kill are listed in
# gate_proofs.txt and proved equal to the RTL instead (make
# gate-mutant-proofs).

include tests/gates/gates.mk

MUTANT_SRC ?= .
MUTANT_DIR ?= $(BUILD)/checks/mutants
MUTANT_JOBS ?= 3
MUTANT_LIST := tests/mutants/lock_mutants.txt
MUTANT_CASE := tests/mutants/lock_case.txt
GATE_MUTANT_LIST := tests/mutants/gate_mutants.txt
GATE_MUTANT_CASE := tests/mutants/gate_case.txt

# The script fills in each copy's sources and its build folder or log.
run_mutants = MUTANT_BUILD='$(call BENCH_BUILD,{sources},{folder})' \
  python3 tests/mutants/run_mutants.py --models $(abspath $(CHECK_MODELS)) --jobs $(MUTANT_JOBS) \
  --source $(MUTANT_SRC)
run_gate_mutants = MUTANT_UNIT='$(call SIM_RUN,{sources},$(CLOCK_UNIT_TOP),{log},1)' $(run_mutants) \
  --checkers $(GATE_CHECKER) --unit $(CLOCK_UNIT_TB)

# The case mutant changes nothing, so it must survive and fail the script.
# $(1): target, $(2): case list, $(3): folder, $(4): runner
mutant_case = mkdir -p $(3); \
  $(4) --work $(3)/case $(2) > $(3)/case.log 2>&1; status=$$?; \
  cat $(3)/case.log; echo "run_mutants.py exit $$status"; \
  if [ $$status -eq 0 ]; then echo "$(1) passed $(2)"; exit 1; fi; \
  grep -q ' survived ' $(3)/case.log || { echo "$(1) failed $(2) without a survivor"; exit 1; }; \
  echo "$(1) on $(2): survivor found, script exit 1 as expected"

.PHONY: lock-mutants lock-mutants-case gate-mutants gate-mutants-case ci-lock-mutants
lock-mutants: $(CHECK_MODELS)
	@$(run_mutants) --work $(MUTANT_DIR)/list $(MUTANT_LIST)

lock-mutants-case: $(CHECK_MODELS)
	@$(call mutant_case,lock-mutants,$(MUTANT_CASE),$(MUTANT_DIR),$(run_mutants))

gate-mutants: $(CHECK_MODELS)
	@$(run_gate_mutants) --work $(MUTANT_DIR)/gates/list $(GATE_MUTANT_LIST)

gate-mutants-case: $(CHECK_MODELS)
	@$(call mutant_case,gate-mutants,$(GATE_MUTANT_CASE),$(MUTANT_DIR)/gates,$(run_gate_mutants))

ci-lock-mutants:
	$(MAKE) lock-mutants
	$(MAKE) lock-mutants-case
	$(MAKE) gate-check
	$(MAKE) clock-unit
	$(MAKE) gate-mutants
	$(MAKE) gate-mutants-case
	$(MAKE) gate-mutant-proofs
