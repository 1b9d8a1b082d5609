# hold slack of the worst endpoints at one corner, timed as sign-off times
# them: its layout and parasitics, that corner alone, the mode's constraints
read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)

set paths [find_timing_paths -path_delay min -group_path_count $::env(HOLD_ENDPOINTS) -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if { [llength $paths] == 0 } {
  error "no hold path timed"
}
set report [open $::env(HOLD_REPORT) w]
puts $report "endpoint,slack_ps"
foreach path $paths {
  puts $report "[get_full_name [get_property $path endpoint]],[format %.2f [get_property $path slack]]"
}
close $report
