source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BFE_FLOW_DIR)/stage_reports.tcl
source $::env(BFE_FLOW_DIR)/gap_parity.tcl
set_propagated_clock [all_clocks]

# layers
# The macros block M1 to M4, so the strip's long wires cross them on M5 to M7,
# and the rows keep most of M2 for pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# The union chains and the chunk broadcast cross up to 300 um of the strip,
# so nets go by slack and resistance when layers are chosen.
set route_args [list -critical_nets_percentage 30 -resistance_aware]

pin_access
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_initial

# repair on routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$route_args
estimate_parasitics -global_routing

repair_timing_helper -setup

# The global routes overstate the clock tree's wires: the latency at the far
# end of the strip reads 80 to 116 ps more on them than on the extracted layout,
# while the placement estimate comes within 4 ps of it. Hold, which the tree's
# skew decides, is therefore judged and repaired on the placement estimate.
estimate_parasitics -placement
report_gate_arrivals $::env(REPORTS_DIR)/5_1_grt_gate_arrivals.rpt
report_hold_classes $::env(REPORTS_DIR)/5_1_grt_hold_classes.rpt $::env(HOLD_SLACK_MARGIN)
repair_timing_helper -hold {*}[hold_repair_options]
report_hold_buffers $::env(REPORTS_DIR)/5_1_grt_hold_buffers.rpt
global_route -start_incremental
detailed_placement
close_odd_gaps
global_route -end_incremental {*}$route_args \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion_repaired.rpt
estimate_parasitics -global_routing

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
report_stage 5_1_grt

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
