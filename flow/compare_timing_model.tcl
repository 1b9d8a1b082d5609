source [file join [file dirname [info script]] views.tcl]

set corner $::env(VIEWS_CORNER)
set side $::env(COMPARE_SIDE)

# pins compared, by the clock that times them
set probes {
  core_clk {in_valid in_data[0] in_data[255] eg_ready eg_data[0] eg_data[2559] eg_copy[0] eg_copy[9]}
  reg_clk {cfg_req cfg_addr[2] cfg_addr[15] cfg_ack cfg_rdata[0] cfg_rdata[31]}
}

# Both sides are timed by the same timer on the same wires, constraints and
# derates, so only the interpolation of the model's tables parts them, by well
# under 1 ps. A gap beyond 2 ps, a fifth of the block's hold slack at FF, is the
# model's.
set tolerance 2.0

proc read_text { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc sdc_lines { pattern } {
  lsearch -all -inline -regexp [split [read_text $::env(VIEWS_MODEL_SDC)] "\n"] $pattern
}

proc worst_slack { args } {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    error "no timed path for $args"
  }
  return $worst
}

# Each figure is taken against the ideal clock edge at the clock pin, with no
# uncertainty, as a model gives it: setup and hold of an input, and the late
# and early clock-to-output of an output.
proc figures { probes } {
  set_clock_uncertainty 0 [all_clocks]
  set result {}
  foreach {clock pins} $probes {
    set period [get_property [get_clocks $clock] period]
    foreach pin $pins {
      set port [get_ports $pin]
      if { [get_property $port direction] eq "input" } {
        set_input_delay 0 -clock $clock $port
        dict set result "$pin setup" [expr { $period - [worst_slack -from $port -path_delay max] }]
        dict set result "$pin hold" [expr { -[worst_slack -from $port -path_delay min] }]
      } else {
        set_output_delay 0 -clock $clock $port
        dict set result "$pin late" [expr { $period - [worst_slack -to $port -path_delay max] }]
        dict set result "$pin early" [worst_slack -to $port -path_delay min]
      }
    }
  }
  return $result
}

proc insertion { clock args } {
  with_output_to_variable report [list report_clock_latency -clock $clock -digits 3 {*}$args]
  if { ![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $report -> early late] } {
    error "no insertion delay of $clock in\n$report"
  }
  return [list $early $late]
}

# the routed block at this corner
if { $side eq "block" } {
  define_corners $corner
  read_libraries $corner $::env(VIEWS_LIBS)
  read_db $::env(VIEWS_ODB)
  read_wires $corner $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_MODEL_SDC)

  set handle [open $::env(COMPARE_FIGURES) w]
  dict for {key figure} [figures $probes] {
    puts $handle "$key [format %.3f $figure]"
  }
  foreach clock [dict keys $probes] {
    lassign [insertion $clock] early late
    puts $handle "$clock insertion_early $early"
    puts $handle "$clock insertion_late $late"
  }
  close $handle
  exit
}

# the model of this corner as one instance, with the block's clocks and loads
set model $::env(COMPARE_MODEL)
set text [read_text $model]
set ports {}
foreach pin [list core_clk reg_clk {*}[concat {*}[dict values $probes]]] {
  if { ![regexp "pin\\(\"[string map {[ \\[ ] \\]} $pin]\"\\) \\\{\\s*direction : (\\w+);" $text -> direction] } {
    error "$model has no pin $pin"
  }
  set bus [regsub {\[\d+\]$} $pin ""]
  if { [regexp "type \\(\"$bus\"\\) \\\{\[^\}\]*bit_from : (\\d+);\\s*bit_to : (\\d+);" $text -> from to] } {
    dict set ports $bus "$direction \[$from:$to\]"
  } else {
    dict set ports $bus $direction
  }
}
set harness [file rootname $::env(COMPARE_TABLE)]_harness.v
set handle [open $harness w]
puts $handle "module harness ([join [dict keys $ports] {, }]);"
dict for {name declaration} $ports {
  puts $handle "  $declaration $name;"
}
puts $handle "  $::env(BFE_TOP) block ([join [lmap name [dict keys $ports] { string cat .$name ($name) }] {, }]);"
puts $handle "endmodule"
close $handle

read_lef $::env(COMPARE_TECH_LEF)
read_lef $::env(COMPARE_LEF)
read_liberty $model
read_verilog $harness
link_design harness
foreach line [sdc_lines {^create_clock }] {
  eval $line
}
set_propagated_clock [all_clocks]
foreach pin [concat {*}[dict values $probes]] {
  foreach line [sdc_lines "^set_load .*\\\{[string map {[ \\[ ] \\]} $pin]\\\}\\\]$"] {
    eval $line
  }
}
set raw_figures [figures $probes]

# The model's delay arcs carry no on-chip variation, and the chip derates them
# as it derates every cell, so the model is judged under the block's derates.
set derates {}
foreach line [sdc_lines {^set_timing_derate -(early|late) [0-9.]+$}] {
  dict set derates [string trimleft [lindex $line 1] -] [lindex $line 2]
  eval $line
}
if { [lsort [dict keys $derates]] ne {early late} } {
  error "no early and late derate in $::env(VIEWS_MODEL_SDC)"
}
set model_figures [figures $probes]

# table of this corner against the block's figures
set block_figures {}
foreach line [split [string trim [read_text $::env(COMPARE_FIGURES)]] "\n"] {
  lassign $line pin arc figure
  dict set block_figures "$pin $arc" $figure
}
set rows {}
set over 0
dict for {key figure} $model_figures {
  lassign $key pin arc
  set block [dict get $block_figures $key]
  set difference [expr { $figure - $block }]
  set status [expr { abs($difference) > $tolerance ? "FAIL" : "ok" }]
  if { $status eq "FAIL" } {
    incr over
  }
  set raw [dict get $raw_figures $key]
  lappend rows [format "%-15s %-6s %9.3f %9.3f %+9.3f  %-4s %9.3f %+9.3f" $pin $arc $figure $block $difference \
    $status $raw [expr { $raw - $block }]]
}

# The timer leaves the derates off the model's clock tree path, so its insertion
# is scaled by hand here and left out of the judgement.
set early_derate [dict get $derates early]
set late_derate [dict get $derates late]
set handle [open $::env(COMPARE_TABLE) w]
puts $handle "[file tail $model] against the routed block at [string toupper $corner], in ps, tolerance $tolerance ps"
puts $handle "model derated early $early_derate and late $late_derate as the chip derates the block, raw model for information"
puts $handle [format "%-15s %-6s %9s %9s %9s  %-4s %9s %9s" pin arc model block diff "" raw diff]
puts $handle [join $rows "\n"]
foreach clock [dict keys $probes] {
  lassign [insertion $clock -include_internal_latency] early late
  puts $handle [format "%-15s insertion, early %.3f and late %.3f in the model (%.3f and %.3f derated), %.3f and %.3f in the block" \
    $clock $early $late [expr { $early * $early_derate }] [expr { $late * $late_derate }] \
    [dict get $block_figures "$clock insertion_early"] [dict get $block_figures "$clock insertion_late"]]
}
puts $handle "[string toupper $corner]: [llength $rows] arcs, [expr { [llength $rows] - $over }] within $tolerance ps, $over beyond"
close $handle
