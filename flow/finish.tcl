# Filler cells and the final database and DEF of pcc
source flow/setup.tcl
read_db $::env(FLOW_DIR)/eco.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# checkpoint, with the DEF for sign-off and the stream
write_db $::env(FLOW_DIR)/$::env(TOP).odb
write_def $::env(FLOW_DIR)/$::env(TOP).def
