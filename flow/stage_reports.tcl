# extracted wires for the timer of both corners, through a SPEF file, which is
# how the router's timer takes them
proc extract_wires { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# options of the hold repair that the tool's make include gives
proc hold_repair_options {} {
  if { [info exists ::env(BFE_HOLD_REPAIR_OPTIONS)] } {
    return $::env(BFE_HOLD_REPAIR_OPTIONS)
  }
  return {}
}

# the database escapes the brackets of generated names
proc db_name { object } {
  return [string map {[ \\[ ] \\]} [get_full_name $object]]
}

proc clock_pin_of { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] eq "input" && [sta::is_clock $pin] } {
      return $pin
    }
  }
  return ""
}

proc cell_pin { cell port } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $port } {
      return $pin
    }
  }
  utl::error FLW 944 "[get_full_name $cell] has no pin $port"
}

proc macro_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc is_flop { cell } {
  return [string match SDF* [get_property $cell ref_name]]
}

# registers that drive a macro's inputs (E2 and the stall copy) or take its
# read data (E4)
proc macro_registers { macro } {
  set registers {}
  foreach cell [get_fanin -to [get_pins [list $macro/wd_in* $macro/addr_in* $macro/ce_in $macro/we_in]] \
      -flat -only_cells] {
    if { [is_flop $cell] } {
      lappend registers $cell
    }
  }
  foreach pin [get_fanout -from [get_pins $macro/rd_out*] -flat -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if { [is_flop $cell] } {
      lappend registers $cell
    }
  }
  return $registers
}

# clock arrival of a pin's rising edge at one corner, late or early; the
# pin's own arrival property also counts data through clock gates
proc clock_arrival { pin corner side } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 951 "no rising clock edge reaches [get_full_name $pin]"
  }
  return [expr { $side eq "late" ? $late : $early }]
}

# worst slack of each path group at a corner; the test enables' bound into
# reg_clk forms a group of its own, apart from the clocks
proc group_slacks { side corner } {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -group_path_count 1 -digits 3
  }
  set slacks [dict create]
  set group ""
  foreach line [split $text "\n"] {
    if { [regexp {^Path Group: (.+)$} $line -> name] } {
      set group [string trim $name]
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
      dict set slacks $group $slack
    }
  }
  return $slacks
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# how far each macro's clock leads its registers, late at the slow corner and
# early at the fast one
proc report_macro_clocks { file_name } {
  set report [open $file_name w]
  puts $report [format "%-44s %8s %8s" macro lead_late lead_early]
  foreach macro [macro_names] {
    set macro_clock [clock_pin_of [get_cells $macro]]
    set late {}
    set early {}
    foreach register [macro_registers $macro] {
      set pin [clock_pin_of $register]
      lappend late [clock_arrival $pin slow late]
      lappend early [clock_arrival $pin fast early]
    }
    puts $report [format "%-44s %8.1f %8.1f" $macro \
      [expr { [mean $late] - [clock_arrival $macro_clock slow late] }] \
      [expr { [mean $early] - [clock_arrival $macro_clock fast early] }]]
  }
  close $report
}

# figures of a stage for the run table, and its worst paths
proc report_stage { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }

  set reports $::env(REPORTS_DIR)
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
  puts $summary [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
  puts $summary [format "setup_wns_fast_ps %.1f" [worst_slack -max -corner fast]]
  puts $summary [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]
  puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
  puts $summary [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "slvt_pct %.1f" [expr { 100.0 * $slvt / $cells }]]
  close $summary

  report_clock_skew > $reports/${stage}_clock_skew.rpt
  report_clock_latency > $reports/${stage}_clock_latency.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $reports/${stage}_hold_fast.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $reports/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_macro_clocks $reports/${stage}_macro_clock.rpt
}

# clock gate above a register's clock pin, through the tree's buffers, or
# "ungated" for a register on the free tree
proc clock_gate_of { clock_pin } {
  set start [get_full_name [get_nets -of_objects $clock_pin]]
  if { [info exists ::gate_of_net($start)] } {
    return $::gate_of_net($start)
  }
  set gate ungated
  set net [get_nets -of_objects $clock_pin]
  while { 1 } {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      set gate [get_full_name $cell]
      break
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      break
    }
    set net [get_nets -of_objects [cell_pin $cell A]]
  }
  set ::gate_of_net($start) $gate
  return $gate
}

