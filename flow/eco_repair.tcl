source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BFE_FLOW_DIR)/stage_reports.tcl
source $::env(BFE_FLOW_DIR)/eco_place.tcl
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(BFE_ECO_SPEF)
}
report_stage eco_3_repair_before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set setup_worst [worst_slack -max -corner slow]
set hold_worst [expr { min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) }]
utl::info FLW 1020 "After the change: setup worst [format %.1f $setup_worst] ps, hold worst [format %.1f $hold_worst] ps."

# Repair buffers must fit the even gaps that the released cells leave, so
# cells of odd width are kept out of this repair.
if { $setup_worst < 0 || $hold_worst < $::env(BFE_ECO_HOLD_MARGIN) } {
  set site [eco_site_width]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { ([$master getWidth] / $site) % 2 != 0 } {
        set_dont_use [get_lib_cells -quiet */[$master getName]]
      }
    }
  }
  # released cells keep their masters as well as their places
  set start_cells [open $::env(BFE_ECO_START_CELLS)]
  set released [dict create]
  while { [gets $start_cells name] >= 0 } {
    dict set released $name 1
  }
  close $start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if { [dict exists $released [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  if { $setup_worst < 0 } {
    repair_timing -setup -setup_margin 0 -hold_margin $::env(BFE_ECO_HOLD_MARGIN) -repair_tns 100
  }
  if { $hold_worst < $::env(BFE_ECO_HOLD_MARGIN) } {
    repair_timing -hold -setup_margin 0 -hold_margin $::env(BFE_ECO_HOLD_MARGIN) {*}[hold_repair_options]
  }

  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend added $inst
    }
  }
  set targets {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    lappend targets [list $inst $x $y]
  }
  eco_legalize $targets
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }

  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  utl::info FLW 1021 "Repair added [llength $added] cells; routing [eco_clear_wires [lsort -unique $nets]] nets again."
  set listing [open $::env(REPORTS_DIR)/eco_cells.rpt a]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  close $listing
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_3_repair_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_3_repair_antennas.rpt
  if { ![design_is_routed] } {
    utl::error FLW 1022 "nets are left unrouted after the repair"
  }
} else {
  utl::info FLW 1023 "No repair: setup and hold meet their margins."
}

check_placement -verbose -disallow_one_site_gaps -report_file_name $::env(REPORTS_DIR)/eco_3_repair_placement.rpt
write_db $::env(RESULTS_DIR)/5_3_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
extract_wires $::env(RESULTS_DIR)/5_3_eco.spef
report_stage 5_3_eco
