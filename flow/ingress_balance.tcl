# ingress clock balance on the routed tree, after the egress balance, whose
# procedures it uses

set ingress_buffer BUFx4_ASAP7_75t_L
set ingress_most 8
set ingress_lead $::env(BFE_INGRESS_LEAD)

set ingress_gates {}
foreach pin [get_fanout -from [get_ports {in_valid in_first in_last in_data[*] in_len[*] in_tbl[*]}] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if { [is_flop $cell] } {
    lappend ingress_gates [clock_gate_of [clock_pin_of $cell]]
  }
}
set ingress_gates [lsort -unique $ingress_gates]
if { [llength $ingress_gates] == 0 || "ungated" in $ingress_gates } {
  utl::error FLW 963 "the ingress registers are not all behind clock gates: $ingress_gates"
}

set groups [registers_by_gate core_clk]
set all_pins [concat {*}[dict values $groups]]
set report [open $::env(REPORTS_DIR)/5_3_eco_ingress_balance.rpt w]
puts $report [format "%-32s %9s %9s %9s %9s %8s" gate registers mean_ps lead_ps after_ps buffers]

# The ingress gates take their clock near the entry, so E1 and the framing and
# packet registers come out before the mean, which costs the ingress inputs
# setup and the port registers skew. Their gates get buffers until the lead is
# down to the level's setting, but no further, since every picosecond later
# costs the same inputs hold.
set index 0
foreach gate $ingress_gates {
  set pins [dict get $groups $gate]
  set target [mean_arrival $all_pins]
  set lead [expr { $target - [mean_arrival $pins] }]
  set first_lead $lead
  set count 0
  while { $lead > $ingress_lead && $count < $ingress_most } {
    set clock_pin [cell_pin [get_cells $gate] CLK]
    set box [[$block findInst $gate] getBBox]
    set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) - 0.3 }]]
    insert_buffer -buffer_cell $ingress_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location $location -buffer_name ingress_clock_buffer_$index -net_name ingress_clock_$index
    incr index
    incr count
    set target [mean_arrival $all_pins]
    set lead [expr { $target - [mean_arrival $pins] }]
  }
  puts $report [format "%-32s %9d %9.1f %9.1f %9.1f %8d" $gate [llength $pins] $target $first_lead $lead $count]
}
close $report
utl::info FLW 964 "Balanced [llength $ingress_gates] ingress clock gates with $index buffers on their clock inputs."
