# Eurydome-PCC implementation flow
#
# Each stage leaves a checkpoint in build/flow and runs again only when the
# content of one of its inputs or settings has changed (see the hashes below).

include flow/config.mk
include tools/tools.mk

BUILD := build
export SYNTH_DIR := $(BUILD)/synth
export FLOW_DIR := $(BUILD)/flow
HASH_DIR := $(FLOW_DIR)/hash
VIEWS_DIR := $(FLOW_DIR)/views
LOG_DIR := $(FLOW_DIR)/logs
export REPORT_DIR := $(FLOW_DIR)/reports

export NETLIST := $(SYNTH_DIR)/$(TOP).v
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_SDC := $(FUNC_SDC)
export MACRO_LIBS := $(MACROS:%=$(VIEWS_DIR)/%.lib)
export MACRO_LEFS := $(MACROS:%=$(VIEWS_DIR)/%.lef)
export POWER_SOURCES := $(FLOW_DIR)/power_sources.toml

.PHONY: all synth synth-units floorplan pdn scan place stitch cts grt route eco finish gds picture FORCE
all: gds

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb $(REPORT_DIR)/clocks_cts.rpt
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb $(REPORT_DIR)/clocks_eco.rpt
finish: $(FLOW_DIR)/$(TOP).odb
gds: $(FLOW_DIR)/$(TOP).gds

# A stage's log goes to build/flow/logs, and its end is shown if it fails.
run = $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 20 $(LOG_DIR)/$(2).log; exit 1; }

# Content hashes: a hash file is rewritten only when the content it covers
# changes, so a stage that depends on it ignores mere dates.
hash = $(patsubst %,$(HASH_DIR)/%.sha,$(1))

$(HASH_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH_DIR)/%.vars: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach v,$($*_SETTINGS),'$(v)=$($(v))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(HASH_DIR)/%.sha $(HASH_DIR)/%.vars

# macro views
# Run-time copies: the Liberty loses the SRAMs' 0.04 ns slew limit on address
# and mask pins, which no cell meets, and the LEF gains a gate area on every
# input so that the antenna repair protects the macro pins.
$(VIEWS_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# synthesis
synth_SETTINGS := TOP SLOW_LIB DONT_USE_CELLS MACROS NUM_TAPS TOOL_VERSIONS
$(NETLIST): $(call hash,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl) $(HASH_DIR)/synth.vars \
            $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(call run,$(SYNTH_RUN),synth)
	@grep 'FLOW-040' $(LOG_DIR)/synth.log

# cell count by unit, from a build that keeps the units apart
synth-units: $(NETLIST)
	@mkdir -p $(SYNTH_DIR)/units
	$(call run,COUNT_UNITS=1 SYNTH_DIR=$(SYNTH_DIR)/units $(SYNTH_RUN),synth_units)
	@grep 'FLOW-040' $(LOG_DIR)/synth_units.log

# floorplan
floorplan_SETTINGS := TECH_LEF SC_LEF TRACKS_FILE DIE_AREA CORE_AREA MACRO_CHANNEL \
  MACRO_HALO SITE TAP_CELL TAP_DISTANCE PIN_HOR_LAYER PIN_VER_LAYER \
  HISTORY_MACRO COEF_MACRO TOOL_VERSIONS
$(FLOW_DIR)/floorplan.odb: $(call hash,$(NETLIST) $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl $(PIN_PLACEMENT)) \
                           $(HASH_DIR)/floorplan.vars $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(call run,$(PNR_RUN) flow/floorplan.tcl,floorplan)

# power grid
pdn_SETTINGS := POWER_NET GROUND_NET RAIL_WIDTH MET4_STRAP_WIDTH MET4_STRAP_PITCH \
  MET5_STRAP_WIDTH MET5_STRAP_PITCH TOOL_VERSIONS
$(FLOW_DIR)/pdn.odb: $(call hash,$(FLOW_DIR)/floorplan.odb flow/setup.tcl flow/pdn.tcl) \
                     $(HASH_DIR)/pdn.vars
	$(call run,$(PNR_RUN) flow/pdn.tcl,pdn)

# scan swap
scan_SETTINGS := SCAN_ENABLE_PORT TOOL_VERSIONS
$(FLOW_DIR)/scan.odb: $(call hash,$(FLOW_DIR)/pdn.odb flow/setup.tcl flow/scan.tcl) \
                      $(HASH_DIR)/scan.vars
	$(call run,$(PNR_RUN) flow/scan.tcl,scan)

# placement
place_SETTINGS := PLACE_DENSITY PLACE_SEED DONT_USE_CELLS SETRC_FILE TIE_CELL MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER TOOL_VERSIONS
$(FLOW_DIR)/place.odb: $(call hash,$(FLOW_DIR)/scan.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/spares.tcl \
                         flow/report.tcl) \
                       $(HASH_DIR)/place.vars
	$(call run,$(PNR_RUN) flow/place.tcl,place)

# scan stitching, with the chain order for the shift simulation
export SCAN_CHAIN_FILE := $(FLOW_DIR)/scan_chains.txt
stitch_SETTINGS := SCAN_CHAINS SCAN_PORT_BUFFER SCAN_ENABLE_PORT DONT_USE_CELLS SETRC_FILE TIE_CELL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOOL_VERSIONS
$(FLOW_DIR)/stitch.odb: $(call hash,$(FLOW_DIR)/place.odb $(FUNC_SDC) flow/setup.tcl flow/stitch.tcl) \
                        $(HASH_DIR)/stitch.vars
	$(call run,$(PNR_RUN) flow/stitch.tcl,stitch)

# clock trees
cts_SETTINGS := FAST_LIB CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_TRUNK_LAYERS CTS_HUB_BUFFER SETUP_MARGIN HOLD_MARGIN DONT_USE_CELLS SETRC_FILE TIE_CELL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOOL_VERSIONS
$(FLOW_DIR)/cts.odb: $(call hash,$(FLOW_DIR)/stitch.odb $(FUNC_SDC) flow/corners.tcl flow/cts.tcl \
                       flow/report.tcl) $(HASH_DIR)/cts.vars
	$(call run,$(PNR_RUN) flow/cts.tcl,cts)

# global route
grt_SETTINGS := FAST_LIB GRT_SETUP_MARGIN HOLD_MARGIN DIODE_CELL ANTENNA_MARGIN DONT_USE_CELLS SETRC_FILE \
  TIE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOOL_VERSIONS
$(FLOW_DIR)/grt.odb: $(call hash,$(FLOW_DIR)/cts.odb $(FUNC_SDC) flow/corners.tcl flow/grt.tcl \
                       flow/report.tcl) $(HASH_DIR)/grt.vars | $(REPORT_DIR)/clocks_cts.rpt
	$(call run,$(PNR_RUN) flow/grt.tcl,grt)

# detailed route
route_SETTINGS := FAST_LIB RC_RULES_MAX RC_RULES_MIN ROUTE_SEED DONT_USE_CELLS SETRC_FILE MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER TOOL_VERSIONS
$(FLOW_DIR)/route.odb: $(call hash,$(FLOW_DIR)/grt.odb $(FUNC_SDC) flow/corners.tcl flow/route.tcl \
                         flow/extract.tcl flow/report.tcl) $(HASH_DIR)/route.vars
	$(call run,$(PNR_RUN) flow/route.tcl,route)

# ECO on the routed database
eco_SETTINGS := FAST_LIB RC_RULES_MAX RC_RULES_MIN ROUTE_SEED SETUP_MARGIN HOLD_MARGIN CLOCK_TRIM_THRESHOLD \
  CLOCK_TRIM_CELLS DONT_USE_CELLS SETRC_FILE \
  TIE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOOL_VERSIONS
$(FLOW_DIR)/eco.odb: $(call hash,$(FLOW_DIR)/route.odb $(FUNC_SDC) flow/corners.tcl flow/eco.tcl \
                       flow/extract.tcl flow/report.tcl) $(HASH_DIR)/eco.vars
	$(call run,$(PNR_RUN) flow/eco.tcl,eco)

# filler cells, final database and DEF
finish_SETTINGS := FILL_CELLS TOOL_VERSIONS
$(FLOW_DIR)/$(TOP).odb: $(call hash,$(FLOW_DIR)/eco.odb flow/setup.tcl flow/finish.tcl) \
                        $(HASH_DIR)/finish.vars | $(REPORT_DIR)/clocks_eco.rpt
	$(call run,$(PNR_RUN) flow/finish.tcl,finish)

# stream, merged with the kit's cell and SRAM layouts
export FINAL_DEF := $(FLOW_DIR)/$(TOP).def
export FINAL_GDS := $(FLOW_DIR)/$(TOP).gds
$(FINAL_GDS): $(FLOW_DIR)/$(TOP).odb flow/gds.py
	$(call run,klayout -zz -r flow/gds.py,gds)

# Clock targets at every corner, after the tree and after the routed ECO,
# whose clock trim takes the leaves that routing left early. A miss
# fails unless the pending list (signoff/pending) holds it.
# Routed layouts are extracted with the RC rules of each corner.
CLOCK_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
CLOCK_RUN := openroad -no_init -no_splash -exit
CLOCK_PENDING := signoff/pending
clock_check = status=0; for item in $(CLOCK_CORNERS); do corner=$$(echo $$item | cut -d: -f1); \
	  rules=$(if $(3),$(RC_RULES_DIR)/rules.openrcx.sky130A.$$(echo $$item | cut -d: -f2).calibre); \
	  CLOCK_DEF=$(1) CLOCK_RC_RULES=$$rules CLOCK_CORNER=$$corner CLOCK_PENDING=$(CLOCK_PENDING) \
	  CLOCK_TABLE=$(REPORT_DIR)/clocks_$(2)_$$corner.tsv \
	  $(CLOCK_RUN) scripts/clock_report.tcl > $(LOG_DIR)/clocks_$(2)_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|CLOCK)' $(LOG_DIR)/clocks_$(2)_$$corner.log; \
	done > $@.new; cat $@.new; test $$status -eq 0 && mv $@.new $@