proc register_of_pin { pin } {
  if { $pin eq "" } {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if { [is_flop $cell] } {
    return $cell
  }
  return ""
}

# class of a hold endpoint, with its startpoint for scan hops
proc hold_class { end_pin start_pin } {
  set name [get_full_name $end_pin]
  if { [string match eg_* $name] } {
    return egress_port
  }
  if { [string first / $name] < 0 } {
    return other_port
  }
  set cell [get_cells -of_objects $end_pin]
  if { [get_property $cell is_macro] } {
    return macro_input
  }
  set master [get_property $cell ref_name]
  if { [string match ICG* $master] } {
    return gate_enable
  }
  if { [get_property $end_pin lib_pin_name] eq "SI" } {
    set start [register_of_pin $start_pin]
    if { $start eq "" } {
      return scan_from_port
    }
    if { [clock_gate_of [clock_pin_of $start]] eq [clock_gate_of [clock_pin_of $cell]] } {
      return scan_same_gate
    }
    return scan_between_gates
  }
  return functional
}

# endpoints under the hold margin at the fast corner, by class, with the worst
# slack of each
proc report_hold_classes { file_name margin } {
  set counts [dict create]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set class [hold_class [get_property $path endpoint] [get_property $path startpoint]]
    set slack [get_property $path slack]
    dict incr counts $class
    if { ![dict exists $worst $class] || $slack < [dict get $worst $class] } {
      dict set worst $class $slack
    }
  }
  set report [open $file_name w]
  puts $report [format "%-20s %9s %10s" class endpoints worst_ps]
  foreach class [lsort [dict keys $counts]] {
    puts $report [format "%-20s %9d %10.1f" $class [dict get $counts $class] [dict get $worst $class]]
  }
  set egress [find_timing_paths -path_delay min -corner fast -to [get_ports eg_*] -group_path_count 1]
  if { [llength $egress] == 0 } {
    utl::error FLW 952 "no hold path reaches the egress outputs"
  }
  puts $report [format "worst eg_* output hold at the fast corner: %.1f ps" [get_property [lindex $egress 0] slack]]
  close $report
}

# cells of the layout by where they came from, told by the names that each
# step gives its cells
proc report_cell_origins { file_name } {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] } {
      set origin macro
    } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      set origin physical
    } elseif { [regexp {^(clkbuf|clkload|macro_clock_buffer|cts_)} $name] } {
      set origin clock_tree
    } elseif { [string match hold* $name] } {
      set origin hold
    } elseif { [regexp {^(input|output)[0-9]+$} $name] } {
      set origin port_buffer
    } elseif { [string match scan_out_buffer* $name] } {
      set origin scan
    } elseif { [regexp {^(rebuffer|remap|load_slew|split|wire|max_length|max_cap|fanout|gate_clone|clone|place)} $name] } {
      set origin repair
    } else {
      set origin synthesized
    }
    dict incr counts $origin
  }
  set report [open $file_name w]
  puts $report [format "%-14s %9s" origin cells]
  foreach origin [lsort [dict keys $counts]] {
    puts $report [format "%-14s %9d" $origin [dict get $counts $origin]]
  }
  close $report
}

# hold buffers by the class of the first endpoint that each one's chain reaches
proc report_hold_buffers { file_name } {
  set counts [dict create]
  foreach cell [get_cells hold*] {
    set pin [cell_pin $cell Y]
    set class unknown
    for { set step 0 } { $step < 50 } { incr step } {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
      set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
      if { [llength $ports] > 0 } {
        set class [hold_class [lindex $ports 0] ""]
        break
      }
      if { [llength $loads] == 0 } {
        break
      }
      set load [lindex $loads 0]
      set load_cell [get_cells -of_objects $load]
      if { [regexp {^(BUF|HB)} [get_property $load_cell ref_name]] } {
        set pin [cell_pin $load_cell Y]
        continue
      }
      set source [source_register $cell]
      set class [hold_class $load $source]
      break
    }
    dict incr counts $class
  }
  set report [open $file_name w]
  puts $report [format "%-20s %9s" class buffers]
  foreach class [lsort [dict keys $counts]] {
    puts $report [format "%-20s %9d" $class [dict get $counts $class]]
  }
  close $report
}

# register or port that drives a chain of buffers, as a pin
proc source_register { cell } {
  for { set step 0 } { $step < 50 } { incr step } {
    set net [get_nets -of_objects [cell_pin $cell A]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if { ![regexp {^(BUF|HB)} [get_property $cell ref_name]] } {
      return $driver
    }
  }
  return ""
}

# mean early arrival at the fast corner of the registers behind each clock gate
proc report_gate_arrivals { file_name } {
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || ![is_flop $cell] } {
      continue
    }
    set gate [clock_gate_of $pin]
    set arrival [clock_arrival $pin fast early]
    dict lappend sums $gate $arrival
  }
  set report [open $file_name w]
  puts $report [format "%-48s %9s %9s %9s %9s" gate registers mean_ps min_ps max_ps]
  foreach gate [lsort [dict keys $sums]] {
    set values [dict get $sums $gate]
    puts $report [format "%-48s %9d %9.1f %9.1f %9.1f" $gate [llength $values] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  close $report
}
