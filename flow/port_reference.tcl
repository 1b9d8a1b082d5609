# port delays of the routed ECO against each corner's own reference register

# The stage constraints carry the reference register that the clock tree stage
# chose, on estimated wires and for both corners at once, while sign-off takes
# at each corner the register nearest that corner's mean arrival on the
# extracted wires. The port delays are therefore held out of the stage
# constraints and given again once the routed clocks are known.
set port_delay_pattern {^(set_(?:input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}

proc without_port_delays { stage_sdc ports_sdc } {
  global port_delay_pattern port_delays
  set port_delays {}
  set kept {}
  set in [open $::env(RESULTS_DIR)/$stage_sdc]
  foreach line [split [read $in] "\n"] {
    if { [regexp -- $port_delay_pattern $line -> command value clock side ports] } {
      lappend port_delays [list $command $value $clock $side $ports]
    } else {
      lappend kept $line
    }
  }
  close $in
  if { [llength $port_delays] == 0 } {
    utl::error FLW 981 "$stage_sdc holds no port delay with a reference register"
  }
  set out [open $::env(RESULTS_DIR)/$ports_sdc w]
  puts $out [join $kept "\n"]
  close $out
  return $ports_sdc
}

# register nearest the mean of one corner, ties going to the first name, as
# sign-off picks it with that corner alone
# ::clock_arrival::mean and ::clock_arrival::sinks, here and below, are
# procedures of the sign-off's SDC helper (/opt/signoff/sdc.tcl) that its help
# does not document, beside at_mean_arrival and mean_clock_arrival, which it
# does. A new version of the helper may change them, so look here first.
proc nearest_to_mean { pins } {
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr { abs($time - $mean) }] [get_full_name $pin] $pin }]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# Setup is judged at the slow corner and hold at the fast one, so each port
# takes the slow corner's register, and its minimum delays are shifted by the
# fast corner's difference between that register and its own.
proc time_ports_per_corner { report_file } {
  global port_delays
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set report [open $report_file w]
  puts $report [format "%-8s %-6s %9s %9s  %s" clock corner mean_ps shift_ps register]
  set references [dict create]
  foreach clock [lsort -unique [lmap delay $port_delays { lindex $delay 2 }]] {
    set found [::clock_arrival::sinks $clock]
    foreach corner {slow fast} {
      if { ![dict exists $found $corner] } {
        utl::error FLW 982 "no register arrival of $clock at the $corner corner"
      }
    }
    set slow_pin [nearest_to_mean [dict get $found slow]]
    set fast_pins [dict get $found fast]
    set fast_pin [nearest_to_mean $fast_pins]
    set shift [expr { [dict get $fast_pins $fast_pin] - [dict get $fast_pins $slow_pin] }]
    dict set references $clock [list $slow_pin $shift]
    puts $report [format "%-8s %-6s %9.2f %9.2f  %s" $clock slow [::clock_arrival::mean [dict get $found slow]] 0.0 \
      [get_full_name $slow_pin]]
    puts $report [format "%-8s %-6s %9.2f %9.2f  %s" $clock fast [::clock_arrival::mean $fast_pins] $shift \
      [get_full_name $fast_pin]]
  }
  close $report

  # An input launches from the reference, so its minimum delay takes the
  # shift; an output's hold is required after the reference, so it takes the
  # shift with the other sign.
  foreach delay $port_delays {
    lassign $delay command value clock side ports
    lassign [dict get $references $clock] pin shift
    if { $side eq "-min" } {
      set value [expr { $command eq "set_input_delay" ? $value + $shift : $value - $shift }]
    }
    $command $value -clock [get_clocks $clock] $side -add_delay -reference_pin $pin [subst $ports]
  }
  utl::info FLW 983 "Timed [llength $port_delays] port delays against each corner's reference register."
}
