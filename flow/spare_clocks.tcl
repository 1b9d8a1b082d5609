# clock arrival of every register at both corners on the final layout, for
# the spare flops' place in the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPARE_CLOCKS_SPEF)
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_CLOCKS_REPORT) w]
puts $report "clock,corner,register,x_um,y_um,arrival_ps"
foreach clock {core_clk reg_clk} {
  # ::clock_arrival::sinks is a procedure of the sign-off's SDC helper that
  # its help does not document (see flow/port_reference.tcl)
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set box [$inst getBBox]
      puts $report [format "%s,%s,%s,%.3f,%.3f,%.2f" $clock $corner [get_full_name [get_cells -of_objects $pin]] \
        [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $time]
    }
  }
}
close $report