$(REPORT_DIR)/clocks_cts.rpt: $(FLOW_DIR)/cts.odb scripts/clock_report.tcl $(CLOCK_PENDING)
	@$(call clock_check,$(FLOW_DIR)/cts.def,cts,)

$(REPORT_DIR)/clocks_eco.rpt: $(FLOW_DIR)/eco.odb scripts/clock_report.tcl $(CLOCK_PENDING)
	@$(call clock_check,$(FLOW_DIR)/eco.def,eco,extracted)

# Each checkpoint's hash waits for the stage that writes it.
$(call hash,$(NETLIST)): $(NETLIST)
$(call hash,$(FLOW_DIR)/floorplan.odb): $(FLOW_DIR)/floorplan.odb
$(call hash,$(FLOW_DIR)/pdn.odb): $(FLOW_DIR)/pdn.odb
$(call hash,$(FLOW_DIR)/scan.odb): $(FLOW_DIR)/scan.odb
$(call hash,$(FLOW_DIR)/place.odb): $(FLOW_DIR)/place.odb
$(call hash,$(FLOW_DIR)/stitch.odb): $(FLOW_DIR)/stitch.odb
$(call hash,$(FLOW_DIR)/cts.odb): $(FLOW_DIR)/cts.odb
$(call hash,$(FLOW_DIR)/grt.odb): $(FLOW_DIR)/grt.odb
$(call hash,$(FLOW_DIR)/route.odb): $(FLOW_DIR)/route.odb
$(call hash,$(FLOW_DIR)/eco.odb): $(FLOW_DIR)/eco.odb

# layout pictures, drawn by OpenROAD and KLayout from the routed DEF
export PICTURE := runs/layout.png
export PICTURE_UNITS := runs/layout_units.png
export PICTURE_CLOCKS := runs/layout_clocks.png
export PICTURE_DEF := $(FINAL_DEF)
.PHONY: picture-units picture-clocks
picture: $(PICTURE) $(PICTURE_UNITS) $(PICTURE_CLOCKS)
picture-units: $(PICTURE_UNITS)
picture-clocks: $(PICTURE_CLOCKS)
$(PICTURE): $(FLOW_DIR)/$(TOP).odb flow/picture.tcl
	@mkdir -p $(@D)
	$(call run,QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl,picture)

