# Extracted wires of a routed stage: max RC at the slow corner and min RC at
# the fast one, as sign-off reads them. The timer takes extraction only
# through SPEF.
foreach {corner rules} [list slow $::env(RC_RULES_MAX) fast $::env(RC_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FLOW_DIR)/$::extract_stage.$corner.spef
  read_spef -corner $corner $::env(FLOW_DIR)/$::extract_stage.$corner.spef
}
