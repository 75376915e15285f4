# Crossings between the smp family and ring on the layout, in functional
# mode as sign-off holds it. A copy of the constraints in which the lock
# flags' first stages are not in sync_inputs must fail, naming them.
CROSSING_DEF ?= $(FINAL_DEF)
CROSSING_VIEWS ?= $(dir $(CROSSING_DEF))views
CROSSING_DIR = $(CHECKS_DIR)/crossings
CROSSING_RUN := openroad -no_init -no_splash -threads 4 -exit
CROSSING_CASE_PINS := u_ring.u_lock_sync.stage1*/D
CROSSING_CASE_SDC = $(CROSSING_DIR)/func_without_lock_sync.sdc

# check $(1) into the log $(2)
crossing_run = SIGNOFF_MODE=1 CROSSING_DEF=$(CROSSING_DEF) CROSSING_SDC=$(1) \
  CROSSING_MACRO_LEFS="$(MACROS:%=$(CROSSING_VIEWS)/%.lef)" CROSSING_MACRO_LIBS="$(MACROS:%=$(CROSSING_VIEWS)/%.lib)" \
  $(CROSSING_RUN) scripts/crossing_check.tcl > $(2) 2>&1

.PHONY: crossing-check
crossing-check:
	@test -s $(CROSSING_DEF) || { echo "crossing-check: no layout at $(CROSSING_DEF) (make gds)"; exit 1; }
	@mkdir -p $(CROSSING_DIR)
	@echo "crossing-check on $(CROSSING_DEF):"
	@$(call crossing_run,$(FUNC_SDC),$(CROSSING_DIR)/func.log); status=$$?; \
	  grep -E ' (synchronized|uncovered) |^left out|^crossing_check' $(CROSSING_DIR)/func.log \
	    || tail -n 20 $(CROSSING_DIR)/func.log; \
	  exit $$status
	@sed 's| u_ring\.u_lock_sync\.stage1\*/D||' $(FUNC_SDC) > $(CROSSING_CASE_SDC)
	@if cmp -s $(FUNC_SDC) $(CROSSING_CASE_SDC); then \
	  echo "crossing-check: $(CROSSING_CASE_PINS) is not in $(FUNC_SDC)"; exit 1; fi
	@echo "crossing-check with $(CROSSING_CASE_PINS) left out of sync_inputs:"
	@if $(call crossing_run,$(CROSSING_CASE_SDC),$(CROSSING_DIR)/case.log); then \
	  echo "crossing-check passed $(CROSSING_CASE_SDC)"; exit 1; fi
	@grep -E '^crossing_check: FAIL, 2 uncovered: .*u_ring\.u_lock_sync\.stage1' $(CROSSING_DIR)/case.log