# An old picture is removed first, so that a run that writes none fails.
PICTURE_RUN := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r
$(PICTURE_UNITS): $(FLOW_DIR)/$(TOP).odb flow/picture_units.py $(FUNC_SDC) $(SPARE_USED)
	@mkdir -p $(@D) && rm -f $@
	$(call run,SPARE_USED=$(SPARE_USED) $(PICTURE_RUN) flow/picture_units.py,picture_units)
	@grep '^UNIT' $(LOG_DIR)/picture_units.log
	@test -s $@ || { echo "no picture was written to $@"; exit 1; }

$(PICTURE_CLOCKS): $(FLOW_DIR)/$(TOP).odb flow/picture_clocks.py flow/picture_units.py $(FUNC_SDC)
	@mkdir -p $(@D) && rm -f $@
	$(call run,$(PICTURE_RUN) flow/picture_clocks.py,picture_clocks)
	@grep '^CLOCK' $(LOG_DIR)/picture_clocks.log
	@test -s $@ || { echo "no picture was written to $@"; exit 1; }

# Four-state reset check of the RTL, with the registers that are unreset on
# purpose started from eight random draws. A copy of the RTL with one reset
# taken out must fail it, naming an unknown output.
CHECKS_DIR := $(BUILD)/checks
CHECK_MODELS := $(MACROS:%=$(CHECKS_DIR)/models/%.v)
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_RTL := rtl
XCHECK_CASE := tests/cases/xcheck_waiting_unreset.patch
XCHECK_SEEDS := 1 2 3 4 5 6 7 8

# The SRAM models print every access unless told otherwise.
$(CHECKS_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

.PHONY: xcheck
xcheck: $(CHECK_MODELS)
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)/case
	@for seed in $(XCHECK_SEEDS); do \
	  $(call SIM_RUN,$(RTL_FILES:rtl/%=$(XCHECK_RTL)/%) tests/xcheck/pcc_xcheck_tb.sv,pcc_xcheck_tb,$(XCHECK_DIR)/rtl_$$seed.log,$$seed); \
	  status=$$?; echo "seed $$seed:"; grep '^xcheck:\|ERROR\|FATAL' $(XCHECK_DIR)/rtl_$$seed.log; \
	  test $$status -eq 0 && grep -qx 'xcheck: PASS' $(XCHECK_DIR)/rtl_$$seed.log || exit 1; \
	done
	@cp -r $(XCHECK_RTL) $(XCHECK_DIR)/case/rtl && patch -s -p1 -d $(XCHECK_DIR)/case < $(XCHECK_CASE)
	@if $(call SIM_RUN,$(RTL_FILES:%=$(XCHECK_DIR)/case/%) tests/xcheck/pcc_xcheck_tb.sv,pcc_xcheck_tb,$(XCHECK_DIR)/case.log,1); then \
	  echo "xcheck passed $(XCHECK_CASE)"; exit 1; fi
	@echo "xcheck on the RTL with $(XCHECK_CASE):"
	@grep -m1 'xcheck: .* unknown at' $(XCHECK_DIR)/case.log
	@grep 'xcheck: FAIL, [0-9]* unknown control outputs after reset' $(XCHECK_DIR)/case.log

# Scan shift through every chain of the final netlist. A chain file with an
# empty chain must fail, and so must a netlist copy with chain 3 cut, on
# chain 3 alone.
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan
SCAN_SHIFT_DEF := $(FINAL_DEF)
SCAN_SHIFT_NETLIST := $(SCAN_SHIFT_DIR)/pcc.v
SCAN_SHIFT_CHAINS := $(SCAN_CHAIN_FILE)

$(SCAN_SHIFT_DIR)/pcc.v: $(SCAN_SHIFT_DEF) tests/scan/netlist.tcl $(MACRO_LEFS)
	@mkdir -p $(@D)
	SCAN_SHIFT_DEF=$< SCAN_SHIFT_NETLIST=$@ openroad -no_init -no_splash -exit tests/scan/netlist.tcl \
	  > $(SCAN_SHIFT_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_SHIFT_DIR)/netlist.log; exit 1; }

.PHONY: scan-shift
scan-shift: $(CHECK_MODELS) $(SCAN_SHIFT_NETLIST)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@python3 tests/scan/chain_lengths.py "$(SCAN_SHIFT_CHAINS)" $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/lengths.f
	@$(call SIM_RUN,$(SCAN_SHIFT_NETLIST) tests/scan/pcc_scan_tb.sv -f $(SCAN_SHIFT_DIR)/lengths.f,pcc_scan_tb,$(SCAN_SHIFT_DIR)/shift.log,1); \
	  status=$$?; grep '^scan:\|ERROR\|FATAL' $(SCAN_SHIFT_DIR)/shift.log; \
	  test $$status -eq 0 && grep -qx 'scan: PASS' $(SCAN_SHIFT_DIR)/shift.log
	@echo "scan-shift on tests/cases/scan_chain_empty.txt:"
	@if python3 tests/scan/chain_lengths.py tests/cases/scan_chain_empty.txt $(SCAN_SHIFT_NETLIST) /dev/null \
	  > $(SCAN_SHIFT_DIR)/empty.log; then echo "scan-shift passed tests/cases/scan_chain_empty.txt"; exit 1; fi
	@grep -x 'scan: FAIL, chain 5 has length 0' $(SCAN_SHIFT_DIR)/empty.log
	@echo "scan-shift on the netlist with chain 3 cut:"
	@python3 tests/cases/scan_chain_broken.py $(SCAN_SHIFT_NETLIST) "$(SCAN_SHIFT_CHAINS)" $(SCAN_SHIFT_DIR)/broken.v
	@if $(call SIM_RUN,$(SCAN_SHIFT_DIR)/broken.v tests/scan/pcc_scan_tb.sv -f $(SCAN_SHIFT_DIR)/lengths.f,pcc_scan_tb,$(SCAN_SHIFT_DIR)/broken.log,1); then \
	  echo "scan-shift passed a netlist with chain 3 cut"; exit 1; fi
	@grep -E '^scan: chain 3 |FAIL' $(SCAN_SHIFT_DIR)/broken.log
	@test "$$(awk '/^scan: chain [0-9]+ length/ && $$(NF-1) != 0 {print $$3}' $(SCAN_SHIFT_DIR)/broken.log)" = 3

