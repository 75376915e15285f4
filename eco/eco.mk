# Functional ECO on the current release's final database

ECO_DIR ?= $(BUILD)/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_HASH := $(ECO_DIR)/hash
ECO_LOGS := $(ECO_DIR)/logs

ECO_SOURCE := $(ECO_SRC)/patches.txt
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_PLAN := $(ECO_DIR)/cones/plan.txt
ECO_BASE_DB := $(BASE_DB)
ECO_BASE_OK := $(ECO_DIR)/base_def.ok
ECO_FINAL_DEF := $(ECO_FLOW)/$(TOP).def
ECO_FINAL_GDS := $(ECO_FLOW)/$(TOP).gds

.PHONY: eco-source eco-synth eco-patch eco-timing eco-finish eco-gds eco-report eco-base-check \
  eco-equiv eco-equiv-base eco-scan eco-cases
eco-source: $(ECO_SOURCE)
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_FLOW)/route.odb
eco-timing: $(ECO_FLOW)/eco.odb
eco-finish: $(ECO_FLOW)/$(TOP).odb
eco-gds: $(ECO_FINAL_GDS) $(ECO_REPORTS)/eco_touched.rpt
eco-report: $(ECO_REPORTS)/eco_touched.rpt
	@head -n 1 $<

# A stage's log goes to the ECO's logs, with its wall time in times.txt.
eco_run = @mkdir -p $(ECO_LOGS); start=$$(date +%s); \
  $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -n 20 $(ECO_LOGS)/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt

# content hashes, as for the flow, in the ECO's own folder
eco_hash = $(patsubst %,$(ECO_HASH)/%.sha,$(1))

$(ECO_HASH)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_HASH)/%.vars: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach v,$(eco_$*_SETTINGS),'$(v)=$($(v))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_HASH)/%.sha $(ECO_HASH)/%.vars

