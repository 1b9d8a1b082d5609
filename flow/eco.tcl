source $::env(SCRIPTS_DIR)/load.tcl

# where the level asks for it, the ports are timed as sign-off times them,
# once the routed clocks are balanced (flow/port_reference.tcl)
set port_reference [expr { [info exists ::env(BFE_ECO_PORT_REFERENCE)] && $::env(BFE_ECO_PORT_REFERENCE) }]
set stage_sdc 5_2_route.sdc
if { $port_reference } {
  source $::env(BFE_FLOW_DIR)/port_reference.tcl
  set stage_sdc [without_port_delays 5_2_route.sdc 5_3_eco_stage.sdc]
}
load_design 5_2_route.odb $stage_sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BFE_FLOW_DIR)/stage_reports.tcl
source $::env(BFE_FLOW_DIR)/gap_parity.tcl
set_propagated_clock [all_clocks]

# The routed wires come from an extraction that gives the vias their
# resistance, as the sign-off extraction does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BFE_ECO_SPEF)
}
if { !$port_reference } {
  report_stage 5_3_eco_before
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Cells that stand keep their places: they are locked while the new ones are
# legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# egress clock balance, where the level asks for it
if { [info exists ::env(BFE_EGRESS_BALANCE)] && $::env(BFE_EGRESS_BALANCE) } {
  source $::env(BFE_FLOW_DIR)/egress_balance.tcl
  if { [info exists ::env(BFE_INGRESS_LEAD)] } {
    source $::env(BFE_FLOW_DIR)/ingress_balance.tcl
  }
}
if { $port_reference } {
  time_ports_per_corner $::env(REPORTS_DIR)/5_3_eco_port_reference.rpt
  report_stage 5_3_eco_before
}

# Hold and setup left by routing are judged on extracted wires, and only a
# clock group that misses is repaired.
set setup_misses 0
dict for {group slack} [group_slacks max slow] {
  if { $group in [lmap clock [all_clocks] { get_name $clock }] && $slack < 0 } {
    incr setup_misses
  }
}
set hold_worst [expr { min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) }]
utl::info FLW 973 "Routed layout: $setup_misses clock groups miss setup, hold worst [format %.1f $hold_worst] ps."

# Where the level sets a setup margin, hold buffers may not take setup below
# it, and setup is repaired back to it afterwards.
set setup_margin 0
if { [info exists ::env(BFE_ECO_SETUP_MARGIN)] } {
  set setup_margin $::env(BFE_ECO_SETUP_MARGIN)
}

global_route -start_incremental
if { $setup_misses > 0 } {
  repair_timing -setup -setup_margin 0 -hold_margin $::env(BFE_ECO_HOLD_MARGIN) -repair_tns 100
}
if { $hold_worst < $::env(BFE_ECO_HOLD_MARGIN) } {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(BFE_ECO_HOLD_MARGIN) {*}[hold_repair_options]
}
if { $setup_margin > 0 && [worst_slack -max -corner slow] < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -hold_margin $::env(BFE_ECO_HOLD_MARGIN) -repair_tns 100
}

# hold of the worst endpoints at the fast corner as the repair leaves them,
# before the new cells are routed, to compare with sign-off's reading
set repaired [open $::env(REPORTS_DIR)/5_3_eco_hold_repaired.csv w]
puts $repaired "endpoint,slack_ps"
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  puts $repaired "[get_full_name [get_property $path endpoint]],[format %.2f [get_property $path slack]]"
}
close $repaired

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
close_odd_gaps

# nets at new, resized or moved cells lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
utl::info FLW 971 "Rerouting $touched nets at new, resized or moved cells."
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.rpt
if { ![design_is_routed] } {
  utl::error FLW 972 "nets are left unrouted after the ECO"
}

write_db $::env(RESULTS_DIR)/5_3_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc

extract_wires $::env(RESULTS_DIR)/5_3_eco.spef
report_stage 5_3_eco
