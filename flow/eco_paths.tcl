# worst paths through the cells of the ECO, and worst of all, at one corner
# and mode, on the sign-off run's layout and extracted wires
read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)

set names {}
set listing [open $::env(ECO_CELLS)]
while { [gets $listing line] >= 0 } {
  lappend names [lindex [split $line] 0]
}
close $listing
set cells [get_cells $names]
if { [llength $cells] != [llength $names] } {
  error "[llength $names] cells listed, [llength $cells] found"
}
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
  puts $report [format "%-18s %9.1f ps  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
