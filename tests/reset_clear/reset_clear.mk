# Datapath reset check of the RTL
#
# The checker is bound into the design under the bench and names RTL
# registers, so it runs on the RTL alone, beside the sign-off. The runs
# resets and scan hold datapath resets while the estimate path carries data.
# A copy of the RTL in which the tree outputs or the interpolator products
# load during the reset must fail it.
RESET_CLEAR_SRC ?= .
RESET_CLEAR_DIR ?= $(BUILD)/reset_clear/$(if $(filter .,$(RESET_CLEAR_SRC)),committed,$(subst /,_,$(RESET_CLEAR_SRC)))
RESET_CLEAR_RUNS := resets scan
RESET_CLEAR_TB := $(RESET_CLEAR_SRC)/tb/pcc_model.sv $(RESET_CLEAR_SRC)/tb/pcc_tb.sv tests/reset_clear/pcc_reset_clear.sv
RESET_CLEAR_CASES := tests/cases/reset_clear_tree.patch tests/cases/reset_clear_product.patch

# build into $(1) from the RTL folder $(2)
reset_clear_build = $(call BENCH_BUILD,$(CHECK_MODELS) $(RTL_FILES:rtl/%=$(2)/%) $(RESET_CLEAR_TB),$(1)/obj) \
  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

.PHONY: reset-clear
reset-clear: $(CHECK_MODELS)
	@rm -rf $(RESET_CLEAR_DIR)
	@mkdir -p $(RESET_CLEAR_DIR)/design
	@$(call reset_clear_build,$(RESET_CLEAR_DIR)/design,$(RESET_CLEAR_SRC)/rtl)
	@for run in $(RESET_CLEAR_RUNS); do \
	  $(RESET_CLEAR_DIR)/design/obj/bench +test=$$run > $(RESET_CLEAR_DIR)/$$run.log 2>&1; status=$$?; \
	  echo "reset-clear $$run:"; grep '^BENCH \|reset-clear: ' $(RESET_CLEAR_DIR)/$$run.log; \
	  if [ $$status -ne 0 ] || grep -q 'reset-clear: FAIL\|^BENCH FAIL\|%Error' $(RESET_CLEAR_DIR)/$$run.log || \
	    ! grep -qx 'BENCH PASS' $(RESET_CLEAR_DIR)/$$run.log; then exit 1; fi; \
	done
	@for case in $(RESET_CLEAR_CASES); do \
	  name=$$(basename $$case .patch); mkdir -p $(RESET_CLEAR_DIR)/$$name; \
	  cp -r $(RESET_CLEAR_SRC)/rtl $(RESET_CLEAR_DIR)/$$name/rtl && patch -s -p1 -d $(RESET_CLEAR_DIR)/$$name < $$case || exit 1; \
	  $(call reset_clear_build,$(RESET_CLEAR_DIR)/$$name,$(RESET_CLEAR_DIR)/$$name/rtl); \
	  $(RESET_CLEAR_DIR)/$$name/obj/bench +test=resets > $(RESET_CLEAR_DIR)/$$name/resets.log 2>&1; \
	  echo "reset-clear on the RTL with $$case:"; \
	  grep -m1 'reset-clear: FAIL at' $(RESET_CLEAR_DIR)/$$name/resets.log || \
	    { echo "reset-clear passed $$case"; exit 1; }; \
	done
