# Equivalence of the synthesized netlist with the RTL, proved by eqcheck
# against a reference that synthesis writes from the RTL; the output folder
# is the last argument.
EQUIV_RUN = tools/eqcheck.sh $(NETLIST) $(SYNTH_DIR)/stages
