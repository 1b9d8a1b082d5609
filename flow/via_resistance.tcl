# The extraction rules give the vias no resistance, which made clock paths
# with long via stacks up to 6 ps faster than in the sign-off extraction. The
# cut layers take the platform's via figures, given in kilohms.
proc set_via_resistance { rc_script } {
  set found 0
  set file [open $rc_script]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
      set cut [[ord::get_db_tech] findLayer $layer]
      if { $cut eq "NULL" } {
        error "set_via_resistance: no layer $layer in the technology"
      }
      $cut setResistance [expr { $kilohms * 1000.0 }]
      incr found
    }
  }
  close $file
  if { $found == 0 } {
    error "set_via_resistance: no via resistance in $rc_script"
  }
}
