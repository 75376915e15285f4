# Metal-only ECO on release 1.4's final layout: the fix is mapped onto the
# spare cells, they take new connections, and only the nets whose pins
# changed are routed again. A fix is a folder with its fix.mk, named by
# METAL_FIX; release 1.5's is eco/status. With METAL_FIX empty, only the
# checks' bad cases run, on the base.

METAL_FIX ?= eco/status
ifneq ($(METAL_FIX),)
include $(METAL_FIX)/fix.mk
endif

METAL_DIR ?= $(BUILD)/metal
METAL_BASE_DEF ?= $(BASE_DEF)
METAL_BASE_DB ?= $(BASE_DB)
METAL_BASE_SUM ?= eco/base_def.sha256
METAL_MAP_DIR := $(METAL_DIR)/map
METAL_PATCH ?= $(METAL_DIR)/connections.txt
METAL_SYNTH := $(METAL_DIR)/synth/$(TOP).v
METAL_HASH := $(METAL_DIR)/hash
METAL_LOGS := $(METAL_DIR)/logs
METAL_REPORTS := $(METAL_DIR)/reports

# The patch is mapped onto the cells of the spare clusters. A flop is
# mapped to a plain flop and then takes a spare scan flop.
SPARE_GATES := nand2_1 nor2_1 and2_1 or2_1 inv_2 inv_8 buf_2 mux2_1 xor2_1
SPARE_KINDS := $(SPARE_GATES:%=sky130_fd_sc_hd__%) sky130_fd_sc_hd__dfxtp_1
METAL_REACH := 1500
# searches of the spare placement, side by side, of which the best is kept
METAL_STARTS := 8
METAL_MAP_PERIOD :=

METAL_BASE_OK := $(METAL_DIR)/base_def.ok
METAL_PATCHED_DEF := $(METAL_DIR)/patch.def
METAL_NETS := $(METAL_DIR)/nets.txt
METAL_ROUTED_DEF := $(METAL_DIR)/route.def
METAL_TOUCHED := $(METAL_REPORTS)/metal_touched.rpt

.PHONY: metal-map metal-taps metal-assign metal-patch metal-route metal-report metal-cases
metal-map: $(METAL_MAP_DIR)/patch.v
metal-taps: $(METAL_DIR)/taps.json
metal-assign: $(METAL_PATCH)
metal-patch: $(METAL_PATCHED_DEF)
metal-route: $(METAL_ROUTED_DEF)
metal-report: $(METAL_TOUCHED)
	@head -n 1 $<

# A stage's log goes to the metal ECO's logs, with its wall time in times.txt.
metal_run = @mkdir -p $(METAL_LOGS); start=$$(date +%s); \
  $(1) > $(METAL_LOGS)/$(2).log 2>&1 || { tail -n 20 $(METAL_LOGS)/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(METAL_LOGS)/times.txt

# content hashes, as for the flow, in the metal ECO's own folder
metal_hash = $(patsubst %,$(METAL_HASH)/%.sha,$(1))

$(METAL_HASH)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_HASH)/%.vars: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach v,$(metal_$*_SETTINGS),'$(v)=$($(v))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(METAL_HASH)/%.sha $(METAL_HASH)/%.vars

# patch RTL onto the spare cells' kinds
metal_map_SETTINGS := METAL_TOP METAL_RTL METAL_DEFINES SPARE_KINDS METAL_MAP_PERIOD SLOW_LIB TOOL_VERSIONS
$(METAL_MAP_DIR)/patch.v: $(call metal_hash,$(METAL_RTL) tools/spare_map.tcl) $(METAL_HASH)/map.vars
	@test -n "$(METAL_FIX)" || { echo "metal: no fix is given (METAL_FIX names its folder)"; exit 1; }
	@mkdir -p $(@D)
	$(call metal_run,METAL_MAP_DIR=$(METAL_MAP_DIR) METAL_TOP=$(METAL_TOP) METAL_RTL="$(METAL_RTL)" \
	  METAL_DEFINES="$(METAL_DEFINES)" SPARE_KINDS="$(SPARE_KINDS)" METAL_MAP_PERIOD=$(METAL_MAP_PERIOD) \
	  $(METAL_MAP_RUN),map)
	@sed -n '/cells$$/,/^$$/p' $(METAL_MAP_DIR)/cells.rpt

