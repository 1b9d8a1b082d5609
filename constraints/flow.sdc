# a speed grade gives its own core period in ps through BFE_CORE_PERIOD
set core_period 909
if {[info exists ::env(BFE_CORE_PERIOD)]} {
    set core_period $::env(BFE_CORE_PERIOD)
}
set reg_period 10000

# scan_en and scan_mode stay free, so that layout times and repairs the shift
# paths too; the sign-off modes hold them by case analysis
source constraints/common.sdc
source constraints/test_enables.sdc
