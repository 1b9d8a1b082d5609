# The router's extraction gives vias no resistance, and read clock paths with
# long via stacks up to 6 ps faster than the sign-off extraction. This one
# runs in the open timer's tool, where the cut layers take the platform's via
# figures (given in kilohms).
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set cuts 0
set rc_script [open $::env(EXTRACT_RC_SCRIPT)]
foreach line [split [read $rc_script] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
    set cut [[ord::get_db_tech] findLayer $layer]
    if { $cut eq "NULL" } {
      error "no layer $layer in the technology"
    }
    $cut setResistance [expr { $kilohms * 1000.0 }]
    incr cuts
  }
}
close $rc_script
if { $cuts == 0 } {
  error "no via resistance in $::env(EXTRACT_RC_SCRIPT)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
