# Picture of the layout, drawn from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are too small to draw at this scale, so the picture shows the
# placement density in 40 um bins over the macro outlines, without metal.
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width 700 {*}$options \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture was written to $::env(PICTURE)"
}
