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

.PHONY: all synth synth-units floorplan pdn scan place picture FORCE
all: place

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb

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
floorplan_SETTINGS := TECH_LEF SC_LEF TRACKS_FILE CORE_UTILIZATION MAX_ASPECT MACRO_CHANNEL \
  MACRO_HALO CORE_MARGIN SITE TAP_CELL TAP_DISTANCE PIN_HOR_LAYER PIN_VER_LAYER \
  HISTORY_MACRO COEF_MACRO TOOL_VERSIONS
$(FLOW_DIR)/floorplan.odb: $(call hash,$(NETLIST) $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl) \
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
$(FLOW_DIR)/place.odb: $(call hash,$(FLOW_DIR)/scan.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/report.tcl) \
                       $(HASH_DIR)/place.vars
	$(call run,$(PNR_RUN) flow/place.tcl,place)

# Each checkpoint's hash waits for the stage that writes it.
$(call hash,$(NETLIST)): $(NETLIST)
$(call hash,$(FLOW_DIR)/floorplan.odb): $(FLOW_DIR)/floorplan.odb
$(call hash,$(FLOW_DIR)/pdn.odb): $(FLOW_DIR)/pdn.odb
$(call hash,$(FLOW_DIR)/scan.odb): $(FLOW_DIR)/scan.odb

# layout picture, drawn by OpenROAD from the placed DEF
export PICTURE := runs/layout.png
picture: $(PICTURE)
$(PICTURE): $(FLOW_DIR)/place.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(call run,QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl,picture)

# Continuous integration: the function checks, the flow as far as it goes
# and the checks of what it built. Every step runs, and any that fails or
# cannot run fails CI.
CI_DIR := $(BUILD)/ci
CI_THREADS := 4
SIGNOFF_RUN := signoff run signoff/pcc.toml -j $(CI_THREADS) -D flow_dir=$(FLOW_DIR) -D synth_dir=$(SYNTH_DIR)
CHECK_FLOORPLAN := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the tools' other make includes
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

.PHONY: ci ci-function ci-mutants ci-flow ci-early ci-equiv ci-floorplan ci-floorplan-case
ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) -k ci-flow ci-function ci-mutants ci-early ci-equiv ci-floorplan ci-floorplan-case \
	  THREADS=$(CI_THREADS)

ci-flow:
	$(MAKE) place

ci-function: $(FLOW_DIR)/pdn.odb
	$(SIGNOFF_RUN) --only lock,design,bench --out $(CI_DIR)/function

ci-mutants: $(FLOW_DIR)/pdn.odb
	$(SIGNOFF_RUN) --only mutants --out $(CI_DIR)/mutants

ci-early: $(FLOW_DIR)/place.odb
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/place.def --out $(CI_DIR)/early

ci-equiv: $(NETLIST)
	$(EQUIV_RUN) $(CI_DIR)/equiv

ci-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DEF=$(FLOW_DIR)/place.def CHECK_PENDING=signoff/pending \
	  $(CHECK_FLOORPLAN) > $(CI_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(CI_DIR)/floorplan.log; exit $$status

# The check must fail on a pin on the wrong edge, and name that pin alone.
ci-floorplan-case: $(MACRO_LEFS)
	@if CHECK_DEF=tests/cases/pin_on_wrong_edge.def NETLIST=/dev/null \
	  $(CHECK_FLOORPLAN) > $(CI_DIR)/floorplan_case.log 2>&1; then \
	  echo "the floorplan check passed tests/cases/pin_on_wrong_edge.def"; exit 1; fi
	grep -x 'FAIL pins: 6 pins, misplaced: sample_i\[3\] on south (wanted west)' $(CI_DIR)/floorplan_case.log