# Spare cells of the final layout against the report that placement wrote
# when it made them. A copy with a spare input moved onto a live net and a
# spare removed must fail on both.
SPARE_CHECK_DIR := $(CHECKS_DIR)/spares
SPARE_RUN := openroad -no_init -no_splash -exit
SPARE_CASE := tests/cases/spare_live_input.tcl
# connection file of a metal-only change on the layout, if any
SPARE_USED ?=

.PHONY: spare-check
spare-check:
	@test -s $(FINAL_DEF) || { echo "spare-check: no final DEF at $(FINAL_DEF)"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	@SPARE_DEF=$(FINAL_DEF) SPARE_RPT=$(REPORT_DIR)/spares.rpt SPARE_USED=$(SPARE_USED) $(SPARE_RUN) scripts/spare_report.tcl \
	  > $(SPARE_CHECK_DIR)/final.log 2>&1; status=$$?; grep -E '^(spare_report|FAIL)' $(SPARE_CHECK_DIR)/final.log; \
	  test $$status -eq 0 && grep -qx 'spare_report: PASS' $(SPARE_CHECK_DIR)/final.log
	@echo "spare-check on the final DEF changed by $(SPARE_CASE):"
	@SPARE_DEF=$(FINAL_DEF) SPARE_CASE_DEF=$(SPARE_CHECK_DIR)/case.def $(SPARE_RUN) $(SPARE_CASE) \
	  > $(SPARE_CHECK_DIR)/case_def.log 2>&1 || { tail -n 20 $(SPARE_CHECK_DIR)/case_def.log; exit 1; }
	@if SPARE_DEF=$(SPARE_CHECK_DIR)/case.def SPARE_RPT=$(REPORT_DIR)/spares.rpt SPARE_USED=$(SPARE_USED) \
	  $(SPARE_RUN) scripts/spare_report.tcl \
	  > $(SPARE_CHECK_DIR)/case.log 2>&1; then echo "spare-check passed $(SPARE_CASE)"; exit 1; fi
	@grep -x 'FAIL spare_c1_xor2 (sky130_fd_sc_hd__xor2_1) is missing' $(SPARE_CHECK_DIR)/case.log
	@grep '^FAIL spare_c0_nand2a/A is on net .*, not on a spare tie LO$$' $(SPARE_CHECK_DIR)/case.log
	@grep -x 'spare_report: FAIL, 2 problem(s)' $(SPARE_CHECK_DIR)/case.log

# Continuous integration: the function checks and the flow at full size
# to the stream, with the checks of what it built. Every step runs, in its
# own make, and any that fails or cannot run fails CI.
CI_DIR := $(BUILD)/ci
# The flow takes 8 threads and each sign-off run 4, so that the RTL lane's
# simulations fit beside the flow. The layout does not depend on the count.
CI_THREADS := 4
CI_FLOW_THREADS := 8
CI_SETTINGS := FLOW_DIR=$(CI_DIR)/flow SYNTH_DIR=$(CI_DIR)/synth CHECKS_DIR=$(CI_DIR)/checks \
  THREADS=$(CI_FLOW_THREADS)
SIGNOFF_RUN = signoff run signoff/pcc.toml -j $(CI_THREADS) -D flow_dir=$(FLOW_DIR) -D synth_dir=$(SYNTH_DIR) \
  -D views_dir=$(VIEWS_DIR)
CHECK_FLOORPLAN := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
LAYOUT_GROUPS := routing,antenna,slack,electrical,clocks,placement,macros,grid

# the tools' other make includes
# The ECO and metal-only stages of earlier releases (eco/) are not part of
# this layout's build: they run at the commits of those releases.
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# the probe behind the slip cause of run 13
include tests/probe/probe.mk

# the datapath reset check of the RTL
include tests/reset_clear/reset_clear.mk

# the crossings of the layout against the constraints' bounds
include tests/crossings/crossings.mk

# targeted mutants of the lock detectors, the STATUS lock bits and the clock
# gate enables
include tests/mutants/mutants.mk

# Two lanes after the power grid: the RTL checks beside the flow and the
# checks of its layout. Once the flow is done, the sign-off's layout groups
# run beside the other layout checks. The RTL lane and the layout groups
# read the flow's files but never make them, so that no two makes write one
# hash file at once.
CI_RTL_STEPS := ci-function ci-coverage ci-mutants ci-lock-mutants ci-xcheck ci-probe ci-reset-clear
CI_BUILD_STEPS := ci-flow
CI_CHECK_STEPS := ci-early ci-floorplan ci-floorplan-case ci-abstract ci-spares ci-equiv ci-equiv-routed \
  ci-scan-shift ci-crossings
CI_LAYOUT_STEPS := $(CI_BUILD_STEPS) ci-layout $(CI_CHECK_STEPS)
CI_STEPS := ci-prepare $(CI_RTL_STEPS) $(CI_LAYOUT_STEPS)

ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) $(CI_SETTINGS) > $(CI_DIR)/steps/$(1).log 2>&1; \
  then result=passed; \
  elif grep -q "^$(1) " signoff/pending; then result=listed; \
  else result=failed; fi; \
  seconds=$$(( $$(date +%s) - start )); \
  { echo "== $(1)"; cat $(CI_DIR)/steps/$(1).log; \
    printf '== %s %s in %d:%02d\n' $(1) $$result $$(( seconds / 60 )) $$(( seconds % 60 )); } | cut -c1-400; \
  echo "$(1) $$result $$seconds" >> $(CI_DIR)/steps/results

.PHONY: ci ci-prepare ci-function ci-coverage ci-mutants ci-xcheck ci-flow ci-early ci-floorplan \
  ci-floorplan-case ci-abstract ci-spares ci-layout ci-equiv ci-equiv-routed ci-scan-shift ci-probe ci-reset-clear \
  ci-crossings ci-lock-mutants
