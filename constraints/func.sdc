# a speed grade gives its own core period in ps through BFE_CORE_PERIOD
set core_period 909
if {[info exists ::env(BFE_CORE_PERIOD)]} {
    set core_period $::env(BFE_CORE_PERIOD)
}
set reg_period 10000

# functional mode holds the scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