# base nets for the patch's ports
METAL_VIEWS ?= $(BASE_VIEWS)
METAL_LIBERTY := $(SLOW_LIB) $(MACROS:%=$(METAL_VIEWS)/%.lib)
METAL_LEF := $(SC_LEF) $(MACROS:%=$(METAL_VIEWS)/%.lef)
$(METAL_DIR)/taps.json: $(call metal_hash,$(METAL_BASE_DEF) $(METAL_FIX)/taps.txt eco/metal_taps.py eco/metal_netlist.py eco/cones.py)
	$(call metal_run,python3 -B eco/metal_taps.py --base $(METAL_BASE_DEF) --taps $(METAL_FIX)/taps.txt \
	  --liberty $(METAL_LIBERTY) --lef $(METAL_LEF) --out $@,taps)
	@cat $(METAL_LOGS)/taps.log

# spare cells for the patch's cells, and the connection file
metal_assign_SETTINGS := METAL_REACH METAL_STARTS
$(METAL_PATCH): $(call metal_hash,$(METAL_MAP_DIR)/patch.v $(METAL_DIR)/taps.json $(METAL_BASE_DEF) \
                        eco/metal_assign.py) $(METAL_HASH)/assign.vars
	@mkdir -p $(METAL_REPORTS)
	$(call metal_run,PYTHONHASHSEED=0 python3 -B eco/metal_assign.py --patch $(METAL_MAP_DIR)/patch.v --taps $(METAL_DIR)/taps.json \
	  --def $(METAL_BASE_DEF) --liberty $(METAL_LIBERTY) --lef $(METAL_LEF) --reach $(METAL_REACH) \
	  --starts $(METAL_STARTS) --out $@ --report $(METAL_REPORTS)/spares_used.rpt,assign)
	@cat $(METAL_LOGS)/assign.log

$(call metal_hash,$(METAL_MAP_DIR)/patch.v): $(METAL_MAP_DIR)/patch.v
$(call metal_hash,$(METAL_PATCH)): $(METAL_PATCH)
$(call metal_hash,$(METAL_DIR)/taps.json): $(METAL_DIR)/taps.json

# The patch goes into the signed-off layout only.
$(METAL_BASE_OK): $(call metal_hash,$(METAL_BASE_DEF)) $(METAL_BASE_SUM) eco/base_check.sh
	@eco/base_check.sh $(METAL_BASE_DEF) $(METAL_BASE_SUM)
	@mkdir -p $(@D)
	@cp $< $@

# new connections, and the changed nets without their wires
metal_patch_SETTINGS := THREADS TOOL_VERSIONS
$(METAL_PATCHED_DEF): $(call metal_hash,$(METAL_BASE_DB) $(METAL_PATCH) eco/metal_patch.tcl) \
                      $(METAL_HASH)/patch.vars $(METAL_BASE_OK)
	$(call metal_run,METAL_BASE_DB=$(METAL_BASE_DB) METAL_PATCH=$(METAL_PATCH) METAL_NETS=$(METAL_NETS) \
	  METAL_PATCHED_DEF=$@ $(PNR_RUN) eco/metal_patch.tcl,patch)
	@grep '^Metal patch' $(METAL_LOGS)/patch.log

$(METAL_NETS): $(METAL_PATCHED_DEF)

# the changed nets routed on met1 to met4, every other wire held
metal_route_SETTINGS := THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED METAL_ROUTE_OPTIONS TOOL_VERSIONS
$(METAL_ROUTED_DEF): $(call metal_hash,$(METAL_PATCHED_DEF) $(METAL_NETS) eco/metal_route.tcl $(TECH_LEF) \
                       $(METAL_LEF)) $(METAL_HASH)/route.vars
	@mkdir -p $(METAL_REPORTS)
	$(call metal_run,MACRO_LEFS="$(MACROS:%=$(METAL_VIEWS)/%.lef)" METAL_ROUTE_OPTIONS="$(METAL_ROUTE_OPTIONS)" \
	  METAL_PATCHED_DEF=$(METAL_PATCHED_DEF) METAL_NETS=$(METAL_NETS) \
	  METAL_SCRATCH_DEF=$(METAL_DIR)/scratch.def METAL_ROUTED_DEF=$@ METAL_REPORTS=$(METAL_REPORTS) \
	  $(PNR_RUN) eco/metal_route.tcl,route)
	@grep -E '^(Metal route|Router|DRC|Antenna)' $(METAL_LOGS)/route.log