# patched sources
ECO_PRISTINE := $(sort $(wildcard rtl/* tb/*)) scripts/tables.py design.json
eco_source_SETTINGS := ECO_PATCHES ECO_PRISTINE
$(ECO_SOURCE): $(call eco_hash,$(ECO_PRISTINE) $(ECO_PATCHES) eco/source.sh) $(ECO_HASH)/source.vars
	$(call eco_run,eco/source.sh $(ECO_SRC) $(ECO_PATCHES),source)
	@grep '^eco source' $(ECO_LOGS)/source.log

# synthesis of the patched RTL, with the flow's script and settings
eco_synth_SETTINGS := $(synth_SETTINGS) ECO_RTL_FILES
$(ECO_NETLIST): $(call eco_hash,$(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS)) \
                $(ECO_HASH)/synth.vars
	@rm -rf $(ECO_SYNTH)
	@mkdir -p $(ECO_SYNTH)
	$(call eco_run,SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_RUN),synth)
	@grep 'FLOW-040' $(ECO_LOGS)/synth.log

# Each checkpoint's hash waits for the stage that writes it.
$(call eco_hash,$(ECO_RTL_FILES)): $(ECO_SOURCE)
$(call eco_hash,$(ECO_NETLIST)): $(ECO_NETLIST)

# Registers whose next state changed, and the new logic for them, from the
# base netlist and the new one
eco_cones_SETTINGS := SLOW_LIB SC_LEF MACRO_LIBS MACRO_LEFS
$(ECO_PLAN): $(call eco_hash,$(BASE_NETLIST) $(ECO_NETLIST) eco/cones.py) $(ECO_HASH)/cones.vars
	@mkdir -p $(@D) $(ECO_REPORTS)
	$(call eco_run,python3 eco/cones.py --base $(BASE_NETLIST) --new $(ECO_NETLIST) \
	  --liberty $(SLOW_LIB) $(MACRO_LIBS) --lef $(SC_LEF) $(MACRO_LEFS) \
	  --plan $@ --report $(ECO_REPORTS)/eco_registers.rpt,cones)
	@grep '^eco cones' $(ECO_LOGS)/cones.log

# The patch goes into the signed-off database only.
$(ECO_BASE_OK): $(call eco_hash,$(BASE_DEF)) eco/base_def.sha256 eco/base_check.sh
	@eco/base_check.sh $(BASE_DEF) eco/base_def.sha256
	@cp $< $@

# new logic in the base database, placed and routed
eco_patch_SETTINGS := FAST_LIB RC_RULES_MAX RC_RULES_MIN DONT_USE_CELLS SETRC_FILE TIE_CELL DIODE_CELL \
  ANTENNA_MARGIN ROUTE_SEED SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY TOOL_VERSIONS
$(ECO_FLOW)/route.odb: $(call eco_hash,$(ECO_PLAN) $(ECO_BASE_DB) $(FUNC_SDC) flow/corners.tcl \
                         flow/extract.tcl eco/patch.tcl) $(ECO_HASH)/patch.vars $(ECO_BASE_OK)
	@mkdir -p $(ECO_FLOW) $(ECO_REPORTS)
	$(call eco_run,ECO_PLAN=$(ECO_PLAN) ECO_BASE_DB=$(ECO_BASE_DB) FLOW_DIR=$(ECO_FLOW) \
	  REPORT_DIR=$(ECO_REPORTS) $(PNR_RUN) eco/patch.tcl,patch)
	@grep -E '^(ECO|Antenna|Router)' $(ECO_LOGS)/patch.log

$(call eco_hash,$(ECO_PLAN)): $(ECO_PLAN)
$(call eco_hash,$(ECO_FLOW)/route.odb): $(ECO_FLOW)/route.odb

# The flow's timing ECO, filler cells and stream, on the ECO's folder. The
# macro views stay those of the base.
ECO_STAGE_DIRS := FLOW_DIR=$(ECO_FLOW) REPORT_DIR=$(ECO_REPORTS)
eco_timing_SETTINGS := $(eco_SETTINGS)
$(ECO_FLOW)/eco.odb: $(call eco_hash,$(ECO_FLOW)/route.odb $(FUNC_SDC) flow/corners.tcl flow/eco.tcl \
                       flow/extract.tcl flow/report.tcl) $(ECO_HASH)/timing.vars
	$(call eco_run,$(ECO_STAGE_DIRS) $(PNR_RUN) flow/eco.tcl,timing)
	@grep -E '^(ECO:|Antenna)' $(ECO_LOGS)/timing.log

eco_finish_SETTINGS := $(finish_SETTINGS)
$(ECO_FLOW)/$(TOP).odb: $(call eco_hash,$(ECO_FLOW)/eco.odb flow/setup.tcl flow/finish.tcl) \
                        $(ECO_HASH)/finish.vars
	$(call eco_run,$(ECO_STAGE_DIRS) $(PNR_RUN) flow/finish.tcl,finish)

eco_gds_SETTINGS := TOP TECH_LEF SC_LEF MACRO_LEFS KLAYOUT_TECH GDS_FILES
$(ECO_FINAL_GDS): $(call eco_hash,$(ECO_FINAL_DEF) flow/gds.py) $(ECO_HASH)/gds.vars
	$(call eco_run,FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$@ klayout -zz -r flow/gds.py,gds)
	@grep '^Stream' $(ECO_LOGS)/gds.log

$(call eco_hash,$(ECO_FLOW)/eco.odb): $(ECO_FLOW)/eco.odb
$(call eco_hash,$(ECO_FINAL_DEF)): $(ECO_FLOW)/$(TOP).odb

# cells and nets that the ECO changed, from the patch and from the timing
# repair, against the base final DEF
$(ECO_REPORTS)/eco_touched.rpt: $(call eco_hash,$(BASE_DEF) $(ECO_FLOW)/route.def $(ECO_FINAL_DEF) \
                                  eco/touched.py eco/def_reader.py)
	$(call eco_run,python3 -B eco/touched.py --base $(BASE_DEF) --patch $(ECO_FLOW)/route.def \
	  --final $(ECO_FINAL_DEF) --report $@,touched)
	@cat $(ECO_LOGS)/touched.log

$(call eco_hash,$(ECO_FLOW)/route.def): $(ECO_FLOW)/route.odb

# The base check must also fail on a copy of the DEF with one byte changed.
ECO_BAD_DEF := $(ECO_DIR)/base_check/$(TOP).def
eco-base-check: $(ECO_BASE_OK)
	@eco/base_check.sh $(BASE_DEF) eco/base_def.sha256
	@mkdir -p $(dir $(ECO_BAD_DEF))
	@cp $(BASE_DEF) $(ECO_BAD_DEF)
	@byte=$$(dd if=$(ECO_BAD_DEF) bs=1 skip=1000 count=1 status=none); \
	  if [ "$$byte" = X ]; then byte=Y; else byte=X; fi; \
	  printf $$byte | dd of=$(ECO_BAD_DEF) bs=1 seek=1000 conv=notrunc status=none
	@echo "eco-base-check on $(ECO_BAD_DEF), byte 1000 changed:"
	@if eco/base_check.sh $(ECO_BAD_DEF) eco/base_def.sha256; then \
	  echo "eco-base-check passed a changed DEF"; exit 1; fi
	@rm $(ECO_BAD_DEF)

# Equivalence of the netlist written from the ECO's final DEF with the
# patched RTL. It runs in the patched copy, whose design.json names the
# sources of the reference. The base netlist must fail against the same RTL
# (eco-equiv-base), which takes some 15 minutes of the proof's budget.
ECO_EQUIV := $(ECO_DIR)/equiv
eco_netlist = SCAN_SHIFT_DEF=$(1) SCAN_SHIFT_NETLIST=$(2) openroad -no_init -no_splash -exit tests/scan/netlist.tcl \
  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

$(ECO_EQUIV)/$(TOP).v: $(call eco_hash,$(ECO_FINAL_DEF)) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	@$(call eco_netlist,$(ECO_FINAL_DEF),$@)

$(ECO_EQUIV)/base.v: $(call eco_hash,$(BASE_DEF)) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	@$(call eco_netlist,$(BASE_DEF),$@)

eco_equiv = (cd $$(realpath $(ECO_SRC)) && \
  $(let SCAN_SHIFT_NETLIST SYNTH_DIR,$(abspath $(1)) $(abspath $(ECO_SYNTH)),$(call EQUIV_ROUTED_RUN,$(abspath $(2)))))

eco-equiv: $(ECO_EQUIV)/$(TOP).v $(ECO_SOURCE) $(ECO_NETLIST)
	@echo "equivalence of $(ECO_EQUIV)/$(TOP).v with the patched RTL:"
	@start=$$(date +%s); $(call eco_equiv,$(ECO_EQUIV)/$(TOP).v,$(ECO_EQUIV)/proof); \
	  status=$$?; echo "equiv $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt; exit $$status

eco-equiv-base: $(ECO_EQUIV)/base.v $(ECO_SOURCE) $(ECO_NETLIST)
	@echo "equivalence of the base netlist with the patched RTL, which must fail:"
	@if $(call eco_equiv,$(ECO_EQUIV)/base.v,$(ECO_EQUIV)/base); then \
	  echo "the base netlist passed against the patched RTL"; exit 1; fi

# Scan chains of the ECO's final DEF against the base stitch, flop by flop
# and through the lockup latches, and a shift through them. A chain file
# with two flops of chain 3 swapped must fail on chain 3 alone, and so must
# a copy of the DEF without chain 0's lockup latch on chain 0.
ECO_SCAN := $(ECO_DIR)/scan
eco-scan: $(call eco_hash,$(ECO_FINAL_DEF))
	$(call scan_order_check,$(ECO_FINAL_DEF),$(BASE_CHAINS),$(ECO_SCAN),eco-scan)
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DEF=$(ECO_FINAL_DEF) SCAN_SHIFT_DIR=$(ECO_SCAN)/shift \
	  SCAN_SHIFT_CHAINS=$(BASE_CHAINS) CHECKS_DIR=$(ECO_DIR)/checks

# chains of a DEF against the base's stitch, and the two bad cases
scan_order_check = @mkdir -p $(3); \
  python3 -B eco/scan_order.py $(1) $(2) | tee $(3)/order.log | tail -n 9; \
  grep -qx 'scan: PASS, 8 chains as stitched' $(3)/order.log; \
  awk '$$1 == 3 { word = $$10; $$10 = $$11; $$11 = word } { print }' $(2) > $(3)/swapped.txt; \
  echo "$(4) on a chain file with flops 6 and 7 of chain 3 swapped:"; \
  if python3 -B eco/scan_order.py $(1) $(3)/swapped.txt > $(3)/swapped.log; then \
    echo "$(4) passed a chain file with two flops swapped"; exit 1; fi; \
  grep -E 'differs|FAIL' $(3)/swapped.log; \
  test "$$(grep -c differs $(3)/swapped.log)" = 1 && grep -q '^scan: chain 3 differs from flop 6 ' $(3)/swapped.log; \
  python3 tests/cases/scan_lockup_missing.py $(1) $(3)/lockup_missing.def; \
  if python3 -B eco/scan_order.py $(3)/lockup_missing.def $(2) > $(3)/lockup_missing.log; then \
    echo "$(4) passed a chain without its lockup latch"; exit 1; fi; \
  grep -E 'differs|stitch has|FAIL' $(3)/lockup_missing.log; \
  test "$$(grep -c differs $(3)/lockup_missing.log)" = 1 && \
    grep -q '^scan:   the stitch has latch:scan_lockup_0_smp there' $(3)/lockup_missing.log; \
  rm $(3)/lockup_missing.def

# The stages must stop on a patch that applies only with fuzz, and on a
# register that only one of the netlists holds.
ECO_CASES := $(ECO_DIR)/cases
eco-cases: $(ECO_NETLIST)
	@rm -rf $(ECO_CASES)
	@mkdir -p $(ECO_CASES)
	@echo "eco source on tests/cases/eco_stale.patch:"
	@if eco/source.sh $(ECO_CASES)/src tests/cases/eco_stale.patch > $(ECO_CASES)/source.log 2>&1; then \
	  echo "eco source applied tests/cases/eco_stale.patch"; exit 1; fi
	@grep -x 'eco source: FAIL, tests/cases/eco_stale.patch does not apply cleanly' $(ECO_CASES)/source.log
	@echo "eco cones on the new netlist with u_interp.weight[2][11] renamed:"
	@sed 's/^\(  [a-z0-9_]* \)\\u_interp\.weight\[2\]\[11\]\$$_DFF_P_ /\1\\u_interp.weight_spare$$_DFF_P_ /' \
	  $(ECO_NETLIST) > $(ECO_CASES)/renamed.v
	@if python3 eco/cones.py --base $(BASE_NETLIST) --new $(ECO_CASES)/renamed.v --liberty $(SLOW_LIB) $(MACRO_LIBS) \
	  --lef $(SC_LEF) $(MACRO_LEFS) --plan $(ECO_CASES)/plan.txt --report $(ECO_CASES)/registers.rpt \
	  > $(ECO_CASES)/cones.log; then echo "eco cones passed a renamed register"; exit 1; fi
	@grep '^eco cones' $(ECO_CASES)/cones.log
	@grep -qx 'eco cones: only in $(ECO_CASES)/renamed.v: u_interp.weight_spare$$_DFF_P_' $(ECO_CASES)/cones.log

# Checks, views, tables and pictures of the ECO's layout, with the targets
# above run on the ECO's folders. The base's macro views serve.
ECO_ON_LAYOUT := ECO_LAYOUT_RUN=1 FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(VIEWS_DIR) REPORT_DIR=$(ECO_REPORTS) \
  LOG_DIR=$(ECO_LOGS) -o $(ECO_FLOW)/$(TOP).odb -o $(ECO_FINAL_GDS)

.PHONY: eco-equiv-synth eco-signoff eco-handoff eco-views eco-xcheck eco-clocks eco-timing-tables eco-power-split eco-pictures
eco-equiv-synth: $(ECO_SOURCE) $(ECO_NETLIST)
	(cd $$(realpath $(ECO_SRC)) && \
	  $(let NETLIST SYNTH_DIR,$(abspath $(ECO_NETLIST)) $(abspath $(ECO_SYNTH)),$(EQUIV_RUN)) $(abspath $(ECO_DIR)/equiv_synth))

# the ECO's own sign-off configuration, on its layout and views
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff/pcc_eco
eco-signoff: $(ECO_FINAL_GDS)
	$(MAKE) eco-handoff
	signoff run signoff/pcc_eco.toml $(SIGNOFF_FLAGS) -D base_dir=$(BASE_FLOW) -D views_dir=$(BASE_VIEWS) \
	  -D eco_dir=$(ECO_DIR) --out $(ECO_SIGNOFF_DIR)

eco-handoff: $(ECO_FINAL_GDS)
	$(MAKE) handoff $(ECO_ON_LAYOUT) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work

eco-views:
	$(MAKE) views HANDOFF_DIR=$(ECO_DIR)/handoff

eco-xcheck: $(ECO_SOURCE)
	$(MAKE) xcheck XCHECK_RTL=$(ECO_SRC)/rtl CHECKS_DIR=$(ECO_DIR)/checks

eco-clocks:
	$(MAKE) signoff-clocks $(ECO_ON_LAYOUT) FINAL_DEF=$(ECO_FINAL_DEF)

eco-timing-tables:
	$(MAKE) timing-tables $(ECO_ON_LAYOUT) FINAL_DEF=$(ECO_FINAL_DEF)

eco-power-split:
	$(MAKE) power-split $(ECO_ON_LAYOUT)

eco-pictures:
	rm -f $(PICTURE) $(PICTURE_UNITS) $(PICTURE_CLOCKS)
	$(MAKE) picture $(ECO_ON_LAYOUT)