ci:
	@rm -rf $(CI_DIR)/steps
	@mkdir -p $(CI_DIR)/steps
	@$(call ci_step,ci-prepare)
	@for step in $(CI_RTL_STEPS); do $(call ci_step,$$step); done & \
	  { for step in $(CI_BUILD_STEPS); do $(call ci_step,$$step); done; \
	    ( $(call ci_step,ci-layout) ) & \
	    for step in $(CI_CHECK_STEPS); do $(call ci_step,$$step); done; wait; }; wait
	@echo "CI steps:"
	@awk '{ printf "  %-18s %s %d:%02d\n", $$1, $$2, $$3 / 60, $$3 % 60 }' $(CI_DIR)/steps/results
	@echo "listed in signoff/pending: $$(awk '$$2 == "listed" { printf "%s ", $$1 }' $(CI_DIR)/steps/results)"
	@passed=$$(grep -c ' passed ' $(CI_DIR)/steps/results); \
	  listed=$$(grep -c ' listed ' $(CI_DIR)/steps/results); \
	  failed=$$(( $(words $(CI_STEPS)) - passed - listed )); \
	  echo "CI: $$passed passed, $$failed failed"; test $$failed -eq 0

# synthesis, floorplan and power grid, whose feed points the sign-off
# configuration reads, and the simulation models
ci-prepare: $(FLOW_DIR)/pdn.odb $(CHECK_MODELS)

ci-flow:
	$(MAKE) gds

ci-function: $(POWER_SOURCES)
	$(SIGNOFF_RUN) --only lock,design,bench --out $(CI_DIR)/function

ci-coverage: $(POWER_SOURCES)
	$(SIGNOFF_RUN) --only coverage --out $(CI_DIR)/coverage

ci-mutants: $(POWER_SOURCES)
	$(SIGNOFF_RUN) --only mutants --out $(CI_DIR)/mutants

ci-xcheck:
	$(MAKE) xcheck

ci-probe:
	$(MAKE) slip-cause

ci-reset-clear:
	$(MAKE) reset-clear

ci-early: $(FLOW_DIR)/place.def
	$(SIGNOFF_RUN) --early $< --out $(CI_DIR)/early

# Checks of the routed layout. Each reads the final DEF as it stands and
# never runs the flow again, so a failed flow is not retried by every step.
# The goal group stays out, because its formulas read the bench's and the
# size check's figures, which only the whole sign-off run measures.
ci-layout:
	@test -s $(FINAL_DEF) || { echo "ci-layout: no final DEF at $(FINAL_DEF)"; exit 1; }
	$(SIGNOFF_RUN) --only $(LAYOUT_GROUPS) --out $(CI_DIR)/layout

ci-equiv:
	@test -s $(NETLIST) || { echo "ci-equiv: no netlist at $(NETLIST)"; exit 1; }
	$(EQUIV_RUN) $(CI_DIR)/equiv

ci-equiv-routed: $(SCAN_SHIFT_NETLIST)
	$(call EQUIV_ROUTED_RUN,$(CI_DIR)/equiv_routed)

ci-scan-shift: scan-shift

ci-crossings: crossing-check

# the committed abstract against release 1.1's pins and outline
ci-abstract:
	$(MAKE) abstract-check ABSTRACT_LEF=$(HANDOFF_VIEWS)/$(TOP).lef

ci-spares: spare-check

ci-floorplan: $(NETLIST)
	@test -s $(FINAL_DEF) || { echo "ci-floorplan: no final DEF at $(FINAL_DEF)"; exit 1; }
	CHECK_DEF=$(FINAL_DEF) NETLIST=$(NETLIST) CHECK_PENDING=signoff/pending \
	  $(CHECK_FLOORPLAN) > $(CI_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(CI_DIR)/floorplan.log; exit $$status

# The check must fail on a pin on the wrong edge, and name that pin alone,
# and on an outline other than the frozen one.
ci-floorplan-case: $(MACRO_LEFS)
	@if CHECK_DEF=tests/cases/pin_on_wrong_edge.def NETLIST=/dev/null \
	  $(CHECK_FLOORPLAN) > $(CI_DIR)/floorplan_case.log 2>&1; then \
	  echo "the floorplan check passed tests/cases/pin_on_wrong_edge.def"; exit 1; fi
	grep -x 'FAIL pins: 6 pins, misplaced: sample_i\[3\] on south (wanted west)' $(CI_DIR)/floorplan_case.log
	@if CHECK_DEF=tests/cases/outline_wide.def NETLIST=/dev/null \
	  $(CHECK_FLOORPLAN) > $(CI_DIR)/outline_case.log 2>&1; then \
	  echo "the floorplan check passed tests/cases/outline_wide.def"; exit 1; fi
	grep -x 'FAIL outline: die 0.0 0.0 2438.0 2108.0, core 10.12 10.88 2403.96 2097.12 (target die 0 0 2414.08 2108.00, core 10.12 10.88 2403.96 2097.12)' \
	  $(CI_DIR)/outline_case.log
	grep -x 'PASS pins: 6 pins, misplaced: none' $(CI_DIR)/outline_case.log
	@test -s $(FLOW_DIR)/stitch.def || { echo "ci-floorplan-case: no stitched DEF at $(FLOW_DIR)/stitch.def"; exit 1; }
	python3 tests/cases/scan_lockup_missing.py $(FLOW_DIR)/stitch.def $(CI_DIR)/scan_lockup_missing.def
	@if CHECK_DEF=$(CI_DIR)/scan_lockup_missing.def NETLIST=/dev/null \
	  $(CHECK_FLOORPLAN) > $(CI_DIR)/lockup_case.log 2>&1; then \
	  echo "the floorplan check passed a chain without its lockup latch"; exit 1; fi
	grep -E '^FAIL chains: .*faults: chain 0 changes tree from smp to upd without a lockup latch at ' $(CI_DIR)/lockup_case.log

# Sign-off: every level from a clean build to the stream, the whole
# configuration, and the project's own checks. Every part runs, and any
# that fails fails the target. SIGNOFF_FLAGS=--release makes this the
# release run.
SIGNOFF_DIR := $(BUILD)/signoff/pcc
SIGNOFF_BUILD := FLOW_DIR=$(BUILD)/signoff/flow SYNTH_DIR=$(BUILD)/signoff/synth \
  CHECKS_DIR=$(BUILD)/signoff/checks HANDOFF_DIR=$(BUILD)/signoff/handoff HANDOFF_WORK=$(BUILD)/signoff/handoff_work

.PHONY: signoff
signoff:
	rm -rf $(BUILD)/signoff/flow $(BUILD)/signoff/synth $(BUILD)/signoff/checks $(BUILD)/signoff/handoff \
	  $(BUILD)/signoff/handoff_work
	$(MAKE) gds handoff $(SIGNOFF_BUILD)
	status=0; \
	signoff run signoff/pcc.toml $(SIGNOFF_FLAGS) -D flow_dir=$(BUILD)/signoff/flow -D synth_dir=$(BUILD)/signoff/synth \
	  -D views_dir=$(BUILD)/signoff/flow/views -D handoff_dir=$(BUILD)/signoff/handoff --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) -k xcheck scan-shift signoff-clocks spare-check crossing-check abstract-check $(SIGNOFF_BUILD) \
	  || status=1; \
	exit $$status

