source [file join [file dirname [info script]] views.tcl]

# logical netlist, written as the layout checks write theirs
source [file join [file dirname [info script]] write_netlist.tcl]
stamp_view $::env(CHECK_NETLIST) "//" "" [list \
  "logical netlist of $::env(BFE_TOP) without taps, fillers and decaps, written by flow/write_netlists.tcl from [file tail $::env(CHECK_ODB)]"]

# physical netlist of the same database, with every cell and the supply
# connections that LVS and power analysis at the chip need
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
stamp_view $::env(VIEWS_PHYSICAL_NETLIST) "//" "" [list \
  "physical netlist of $::env(BFE_TOP) with taps, fillers, decaps and supplies, written by flow/write_netlists.tcl from [file tail $::env(CHECK_ODB)]"]
