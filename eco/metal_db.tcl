# Database of the metal-only change's layout, read from its final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_FINAL_DEF)
write_db $::env(METAL_FINAL_DB)