$(call metal_hash,$(METAL_PATCHED_DEF) $(METAL_NETS)): $(METAL_PATCHED_DEF)
$(call metal_hash,$(METAL_ROUTED_DEF)): $(METAL_ROUTED_DEF)

# cells, wiring and connections against the base
$(METAL_TOUCHED): $(call metal_hash,$(METAL_BASE_DEF) $(METAL_ROUTED_DEF) $(METAL_NETS) eco/metal_check.py \
                    eco/def_reader.py)
	@mkdir -p $(METAL_REPORTS)
	$(call metal_run,python3 -B eco/metal_check.py --base $(METAL_BASE_DEF) --routed $(METAL_ROUTED_DEF) \
	  --nets $(METAL_NETS) --top-layer $(MAX_ROUTING_LAYER) --report $@,check)
	@cat $(METAL_LOGS)/check.log

# The check must fail on the routed DEF with one cell moved by a site, and
# with one wire of an unchanged net moved by a track. The patch step must
# stop on a pin of a cell that is not a spare, on an unknown cell, pin or
# net, on a spare output driving a base net, on a net with two drivers, on
# a spare input left open, and on a spare pin taken off a base net that is
# not a tie net.
METAL_CASES := $(METAL_DIR)/cases
METAL_CASE_DEF := $(if $(METAL_FIX),$(METAL_ROUTED_DEF),$(METAL_BASE_DEF))
METAL_CASE_NETS := $(if $(METAL_FIX),$(METAL_NETS),$(METAL_CASES)/no_nets.txt)
metal_case = $(METAL_CASES)/$(1).patch
metal_refused = echo "metal patch on $(call metal_case,$(1)):"; \
  if METAL_BASE_DB=$(METAL_BASE_DB) METAL_PATCH=$(call metal_case,$(1)) METAL_NETS=$(METAL_CASES)/$(1).nets \
    METAL_PATCHED_DEF=$(METAL_CASES)/$(1).def $(PNR_RUN) eco/metal_patch.tcl > $(METAL_CASES)/$(1).log 2>&1; then \
    echo "metal patch applied $(1).patch"; exit 1; fi; \
  grep -F '$(2)' $(METAL_CASES)/$(1).log || { tail -n 5 $(METAL_CASES)/$(1).log; exit 1; }

