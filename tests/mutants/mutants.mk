# Targeted mutants of the lock detectors, each of which the testbench must kill

MUTANT_SRC ?= .
MUTANT_DIR ?= $(BUILD)/checks/mutants
MUTANT_JOBS ?= 3
MUTANT_LIST := tests/mutants/lock_mutants.txt
MUTANT_CASE := tests/mutants/lock_case.txt

# The script fills in the sources and the build folder of each copy.
run_mutants = MUTANT_BUILD='$(call BENCH_BUILD,{sources},{folder})' \
  python3 tests/mutants/run_mutants.py --models $(abspath $(CHECK_MODELS)) --jobs $(MUTANT_JOBS) \
  --source $(MUTANT_SRC)

.PHONY: lock-mutants lock-mutants-case ci-lock-mutants
lock-mutants: $(CHECK_MODELS)
	@$(run_mutants) --work $(MUTANT_DIR)/list $(MUTANT_LIST)

# The case mutant changes nothing, so it must survive and fail the script.
lock-mutants-case: $(CHECK_MODELS)
	@mkdir -p $(MUTANT_DIR)
	@$(run_mutants) --work $(MUTANT_DIR)/case $(MUTANT_CASE) > $(MUTANT_DIR)/case.log 2>&1; status=$$?; \
	  cat $(MUTANT_DIR)/case.log; echo "run_mutants.py exit $$status"; \
	  if [ $$status -eq 0 ]; then echo "lock-mutants passed $(MUTANT_CASE)"; exit 1; fi; \
	  grep -q ' survived ' $(MUTANT_DIR)/case.log || { echo "lock-mutants failed $(MUTANT_CASE) without a survivor"; exit 1; }
	@echo "lock-mutants on $(MUTANT_CASE): survivor found, script exit 1 as expected"

ci-lock-mutants:
	$(MAKE) lock-mutants
	$(MAKE) lock-mutants-case