# Pins and outline of an abstract against release 1.1's, which the top was
# built for. A copy with one pin moved, and one with a wider outline, must
# fail.
ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
ABSTRACT_REFERENCE := tests/cases/release_1.1_pcc.lef
ABSTRACT_WORK := $(CHECKS_DIR)/abstract
.PHONY: abstract-check
abstract-check:
	@python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_LEF)
	@mkdir -p $(ABSTRACT_WORK)
	@python3 $(HANDOFF_CASE) $(ABSTRACT_LEF) $(ABSTRACT_WORK)/pin_moved.lef
	@if python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_WORK)/pin_moved.lef \
	  > $(ABSTRACT_WORK)/pin_moved.log; then echo "abstract-check passed a moved pin"; exit 1; fi
	@grep -x 'compare_abstract: FAIL, 1 difference(s) from $(ABSTRACT_REFERENCE)' $(ABSTRACT_WORK)/pin_moved.log
	@grep '^compare_abstract: pin sample_i\[3\]: shapes' $(ABSTRACT_WORK)/pin_moved.log | cut -c1-60
	@sed 's/^  SIZE 2414.08 BY 2108 ;/  SIZE 2438 BY 2108 ;/' $(ABSTRACT_LEF) > $(ABSTRACT_WORK)/wide.lef
	@if python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_WORK)/wide.lef \
	  > $(ABSTRACT_WORK)/wide.log; then echo "abstract-check passed a wider outline"; exit 1; fi
	@grep -x 'compare_abstract: outline SIZE: 2438 BY 2108 (reference 2414.08 BY 2108)' $(ABSTRACT_WORK)/wide.log

# clock targets on the final layout, extracted at every corner
.PHONY: signoff-clocks
signoff-clocks: $(REPORT_DIR)/clocks_final.rpt
$(REPORT_DIR)/clocks_final.rpt: $(FINAL_DEF) scripts/clock_report.tcl $(CLOCK_PENDING)
	@$(call clock_check,$(FINAL_DEF),final,extracted)

# Hand-off views of the final layout: stream, abstract, netlist with and
# without supply pins, SDC of each mode as committed and as loaded on the
# layout, and SPEF and Liberty at each corner, with the RC rules of the clock
# check. Each Liberty view is written in a session of its own, from the func
# constraints without their driving cells, and so is each mode's routed SDC.
# The target then checks the stream and abstract against the final DEF
# (scripts/check_handoff.py, which must also fail on the abstract with one
# pin moved by tests/cases/handoff_pin_moved.py), compares each Liberty model
# with the block at its corner (scripts/compare_liberty.tcl, two sessions a
# corner), reports the port paths under the exceptions that the models leave
# out (scripts/exception_ports.tcl), and fails unless every file is present
# and non-empty. Last it copies the abstract and the Liberty models to
# views/, where they are committed; flow/handoff.tcl writes their first line
# (generated by make handoff, do not edit) and keeps dates and build paths
# out of them, so the copies equal the built files byte for byte
# (signoff/pcc.toml's [[rebuilt]] entries compare them).
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/handoff_model.sdc
HANDOFF_CORNERS := $(foreach item,$(CLOCK_CORNERS),$(firstword $(subst :, ,$(item))))
HANDOFF_RC := $(foreach item,$(CLOCK_CORNERS),$(subst :, $(RC_RULES_DIR)/rules.openrcx.sky130A.,$(item)).calibre)
HANDOFF_MODES := func:$(FUNC_SDC) shift:constraints/shift.sdc
HANDOFF_VIEWS := views
HANDOFF_COMMITTED := $(TOP).lef $(HANDOFF_CORNERS:%=$(TOP)_%.lib)
HANDOFF_CASE := tests/cases/handoff_pin_moved.py
HANDOFF_CASE_MESSAGE := port sample_i[3]: LEF rectangles differ from the DEF
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pg.v func.sdc shift.sdc \
  $(foreach item,$(HANDOFF_MODES),$(TOP)_$(firstword $(subst :, ,$(item)))_routed.sdc) \
  $(HANDOFF_CORNERS:%=$(TOP)_%.spef) $(HANDOFF_CORNERS:%=$(TOP)_%.lib) \
  check_handoff.rpt $(HANDOFF_CORNERS:%=liberty_compare_%.rpt) func_exceptions.rpt
handoff_check = CHECK_DEF=$(FINAL_DEF) CHECK_GDS=$(HANDOFF_DIR)/$(TOP).gds CHECK_LEF=$(1) \
  klayout -zz -r scripts/check_handoff.py

# A hand-off session's log goes to build/handoff_work/logs, and its end is
# shown if it fails.
handoff_run = $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; exit 1; }

