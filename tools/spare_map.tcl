# Mapping of a metal-only patch onto the kinds of the base's spare cells
set out $env(METAL_MAP_DIR)
set_thread_count 1

read_liberty $env(SLOW_LIB)
set_dont_use {sky130_fd_sc_hd__*}
unset_dont_use $env(SPARE_KINDS)

set defines {}
foreach define $env(METAL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $env(METAL_TOP) {*}$defines {*}$env(METAL_RTL)

synthesize -goal area
write_netlist -flat $out/patch.v
report_cell_usage > $out/cells.rpt
