# Routed pcc at one corner, with its hand-off SPEF
proc load_routed {corner} {
  set_thread_count $::env(THREADS)
  read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/$::env(TOP).odb
  read_spef $::env(HANDOFF_DIR)/$::env(TOP)_$corner.spef
}
