set core_period 10000
set reg_period 10000

# scan shift: test mode holds both synchronized resets inactive, and the scan
# enable is left free, so that its tree to every scan register and clock gate
# is timed at the shift period
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
source constraints/scan_enable.sdc
