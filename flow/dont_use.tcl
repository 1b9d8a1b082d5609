set_dont_use $::env(DONT_USE_CELLS)

# The revision field's tie cells and nets stay as synthesized, so that the
# floorplan's tie repair neither moves their loads nor renames them.
if { [info exists ::env(BFE_SPARE_REVISION)] } {
  set revision_ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $::env(BFE_SPARE_REVISION) [$inst getName]]
         && [string match TIE* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr revision_ties
    }
  }
  if { $revision_ties != 8 } {
    utl::error FLW 990 "found $revision_ties revision tie cells before the floorplan, not 8"
  }
}