.PHONY: handoff
handoff: $(FINAL_GDS) flow/handoff.tcl flow/routed_session.tcl flow/handoff_pins.py scripts/check_handoff.py scripts/compare_liberty.tcl \
         scripts/exception_ports.tcl $(HANDOFF_CASE)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(FUNC_SDC) constraints/shift.sdc $(HANDOFF_DIR)/
	$(call handoff_run,HANDOFF_DIR=$(HANDOFF_DIR) klayout -zz -r flow/handoff_pins.py,pins)
	@grep '^handoff:' $(HANDOFF_LOGS)/pins.log
	sed '/^ *set_driving_cell /d' $(FUNC_SDC) > $(HANDOFF_MODEL_SDC)
	$(call handoff_run,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RC="$(HANDOFF_RC)" $(PNR_RUN) flow/handoff.tcl,handoff)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	    $(PNR_RUN) flow/handoff.tcl,handoff_$$corner); \
	done
	for item in $(HANDOFF_MODES); do mode=$${item%%:*}; \
	  $(call handoff_run,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RC="$(HANDOFF_RC)" HANDOFF_SDC=$${item#*:} \
	    HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(TOP)_$${mode}_routed.sdc $(PNR_RUN) flow/handoff.tcl,sdc_$$mode); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  for side in block model; do \
	    $(call handoff_run,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) COMPARE_WORK=$(HANDOFF_WORK) \
	      COMPARE_CORNER=$$corner COMPARE_SIDE=$$side $(PNR_RUN) scripts/compare_liberty.tcl,compare_$${side}_$$corner); \
	  done; \
	  grep 'largest difference' $(HANDOFF_LOGS)/compare_model_$$corner.log; \
	done
	@$(call handoff_run,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RC="$(HANDOFF_RC)" \
	  EXCEPTION_REPORT=$(HANDOFF_DIR)/func_exceptions.rpt $(PNR_RUN) scripts/exception_ports.tcl,exceptions)
	@grep -A1 '^Result:' $(HANDOFF_DIR)/func_exceptions.rpt
	@$(call handoff_check,$(HANDOFF_DIR)/$(TOP).lef) > $(HANDOFF_DIR)/check_handoff.rpt 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/check_handoff.rpt; exit $$status
	@echo "check_handoff on the abstract with $(HANDOFF_CASE):"
	@python3 $(HANDOFF_CASE) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_WORK)/pin_moved.lef
	@if $(call handoff_check,$(HANDOFF_WORK)/pin_moved.lef) > $(HANDOFF_WORK)/pin_moved.log 2>&1; then \
	  echo "check_handoff passed the abstract with $(HANDOFF_CASE)"; exit 1; fi
	@grep -F '$(HANDOFF_CASE_MESSAGE)' $(HANDOFF_WORK)/pin_moved.log
	@grep -x 'check_handoff: FAIL, [0-9]* problem(s)' $(HANDOFF_WORK)/pin_moved.log
	@status=0; for file in $(HANDOFF_FILES:%=$(HANDOFF_DIR)/%); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; status=1; }; done; \
	  ls -l $(HANDOFF_DIR); exit $$status
	@for file in $(HANDOFF_COMMITTED); do cmp -s $(HANDOFF_DIR)/$$file $(HANDOFF_VIEWS)/$$file \
	  || echo "handoff: $(HANDOFF_DIR)/$$file differs from the committed $(HANDOFF_VIEWS)/$$file (make views)"; done

# The committed copies are renewed only on purpose, so that sign-off's
# rebuilt check compares them with the views of a clean build.
.PHONY: views
views:
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_COMMITTED:%=$(HANDOFF_DIR)/%) $(HANDOFF_VIEWS)/

# Timing tables of the final layout for the integration notes. Each mode is
# timed at each corner of the clock check in a session of its own,
# constrained as sign-off constrains it, and the clock script runs once a
# corner.
TIMING_DIR := $(REPORT_DIR)/timing
TIMING_MODES := func:$(FUNC_SDC) shift:constraints/shift.sdc func_plain:$(FUNC_SDC)
TIMING_RUN := openroad -no_init -no_splash -threads 4 -exit
TIMING_VIA_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
TIMING_CASE := tests/cases/timing_session_truncated.log

.PHONY: timing-tables
timing-tables: $(TIMING_DIR)/tables.rst

