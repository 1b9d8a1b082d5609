source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_fill.odb 5_3_eco.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BFE_FLOW_DIR)/stage_reports.tcl
set_propagated_clock [all_clocks]
global_connect

# the views are written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

extract_wires $::env(RESULTS_DIR)/6_final.spef
report_stage 6_final

# where the cells came from, and the hold buffers by what they serve
report_cell_origins $::env(REPORTS_DIR)/6_final_cell_origins.rpt
report_hold_buffers $::env(REPORTS_DIR)/6_final_hold_buffers.rpt
report_hold_classes $::env(REPORTS_DIR)/6_final_hold_classes.rpt 0
