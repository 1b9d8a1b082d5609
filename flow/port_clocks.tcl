# The port budgets count from the mean register arrival of core_clk, with 0 ps
# of hold on either side of the boundary, so an egress register that clocks
# early and an ingress register that clocks late each need a hold buffer on
# every bit. The tree balances gated branches only coarsely: at the fast
# corner the egress branches came 5 to 16 ps before the mean and the ingress
# branch up to 33 ps after it, differently from tree to tree. The egress
# branches cannot simply be moved after the mean, since the E5 registers of
# the lanes load the skid and E6 registers with no logic between them and
# clock at about the mean themselves. Each port gate is therefore moved onto
# the ungated tree net whose arrival brings its registers nearest a target: the
# egress branches 6 ps and the ingress branches 5 ps before the mean of the
# other registers. An egress branch that is still early gets buffers between
# that net and its gate.
set egress_offset -6.0
set ingress_offset -5.0
set retap_cost_per_um 0.1
set retap_tries 8
set retap_tolerance 3.0
set delay_buffer BUFx2_ASAP7_75t_L
set delay_buffers_most 6
set sample_size 64

proc tree_root_of { pin } {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if { [info exists ::root_of_net($name)] } {
    return $::root_of_net($name)
  }
  set root ""
  set ports [get_ports -quiet -of_objects $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $ports] > 0 } {
    set root [get_full_name [lindex $ports 0]]
  } elseif { [llength $driver] == 1 } {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      set root [tree_root_of [cell_pin $cell CLK]]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set root [tree_root_of [cell_pin $cell A]]
    }
  }
  set ::root_of_net($name) $root
  return $root
}

proc sampled_mean { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_arrival $pin fast early]
  }
  return [mean $arrivals]
}

proc every_nth { items count } {
  set step [expr { max(1, [llength $items] / $count) }]
  set picked {}
  for { set index 0 } { $index < [llength $items] } { incr index $step } {
    lappend picked [lindex $items $index]
  }
  return $picked
}

proc pin_location { pin } {
  set box [[[ord::get_db_block] findITerm [db_name $pin]] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the tree's buffers that drive its net, removed from the top down once
# nothing is left on it
proc remove_unloaded_driver { net_name } {
  set block [ord::get_db_block]
  while { 1 } {
    set net [$block findNet $net_name]
    if { $net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0 } {
      return
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if { $input_net eq "NULL" } {
      return
    }
    set net_name [$input_net getName]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array unset ::gate_of_net
array unset ::root_of_net

# registers of core_clk by gate, and the tree's ungated nets
set gate_registers [dict create]
set core_registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell is_macro] || ![is_flop $cell] || [tree_root_of $pin] ne "core_clk" } {
    continue
  }
  lappend core_registers $pin
  dict lappend gate_registers [clock_gate_of $pin] $pin
}
set tree_nets {}
foreach cell [get_cells -quiet clkbuf*] {
  set input [cell_pin $cell A]
  if { [tree_root_of $input] eq "core_clk" && [clock_gate_of $input] eq "ungated" } {
    lappend tree_nets [cell_pin $cell Y]
  }
}
if { [llength $tree_nets] == 0 } {
  utl::error FLW 981 "no ungated net of the core_clk tree found"
}

# the port gates and the offset of each from the mean arrival
set targets [dict create]
set egress_gates {}
foreach pin [get_fanin -to [get_ports eg_*] -startpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if { [is_flop $cell] } {
    dict set targets [clock_gate_of [clock_pin_of $cell]] $egress_offset
    lappend egress_gates [clock_gate_of [clock_pin_of $cell]]
  }
}
foreach cell [get_cells -quiet -of_objects [get_fanout -from [get_ports eg_ready] -endpoints_only -flat]] {
  if { [string match ICG* [get_property $cell ref_name]] } {
    dict set targets [get_full_name $cell] $egress_offset
    lappend egress_gates [get_full_name $cell]
  }
}
foreach pin [get_fanout -from [get_ports in_*] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if { [is_flop $cell] } {
    dict set targets [clock_gate_of [clock_pin_of $cell]] $ingress_offset
  }
}
dict unset targets ungated
if { [dict size $targets] == 0 } {
  utl::error FLW 982 "no gated branch of a port register found"
}

set report [open $::env(REPORTS_DIR)/4_cts_port_clocks.rpt w]
puts $report [format "%-44s %9s %9s %9s %9s %7s  %s" gate registers mean_ps target_ps before_ps buffers net]

# The targets count from the mean of the other registers, since the egress
# branches hold a third of them and would otherwise chase their own shift.
set others {}
dict for {gate pins} $gate_registers {
  if { ![dict exists $targets $gate] } {
    lappend others {*}$pins
  }
}
set all_mean [sampled_mean [every_nth $others 1000]]
dict for {gate offset} $targets {
  set registers [every_nth [dict get $gate_registers $gate] $sample_size]
  set target [expr { $all_mean + $offset }]
  set gate_clock [cell_pin [get_cells $gate] CLK]
  set gate_iterm [$block findITerm [db_name $gate_clock]]
  set before [sampled_mean $registers]
  set below [expr { $before - [clock_arrival $gate_clock fast early] }]
  lassign [pin_location $gate_clock] gate_x gate_y

  # nets ranked by the arrival they would give, with the wire to them
  set ranked {}
  foreach driver $tree_nets {
    lassign [pin_location $driver] x y
    set distance [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) }]
    set predicted [expr { [clock_arrival $driver fast early] + $below }]
    lappend ranked [list [expr { abs($predicted - $target) + $retap_cost_per_um * $distance }] \
      [db_name [get_nets -of_objects $driver]]]
  }
  set tries [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr { $retap_tries - 1 }]] { lindex $item 1 }]

  set old_net [[$gate_iterm getNet] getName]
  set best_net $old_net
  set best_error [expr { abs($before - $target) }]
  foreach net $tries {
    $gate_iterm disconnect
    $gate_iterm connect [$block findNet $net]
    estimate_parasitics -placement
    set error [expr { abs([sampled_mean $registers] - $target) }]
    if { $error < $best_error } {
      set best_error $error
      set best_net $net
    }
  }
  $gate_iterm disconnect
  $gate_iterm connect [$block findNet $best_net]
  if { $best_net ne $old_net } {
    remove_unloaded_driver $old_net
  }
  estimate_parasitics -placement

  # an egress branch still early waits behind buffers at its gate
  set buffers 0
  set after [sampled_mean $registers]
  while { $gate in $egress_gates && $after < $target - $retap_tolerance && $buffers < $delay_buffers_most } {
    lassign [pin_location $gate_clock] x y
    set name [string map {. _ [ _ ] _} $gate]
    insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects $gate_clock] -load_pins $gate_clock \
      -location [list [expr { $x / double($dbu) - 1.0 }] [expr { $y / double($dbu) }]] \
      -buffer_name port_clock_delay_${name}_$buffers -net_name port_clock_delay_${name}_$buffers
    estimate_parasitics -placement
    set after [sampled_mean $registers]
    incr buffers
  }
  puts $report [format "%-44s %9d %9.1f %9.1f %9.1f %7d  %s" $gate [llength [dict get $gate_registers $gate]] \
    $after $target $before $buffers [[$gate_iterm getNet] getName]]
}
close $report
utl::info FLW 983 "Set the clock of [dict size $targets] port register branches against the mean arrival."
