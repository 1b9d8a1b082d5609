# worst paths through the cells of the ECO, and worst of all, at one corner
# and mode, on the sign-off run's layout and extracted wires
read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)

# names as the timer matches them, brackets escaped once
set cells {}
set count 0
set listing [open $::env(ECO_CELLS)]
while { [gets $listing line] >= 0 } {
  set name [string map {\\ {}} [lindex [split $line] 0]]
  regsub -all {([][])} $name {\\\1} name
  set cell [get_cells -quiet $name]
  if { [llength $cell] != 1 } {
    error "cell $name of the listing not found"
  }
  lappend cells $cell
  incr count
}
close $listing
set pins [get_pins -of_objects $cells]

set report [open $::env(PATHS_REPORT) w]
foreach {title side args} [list \
    "new cells, setup" max [list -through $pins] \
    "new cells, hold" min [list -through $pins] \
    "all paths, setup" max {} \
    "all paths, hold" min {}] {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $report [format "%-18s none timed" $title]
    continue
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if { [get_property $other slack] < [get_property $path slack] } {
      set path $other
    }
  }
  puts $report [format "%-18s %9.1f ps  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