metal-cases: $(if $(METAL_FIX),$(METAL_TOUCHED),$(METAL_BASE_OK))
	@rm -rf $(METAL_CASES)
	@mkdir -p $(METAL_CASES)
	@touch $(METAL_CASES)/no_nets.txt
	@echo "metal check on $(METAL_CASE_DEF) as it stands:"
	@python3 -B eco/metal_check.py --base $(METAL_BASE_DEF) --routed $(METAL_CASE_DEF) --nets $(METAL_CASE_NETS) \
	  --report $(METAL_CASES)/as_built.rpt > $(METAL_CASES)/as_built.log || { cat $(METAL_CASES)/as_built.log; exit 1; }
	@cat $(METAL_CASES)/as_built.log
	@awk '/^COMPONENTS / { inside = 1; print; next } \
	  inside && !done && /^    - .* \+ PLACED \( / { $$7 += 460; done = 1; print "    " $$0; next } \
	  { print }' $(METAL_CASE_DEF) > $(METAL_CASES)/moved_cell.def
	@echo "metal check on the routed DEF with its first placed cell moved by a site:"
	@if python3 -B eco/metal_check.py --base $(METAL_BASE_DEF) --routed $(METAL_CASES)/moved_cell.def \
	  --nets $(METAL_CASE_NETS) --report $(METAL_CASES)/moved_cell.rpt > $(METAL_CASES)/moved_cell.log; then \
	  echo "metal check passed a moved cell"; exit 1; fi
	@cat $(METAL_CASES)/moved_cell.log
	@grep -q '^metal check: cell .* moved$$' $(METAL_CASES)/moved_cell.log
	@awk 'FILENAME == ARGV[1] { changed[$$1] = 1; next } \
	  /^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	  inside && /^    - / { name = $$2 } \
	  inside && !done && !(name in changed) && /^      NEW met2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ { \
	    $$4 += 460; done = 1; print "      " $$0; next } \
	  { print }' $(METAL_CASE_NETS) $(METAL_CASE_DEF) > $(METAL_CASES)/moved_wire.def
	@echo "metal check on the routed DEF with a met2 wire of an unchanged net moved by a track:"
	@if python3 -B eco/metal_check.py --base $(METAL_BASE_DEF) --routed $(METAL_CASES)/moved_wire.def \
	  --nets $(METAL_CASE_NETS) --report $(METAL_CASES)/moved_wire.rpt > $(METAL_CASES)/moved_wire.log; then \
	  echo "metal check passed a moved wire"; exit 1; fi
	@cat $(METAL_CASES)/moved_wire.log
	@grep -q '^metal check: net .* has other wiring$$' $(METAL_CASES)/moved_wire.log
	@rm $(METAL_CASES)/moved_cell.def $(METAL_CASES)/moved_wire.def
	@printf 'connect u_clocks.u_sym_gate.u_cell GATE spare_c0_lo\n' > $(call metal_case,not_spare)
	@printf 'connect spare_c0_nand9 A spare_c0_lo\n' > $(call metal_case,unknown_cell)
	@printf 'connect spare_c0_nand2a Z spare_c0_lo\n' > $(call metal_case,unknown_pin)
	@printf 'connect spare_c0_nand2a A eco_nowhere\n' > $(call metal_case,unknown_net)
	@printf 'connect spare_c0_inv2 Y spare_c0_hi\n' > $(call metal_case,output_on_base)
	@printf 'net eco_case\nconnect spare_c0_inv2 Y eco_case\nconnect spare_c0_buf2 X eco_case\nconnect spare_c0_xor2 A eco_case\n' \
	  > $(call metal_case,two_drivers)
	@printf 'disconnect spare_c0_nand2a A\n' > $(call metal_case,open_input)
	@printf 'connect spare_c0_sdff CLK spare_c0_lo\n' > $(call metal_case,base_loses_pin)
	@$(call metal_refused,not_spare,is not a spare cell)
	@$(call metal_refused,unknown_cell,no instance spare_c0_nand9)
	@$(call metal_refused,unknown_pin,no pin Z on spare_c0_nand2a)
	@$(call metal_refused,unknown_net,no net eco_nowhere)
	@$(call metal_refused,output_on_base,may only drive a new net)
	@$(call metal_refused,two_drivers,net eco_case has 2 drivers)
	@$(call metal_refused,open_input,spare input spare_c0_nand2a/A is left floating)
	@$(call metal_refused,base_loses_pin,may only gain spare loads)

# The release's layout: the routed DEF, which keeps the base's fill, its
# stream, and the base's files that the checks read beside it
METAL_FLOW := $(METAL_DIR)/flow
METAL_FINAL_DEF := $(METAL_FLOW)/$(TOP).def
METAL_FINAL_GDS := $(METAL_FLOW)/$(TOP).gds
METAL_BASE_FLOW ?= $(BASE_FLOW)
METAL_KEPT := power_sources.toml scan_chains.txt reports/spares.rpt
.PHONY: metal-gds
metal-gds: $(METAL_FINAL_GDS)

$(METAL_FINAL_DEF): $(METAL_TOUCHED)
	@mkdir -p $(METAL_FLOW)/reports $(METAL_FLOW)/views
	@cmp -s $(METAL_ROUTED_DEF) $@ || cp $(METAL_ROUTED_DEF) $@
	@for file in $(METAL_KEPT) $(MACROS:%=views/%.lib) $(MACROS:%=views/%.lef); do \
	  cmp -s $(METAL_BASE_FLOW)/$$file $(METAL_FLOW)/$$file || cp $(METAL_BASE_FLOW)/$$file $(METAL_FLOW)/$$file || exit 1; done

