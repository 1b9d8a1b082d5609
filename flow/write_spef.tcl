read_db $::env(VIEWS_ODB)
if { ![design_is_routed] } {
  error "[file tail $::env(VIEWS_ODB)] is not routed, so it has no wires to extract"
}

# The platform's rules hold a single model, so the slow and fast files carry
# the same wires.
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SLOW_SPEF)
write_spef $::env(VIEWS_FAST_SPEF)
