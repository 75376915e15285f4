# Hand-off views of the routed pcc
set top $::env(TOP)
set views $::env(HANDOFF_DIR)

# Sign-off holds scan_en at 0 in the func mode, and so do the views.
set ::clock_tree_built 1
set ::SIGNOFF_MODE 1

if {[info exists ::env(HANDOFF_CORNER)]} {
  # One corner a session. With several loaded, the fast view takes the slow
  # clock-to-output, which hides hold misses at the top.
  set corner $::env(HANDOFF_CORNER)
  set_thread_count $::env(THREADS)
  read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLOW_DIR)/$top.odb
  read_spef $views/${top}_$corner.spef

  # The model SDC has no set_driving_cell, which would add the input
  # driver's delay to every arc of the model.
  read_sdc $::env(HANDOFF_MODEL_SDC)
  report_wns
  report_tns
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
  exit
}

source flow/setup.tcl
read_db $::env(FLOW_DIR)/$top.odb

# abstract and netlist
set lef $views/$top.lef
write_abstract_lef -bloat_occupied_layers $lef
write_verilog $views/$top.v

# The abstract closes met5 over the whole block, though only the grid is
# there. We put the straps in its place, so the top can route met5 between
# them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps ""
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      append straps [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
set file [open $lef]
set text [read $file]
close $file
if {$straps eq "" || [regsub {(\n    LAYER met5 ;\n)     RECT [^\n]*\n} $text "\\1$straps" text] != 1} {
  error "no met5 grid or no single met5 obstruction in $lef"
}
set file [open $lef w]
puts -nonewline $file $text
close $file

# extracted wires of each corner
foreach {corner rules} $::env(HANDOFF_RC) {
  extract_parasitics -ext_model_file $rules
  write_spef $views/${top}_$corner.spef
}

# func mode as loaded on the routed layout, at the slow corner
read_spef $views/${top}_[lindex $::env(HANDOFF_RC) 0].spef
read_sdc $::env(FUNC_SDC)
write_sdc $views/${top}_func_routed.sdc
