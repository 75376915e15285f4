# Picture of the placed layout, drawn from the DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/place.def

# cells, macros and pins, without the grid and the names
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
