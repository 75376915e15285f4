# Verilog netlist of a stitched pcc layout, for the scan shift bench
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_SHIFT_DEF)
write_verilog $::env(SCAN_SHIFT_NETLIST)
