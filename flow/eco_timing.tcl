# setup and hold of the changed layout at one corner, and the worst paths
# through each cell that the change connects
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
source $::env(TIMING_SDC)

set report [open $::env(TIMING_REPORT) w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "no $side path timed"
  }
  set path [lindex [lsort -command { apply {{a b} {
    expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 } }} } $paths] 0]
  puts $report [format "worst %s %9.1f ps  %s -> %s" $side [expr { [get_property $path slack] }] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# cells from the change's listings: name master x y
foreach listing $::env(TIMING_CELLS) {
  set file [open $listing]
  while { [gets $file line] >= 0 } {
    set name [lindex $line 0]
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $cell] == 0 } {
      error "no cell $name in the layout"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
        if { [llength $paths] == 0 } {
          puts $report [format "%-4s %-48s %9s" $side [get_full_name $pin] "untimed"]
          continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-4s %-48s %9.1f ps  %s -> %s" $side [get_full_name $pin] [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $file
}
close $report
