# Equivalence of a netlist with the RTL, proved by eqcheck against a
# reference that synthesis writes from the RTL; the output folder follows.
EQUIV_RUN = tools/eqcheck.sh $(NETLIST) $(SYNTH_DIR)/stages

# The routed netlist is written from the final DEF. Its scan outputs carry
# the chains, which the RTL ties low, so they come off both sides.
EQUIV_ROUTED_RUN = tools/eqcheck.sh $(SCAN_SHIFT_NETLIST) $(SYNTH_DIR)/stages $(1) scan_out
