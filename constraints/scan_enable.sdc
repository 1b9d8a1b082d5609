# The tester drives scan_en on the shift clock with half the period on its
# side, and the enable reaches registers of both clocks.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$reg_outside -add_delay -max [expr {0.5 * $reg_period}] $scan_enable
set_input_delay {*}$reg_outside -add_delay -min 0 $scan_enable
