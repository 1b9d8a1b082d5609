# hold slack of the worst endpoints at the fast corner of the final layout,
# timed as the routed ECO times them: the stage constraints with the ports
# against each corner's reference register, both corners in one session, and
# an extraction with via resistance
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BFE_FLOW_DIR)/port_reference.tcl
set stage_sdc [without_port_delays 5_2_route.sdc 6_hold_eco_view.sdc]
load_design 6_final.odb $stage_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
time_ports_per_corner $::env(REPORTS_DIR)/6_hold_eco_view_ports.rpt

set paths [find_timing_paths -path_delay min -corner fast -group_path_count $::env(HOLD_ENDPOINTS) \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if { [llength $paths] == 0 } {
  utl::error FLW 961 "no hold path timed"
}
set report [open $::env(HOLD_REPORT) w]
puts $report "endpoint,slack_ps"
foreach path $paths {
  puts $report "[get_full_name [get_property $path endpoint]],[format %.2f [get_property $path slack]]"
}
close $report