# The clock script's exit status says only whether a clock target was met.
# Whether it ran to the end is for the parser to judge.
$(TIMING_DIR)/tables.rst: $(FINAL_DEF) $(MACRO_LIBS) $(MACRO_LEFS) $(foreach item,$(TIMING_MODES),$(lastword $(subst :, ,$(item)))) \
                          scripts/timing_tables.tcl scripts/timing_tables.py scripts/clock_report.tcl $(TIMING_CASE)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "timing-tables on $(TIMING_CASE):"
	@if python3 scripts/timing_tables.py --log $(TIMING_CASE) > $(@D)/case.log 2>&1; then \
	  echo "timing-tables passed $(TIMING_CASE)"; exit 1; fi
	@grep -F 'timing_session_truncated.log: line not understood: WORST func tt_025C_1v80 hold' $(@D)/case.log
	@for item in $(CLOCK_CORNERS); do \
	  corner=$${item%%:*}; rules=$(RC_RULES_DIR)/rules.openrcx.sky130A.$${item##*:}.calibre; \
	  for entry in $(TIMING_MODES); do \
	    mode=$${entry%%:*}; log=$(@D)/$${mode}_$$corner.log; \
	    echo "timing-tables: $$mode at $$corner"; \
	    TIMING_DEF=$(FINAL_DEF) TIMING_MODE=$$mode TIMING_SDC=$${entry#*:} TIMING_CORNER=$$corner \
	      TIMING_RC_RULES=$$rules TIMING_VIA_LEF=$(TIMING_VIA_LEF) TIMING_DIR=$(@D) \
	      $(TIMING_RUN) scripts/timing_tables.tcl > $$log 2>&1 \
	      || { grep -E '^(FAIL|\[ERROR)|not found' $$log || tail -n 20 $$log; exit 1; }; \
	  done; \
	  echo "timing-tables: clocks at $$corner"; \
	  CLOCK_DEF=$(FINAL_DEF) CLOCK_RC_RULES=$$rules CLOCK_CORNER=$$corner CLOCK_PENDING=signoff/pending \
	    CLOCK_TABLE=$(@D)/clocks_$$corner.tsv $(TIMING_RUN) scripts/clock_report.tcl > $(@D)/clocks_$$corner.log 2>&1; \
	  rm -f $(@D)/clocks_$$corner.spef; \
	done
	@python3 scripts/timing_tables.py $(@D) --modes $(foreach item,$(TIMING_MODES),$(firstword $(subst :, ,$(item)))) \
	  --corners $(foreach item,$(CLOCK_CORNERS),$(firstword $(subst :, ,$(item))))

# Workload power by clock domain and SRAM macro, from the inputs of
# sign-off's power check: its database of the final layout, the typical
# parasitics, the port loads, its SRAM views and the workload's activity.
# The clock domains come from the func constraints, in a session of their
# own, because the power session takes no clock from them.
POWER_DIR := $(REPORT_DIR)/power
POWER_CORNER := tt_025C_1v80
POWER_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(POWER_CORNER).lib
POWER_INPUTS := $(SIGNOFF_DIR)/layout/final.odb $(SIGNOFF_DIR)/parasitics/$(POWER_CORNER).spef \
  $(SIGNOFF_DIR)/power/ports.sdc $(SIGNOFF_DIR)/power/macro0.lib $(SIGNOFF_DIR)/power/macro1.lib \
  $(SIGNOFF_DIR)/activity/activity.tcl $(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/report.json

.PHONY: power-split
power-split: $(POWER_DIR)/split.rst

$(POWER_DIR)/split.rst: $(POWER_INPUTS) $(MACRO_LIBS) $(FUNC_SDC) scripts/power_split.tcl scripts/power_split.py \
                        signoff/pcc.limits.toml
	@mkdir -p $(@D)
	@rm -f $@
	@echo "power-split: clock domains"
	@POWER_STEP=domains POWER_DIR=$(@D) POWER_ODB=$(SIGNOFF_DIR)/layout/final.odb \
	  POWER_LIBS="$(POWER_CELL_LIB) $(MACRO_LIBS)" POWER_SDC=$(FUNC_SDC) POWER_MODE=func POWER_CORNER=$(POWER_CORNER) \
	  $(TIMING_RUN) scripts/power_split.tcl > $(@D)/domains.log 2>&1 || { tail -n 20 $(@D)/domains.log; exit 1; }
	@echo "power-split: power"
	@POWER_STEP=power POWER_DIR=$(@D) POWER_ODB=$(SIGNOFF_DIR)/layout/final.odb \
	  POWER_LIBS="$(POWER_CELL_LIB) $(SIGNOFF_DIR)/power/macro0.lib $(SIGNOFF_DIR)/power/macro1.lib" \
	  POWER_SPEF=$(SIGNOFF_DIR)/parasitics/$(POWER_CORNER).spef POWER_PORTS_SDC=$(SIGNOFF_DIR)/power/ports.sdc \
	  POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl \
	  $(TIMING_RUN) scripts/power_split.tcl > $(@D)/power.log 2>&1 || { tail -n 20 $(@D)/power.log; exit 1; }
	@python3 scripts/power_split.py $(@D) $(SIGNOFF_DIR) --limits signoff/pcc.limits.toml

# The same split on the placed database, with the place stage's parasitic
# estimate and sign-off's activity and SRAM views. The timer cannot read a
# database of the router's schema, so the router's own session makes the
# estimate and writes the placement out as DEF for the later sessions.
# The database is named by its absolute path, so that make takes it as it
# is and never runs the flow up to placement for it.
POWER_PLACED_DIR := $(REPORT_DIR)/power_placed
POWER_PLACED_INPUTS := $(abspath $(FLOW_DIR)/place.odb) $(SIGNOFF_DIR)/power/ports.sdc $(SIGNOFF_DIR)/power/macro0.lib \
  $(SIGNOFF_DIR)/power/macro1.lib $(SIGNOFF_DIR)/activity/activity.tcl $(SIGNOFF_DIR)/power/instances.tsv \
  $(SIGNOFF_DIR)/report.json

.PHONY: power-split-placed
power-split-placed: $(POWER_PLACED_DIR)/split.rst

$(POWER_PLACED_DIR)/split.rst: $(POWER_PLACED_INPUTS) $(MACRO_LIBS) $(MACRO_LEFS) $(FUNC_SDC) scripts/power_split.tcl \
                               scripts/power_split.py signoff/pcc.limits.toml
	@mkdir -p $(@D)
	@rm -f $@
	@echo "power-split-placed: placement parasitics"
	@POWER_STEP=parasitics POWER_DIR=$(@D) POWER_ODB=$(FLOW_DIR)/place.odb POWER_LIBS="$(POWER_CELL_LIB) $(MACRO_LIBS)" \
	  POWER_SDC=$(FUNC_SDC) POWER_SETRC=$(SETRC_FILE) POWER_SPEF=$(@D)/place.spef POWER_DEF=$(@D)/place.def \
	  $(PNR_RUN) scripts/power_split.tcl > $(@D)/parasitics.log 2>&1 || { tail -n 20 $(@D)/parasitics.log; exit 1; }
	@echo "power-split-placed: clock domains"
	@POWER_STEP=domains POWER_DIR=$(@D) POWER_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" POWER_DEF=$(@D)/place.def \
	  POWER_LIBS="$(POWER_CELL_LIB) $(MACRO_LIBS)" POWER_SDC=$(FUNC_SDC) POWER_MODE=func POWER_CORNER=$(POWER_CORNER) \
	  $(TIMING_RUN) scripts/power_split.tcl > $(@D)/domains.log 2>&1 || { tail -n 20 $(@D)/domains.log; exit 1; }
	@echo "power-split-placed: power"
	@POWER_STEP=power POWER_DIR=$(@D) POWER_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" POWER_DEF=$(@D)/place.def \
	  POWER_LIBS="$(POWER_CELL_LIB) $(SIGNOFF_DIR)/power/macro0.lib $(SIGNOFF_DIR)/power/macro1.lib" \
	  POWER_SPEF=$(@D)/place.spef POWER_PORTS_SDC=$(SIGNOFF_DIR)/power/ports.sdc \
	  POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl \
	  $(TIMING_RUN) scripts/power_split.tcl > $(@D)/power.log 2>&1 || { tail -n 20 $(@D)/power.log; exit 1; }
	@python3 scripts/power_split.py $(@D) $(SIGNOFF_DIR) --limits signoff/pcc.limits.toml --placed
