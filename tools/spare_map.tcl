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

# Built for area unless a period is given: every gate of the patch takes a
# spare cell, and fewer gates sit closer together.
if {[info exists env(METAL_MAP_PERIOD)] && $env(METAL_MAP_PERIOD) ne ""} {
  synthesize -period $env(METAL_MAP_PERIOD)
} else {
  synthesize -goal area
}
write_netlist -flat $out/patch.v
report_cell_usage > $out/cells.rpt
