# worst paths through the macros and from the scan enable at one corner and
# mode, on a routed layout with its extracted wires
read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)

set macros [get_cells -filter "ref_name == fakeram7_256x256" *]
if { [llength $macros] == 0 } {
  error "no macro found"
}
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set input_pins [get_pins -of_objects $macros -filter "direction == input"]

set report [open $::env(PATHS_REPORT) w]
foreach {title side args} [list \
    "read, setup" max [list -from $read_pins] \
    "write, setup" max [list -to $input_pins] \
    "macro inputs, hold" min [list -to $input_pins] \
    "read data, hold" min [list -from $read_pins] \
    "scan enable, setup" max [list -from [get_ports scan_en]] \
    "scan enable, hold" min [list -from [get_ports scan_en]]] {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $report [format "%-20s none timed" $title]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-20s %9.1f ps  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