metal_gds_SETTINGS := TOP TECH_LEF SC_LEF KLAYOUT_TECH GDS_FILES
$(METAL_FINAL_GDS): $(call metal_hash,$(METAL_FINAL_DEF) flow/gds.py) $(METAL_HASH)/gds.vars
	$(call metal_run,FINAL_DEF=$(METAL_FINAL_DEF) FINAL_GDS=$@ MACRO_LEFS="$(MACROS:%=$(METAL_FLOW)/views/%.lef)" \
	  klayout -zz -r flow/gds.py,gds)
	@grep '^Stream' $(METAL_LOGS)/gds.log

$(call metal_hash,$(METAL_FINAL_DEF)): $(METAL_FINAL_DEF)

# the place-and-route tool's database of the layout, for the hand-off views
METAL_FINAL_DB := $(METAL_FLOW)/$(TOP).odb
metal_db_SETTINGS := TOOL_VERSIONS
$(METAL_FINAL_DB): $(call metal_hash,$(METAL_FINAL_DEF) eco/metal_db.tcl) $(METAL_HASH)/db.vars
	$(call metal_run,METAL_FINAL_DEF=$(METAL_FINAL_DEF) METAL_FINAL_DB=$@ \
	  MACRO_LEFS="$(MACROS:%=$(METAL_FLOW)/views/%.lef)" $(PNR_RUN) eco/metal_db.tcl,db)

# Checks, views, tables and pictures of the release's layout: the flow's
# own targets run on its folder, which holds the base's macro views.
METAL_ON_LAYOUT := ECO_LAYOUT_RUN=1 FLOW_DIR=$(METAL_FLOW) REPORT_DIR=$(METAL_FLOW)/reports LOG_DIR=$(METAL_LOGS) \
  SPARE_USED=$(METAL_PATCH) -o $(METAL_FINAL_DB) -o $(METAL_FINAL_GDS)
.PHONY: metal-layout metal-handoff metal-clocks metal-spares metal-timing-tables metal-power-split metal-pictures
metal-layout: $(METAL_FINAL_GDS) $(METAL_FINAL_DB) $(METAL_TOUCHED) $(METAL_SYNTH)

metal-handoff: metal-layout
	$(MAKE) handoff $(METAL_ON_LAYOUT)

metal-clocks: metal-layout
	$(MAKE) signoff-clocks $(METAL_ON_LAYOUT)

metal-spares: metal-layout
	$(MAKE) spare-check $(METAL_ON_LAYOUT)

metal-timing-tables: metal-layout
	$(MAKE) timing-tables $(METAL_ON_LAYOUT)

metal-power-split: metal-layout
	$(MAKE) power-split $(METAL_ON_LAYOUT)

metal-pictures: metal-layout
	rm -f $(PICTURE) $(PICTURE_UNITS) $(PICTURE_CLOCKS)
	$(MAKE) picture $(METAL_ON_LAYOUT)

# Masks that the change draws anew: the release's stream against the base's,
# layer by layer, and every cell placement of the base layers compared
METAL_BASE_GDS ?= $(BASE_GDS)
METAL_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
.PHONY: metal-masks
metal-masks: $(METAL_REPORTS)/masks.rpt
	@tail -n 3 $<

$(METAL_REPORTS)/masks.rpt: $(call metal_hash,$(METAL_BASE_GDS) $(METAL_FINAL_GDS) eco/mask_diff.py)
	$(call metal_run,$(METAL_PYTHON) eco/mask_diff.py $(METAL_BASE_GDS) $(METAL_FINAL_GDS) --report $@ --threads 4,masks)

$(call metal_hash,$(METAL_FINAL_GDS)): $(METAL_FINAL_GDS)

