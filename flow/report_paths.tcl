# worst paths along the strip, through the macros and from the scan enable at
# one corner and mode, on a routed layout with its extracted wires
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

# the long paths of the strip: the union chains, the chunk broadcast, and
# advance and the core reset to the stages' gates and macro selects
proc registers { pattern } {
  return [get_pins -quiet -hierarchical $pattern]
}
set lane_words [registers {g_pair*.u_lane.e4_word*/CLK}]
set residual [registers {u_resid.e5_resid*/D}]
set ingress [registers {u_ingress.e1_*/CLK}]
set broadcast [registers {g_pair*.u_pair.e2_*/D}]
set advance [registers {u_egress.advance*/CLK}]
set core_reset [registers {u_core_reset_sync.second_stage*/CLK}]
foreach {name pins} [list "lane E4" $lane_words "residual E5" $residual "E1" $ingress "E2" $broadcast \
    advance $advance "core reset" $core_reset] {
  if { [llength $pins] == 0 } {
    error "no $name register found"
  }
}

set report [open $::env(PATHS_REPORT) w]
foreach {title side args} [list \
    "union chains, setup" max [list -from $lane_words -to $residual] \
    "broadcast, setup" max [list -from $ingress -to $broadcast] \
    "advance, setup" max [list -from $advance] \
    "core reset, setup" max [list -from $core_reset] \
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
