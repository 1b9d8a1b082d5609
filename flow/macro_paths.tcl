# worst paths through the macros at one corner, on a routed layout with its
# extracted wires: read data to E4 and E2 to the macro inputs for setup, and
# the macro inputs for hold
read_db $::env(MACRO_PATHS_ODB)
foreach lib $::env(MACRO_PATHS_LIBS) {
  read_liberty $lib
}
read_spef $::env(MACRO_PATHS_SPEF)
set ::clock_tree_built 1
source $::env(MACRO_PATHS_SDC)

set macros [get_cells -filter "ref_name == fakeram7_256x256" *]
if { [llength $macros] == 0 } {
  error "no macro found"
}
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set input_pins [get_pins -of_objects $macros -filter "direction == input"]

set report $::env(MACRO_PATHS_REPORT)
report_checks -path_delay max -from $read_pins -group_path_count 1 -digits 1 > $report
report_checks -path_delay max -to $input_pins -group_path_count 1 -digits 1 >> $report
report_checks -path_delay min -to $input_pins -group_path_count 1 -digits 1 >> $report
report_checks -path_delay min -from $read_pins -group_path_count 1 -digits 1 >> $report