# chains of the release's layout: the base's stitch, through the lockup
# latches, and a shift through every chain
METAL_SCAN := $(METAL_DIR)/scan
.PHONY: metal-scan
metal-scan: $(METAL_FINAL_DEF)
	$(call scan_order_check,$(METAL_FINAL_DEF),$(METAL_BASE_FLOW)/scan_chains.txt,$(METAL_SCAN),metal-scan)
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DEF=$(METAL_FINAL_DEF) SCAN_SHIFT_DIR=$(METAL_SCAN)/shift \
	  SCAN_SHIFT_CHAINS=$(METAL_FLOW)/scan_chains.txt CHECKS_DIR=$(METAL_DIR)/checks

# The change at synthesis level, the netlist that sign-off proves the layout
# against: release 1.2's synthesized netlist with the mapped patch merged in,
# on that netlist's own nets. A full synthesis of the head builds the
# datapath's multipliers anew, which the proof leaves undecided.
.PHONY: metal-synth
metal-synth: $(METAL_SYNTH)

$(METAL_DIR)/synth_taps.json: $(call metal_hash,$(BASE_NETLIST) $(METAL_FIX)/taps.txt eco/metal_taps.py eco/metal_netlist.py eco/cones.py)
	$(call metal_run,python3 -B eco/metal_taps.py --base $(BASE_NETLIST) --taps $(METAL_FIX)/taps.txt \
	  --liberty $(METAL_LIBERTY) --lef $(METAL_LEF) --out $@,synth_taps)
	@cat $(METAL_LOGS)/synth_taps.log

$(METAL_SYNTH): $(call metal_hash,$(BASE_NETLIST) $(METAL_MAP_DIR)/patch.v $(METAL_DIR)/synth_taps.json eco/metal_synth.py)
	@mkdir -p $(@D)
	$(call metal_run,python3 -B eco/metal_synth.py --base $(BASE_NETLIST) --patch $(METAL_MAP_DIR)/patch.v \
	  --taps $(METAL_DIR)/synth_taps.json --names $(METAL_NAMES) --out $@,synth)
	@cat $(METAL_LOGS)/synth.log

$(call metal_hash,$(METAL_DIR)/synth_taps.json): $(METAL_DIR)/synth_taps.json

# Output slew and load of the connected spares at each corner, on the
# parasitics of the last whole sign-off run of this layout
METAL_MARGINS := $(METAL_REPORTS)/spare_margins.txt
METAL_MARGIN_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: metal-spare-margins
metal-spare-margins: $(METAL_FINAL_DEF)
	@mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	@rm -f $(METAL_MARGINS)
	@for corner in $(METAL_MARGIN_CORNERS); do \
	  MARGIN_CORNER=$$corner MARGIN_DEF=$(METAL_FINAL_DEF) MARGIN_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef \
	    MARGIN_USED=$(METAL_PATCH) MACRO_LEFS="$(MACROS:%=$(METAL_FLOW)/views/%.lef)" \
	    MACRO_LIBS="$(MACROS:%=$(METAL_FLOW)/views/%.lib)" \
	    openroad -no_init -no_splash -exit scripts/spare_margins.tcl > $(METAL_LOGS)/margins_$$corner.log 2>&1; \
	  grep -q "^MARGINS DONE $$corner$$" $(METAL_LOGS)/margins_$$corner.log \
	    || { grep '^FAIL' $(METAL_LOGS)/margins_$$corner.log || tail -n 5 $(METAL_LOGS)/margins_$$corner.log; exit 1; }; \
	  grep '^SPARE ' $(METAL_LOGS)/margins_$$corner.log >> $(METAL_MARGINS).new; \
	done
	@awk '{ key = $$2; count[key]++; if ($$5 > worst[key]) { worst[key] = $$5; pin[key] = $$3; load[key] = $$7 } \
	  if ($$7 > heavy[key]) { heavy[key] = $$7; heavy_pin[key] = $$3 } } \
	  END { for (key in count) printf "%s: %d spare outputs, worst slew %.3f ns at %s (%.1f fF), heaviest load %.1f fF at %s\n", \
	    key, count[key], worst[key], pin[key], load[key], heavy[key], heavy_pin[key] }' $(METAL_MARGINS).new | sort
	@mv $(METAL_MARGINS).new $(METAL_MARGINS)
