# Equivalence proofs of the clock gate mutants that only scan_en reaches

GATE_PROOF_DIR ?= $(CHECKS_DIR)/gate_proofs
GATE_PROOF_LIST := tests/mutants/gate_proofs.txt
GATE_PROOF_THREADS := 4

# The mutated copy is synthesized by the flow's own script and its netlist
# proved against a reference written from the RTL as it stands, with scan_en
# held at 0 as in ci-equiv.
# $(1): mutant, $(2): folder
gate_proof_synth = python3 tests/mutants/apply_mutant.py $(GATE_PROOF_LIST) $(1) $(2)/tree && \
  mkdir -p $(2)/synth && \
  SYNTH_DIR=$(2)/synth RTL_FILES="$(RTL_FILES:%=$(2)/tree/%)" THREADS=$(GATE_PROOF_THREADS) \
  $(SYNTH_RUN) > $(2)/synth.log 2>&1 && test -s $(2)/synth/$(TOP).v
gate_proof_equiv = tools/eqcheck.sh $(2)/synth/$(TOP).v $(2)/synth/stages $(2)/equiv > $(2)/equiv.log 2>&1

.PHONY: gate-mutant-proofs
gate-mutant-proofs: $(MACRO_LIBS) $(MACRO_LEFS)
	@names=$$(python3 tests/mutants/apply_mutant.py $(GATE_PROOF_LIST)) || exit 1; \
	  test -n "$$names" || { echo "gate-mutant-proofs: no mutant in $(GATE_PROOF_LIST)"; exit 1; }; \
	  failed=0; \
	  for name in $$names; do \
	    folder=$(GATE_PROOF_DIR)/$$name; rm -rf $$folder; mkdir -p $$folder; \
	    start=$$(date +%s); \
	    if { $(call gate_proof_synth,$$name,$$folder); }; then :; else \
	      echo "gate-mutant-proofs: $$name not synthesized in $$(( $$(date +%s) - start )) s, see $$folder/synth.log"; \
	      tail -n 5 $$folder/synth.log; failed=1; continue; \
	    fi; \
	    middle=$$(date +%s); \
	    if $(call gate_proof_equiv,$$name,$$folder); then result=equal; else result="not proved equal"; failed=1; fi; \
	    end=$$(date +%s); \
	    sed 's/^/  /' $$folder/equiv.log; \
	    echo "gate-mutant-proofs: $$name $$result, synthesis $$(( middle - start )) s, proof $$(( end - middle )) s"; \
	  done; \
	  exit $$failed
