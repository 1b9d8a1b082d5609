# egress clock balance on the routed tree

set balance_tolerance 8.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_most 6

proc registers_by_gate { clock } {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || ![is_flop $cell] } {
      continue
    }
    dict lappend groups [clock_gate_of $pin] $pin
  }
  return $groups
}

proc mean_arrival { pins } {
  return [mean [lmap pin $pins { clock_arrival $pin slow late }]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set egress_gates {}
foreach pin [get_fanout -from [get_ports eg_ready] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if { [string match ICG* [get_property $cell ref_name]] } {
    lappend egress_gates [get_full_name $cell]
  }
}
set egress_gates [lsort -unique $egress_gates]
if { [llength $egress_gates] == 0 } {
  utl::error FLW 961 "no clock gate is enabled from eg_ready"
}

set groups [registers_by_gate core_clk]
set all_pins [concat {*}[dict values $groups]]
set report [open $::env(REPORTS_DIR)/5_3_eco_egress_balance.rpt w]
puts $report [format "%-32s %9s %9s %9s %9s %8s" gate registers mean_ps lead_ps after_ps buffers]

# The gates that eg_ready enables take their clock near the entry, so their
# registers come out early on the routed trunks, which costs hold at the egress
# pins and port register skew. Each gate gets buffers on its clock input until
# its registers, read late at SS, no longer lead the mean.
set index 0
foreach gate $egress_gates {
  set pins [dict get $groups $gate]
  set target [mean_arrival $all_pins]
  set lead [expr { $target - [mean_arrival $pins] }]
  set first_lead $lead
  set count 0
  while { $lead > $balance_tolerance && $count < $balance_most } {
    set clock_pin [cell_pin [get_cells $gate] CLK]
    set box [[$block findInst $gate] getBBox]
    set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) + 0.3 }]]
    insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location $location -buffer_name egress_clock_buffer_$index -net_name egress_clock_$index
    incr index
    incr count
    set target [mean_arrival $all_pins]
    set lead [expr { $target - [mean_arrival $pins] }]
  }
  puts $report [format "%-32s %9d %9.1f %9.1f %9.1f %8d" $gate [llength $pins] $target $first_lead $lead $count]
}
close $report
utl::info FLW 962 "Balanced [llength $egress_gates] egress clock gates with $index buffers on their clock inputs."
