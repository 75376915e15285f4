# Targeted mutants of the lock detectors and of the clock gate enables, each
# of which the testbench must kill. The gate mutants run with the gate check
# bound into the design. Gate mutants that it cannot kill are listed with
# their reasons in gate_survivors.txt, or in gate_proofs.txt when they are
# proved equal to the RTL instead (make gate-mutant-proofs).

include tests/gates/gates.mk

MUTANT_SRC ?= .
MUTANT_DIR ?= $(BUILD)/checks/mutants
MUTANT_JOBS ?= 3
MUTANT_LIST := tests/mutants/lock_mutants.txt
MUTANT_CASE := tests/mutants/lock_case.txt
GATE_MUTANT_LIST := tests/mutants/gate_mutants.txt
GATE_MUTANT_CASE := tests/mutants/gate_case.txt

# The script fills in the sources and the build folder of each copy.
run_mutants = MUTANT_BUILD='$(call BENCH_BUILD,{sources},{folder})' \
  python3 tests/mutants/run_mutants.py --models $(abspath $(CHECK_MODELS)) --jobs $(MUTANT_JOBS) \
  --source $(MUTANT_SRC)

# The case mutant changes nothing, so it must survive and fail the script.
# $(1): target, $(2): case list, $(3): folder, $(4): more options
mutant_case = mkdir -p $(3); \
  $(run_mutants) $(4) --work $(3)/case $(2) > $(3)/case.log 2>&1; status=$$?; \
  cat $(3)/case.log; echo "run_mutants.py exit $$status"; \
  if [ $$status -eq 0 ]; then echo "$(1) passed $(2)"; exit 1; fi; \
  grep -q ' survived ' $(3)/case.log || { echo "$(1) failed $(2) without a survivor"; exit 1; }; \
  echo "$(1) on $(2): survivor found, script exit 1 as expected"

.PHONY: lock-mutants lock-mutants-case gate-mutants gate-mutants-case ci-lock-mutants
lock-mutants: $(CHECK_MODELS)
	@$(run_mutants) --work $(MUTANT_DIR)/list $(MUTANT_LIST)

lock-mutants-case: $(CHECK_MODELS)
	@$(call mutant_case,lock-mutants,$(MUTANT_CASE),$(MUTANT_DIR))

gate-mutants: $(CHECK_MODELS)
	@$(run_mutants) --checkers $(GATE_CHECKER) --work $(MUTANT_DIR)/gates/list $(GATE_MUTANT_LIST)

gate-mutants-case: $(CHECK_MODELS)
	@$(call mutant_case,gate-mutants,$(GATE_MUTANT_CASE),$(MUTANT_DIR)/gates,--checkers $(GATE_CHECKER))

ci-lock-mutants:
	$(MAKE) lock-mutants
	$(MAKE) lock-mutants-case
	$(MAKE) gate-check
	$(MAKE) gate-mutants
	$(MAKE) gate-mutants-case
	$(MAKE) gate-mutant-proofs
