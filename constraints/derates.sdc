# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only. Its delays and checks take the kit's
# corner ratios of the scan flop with the on-chip variation folded in, as the
# specification derives them: a slow corner takes the SS ratio on its late
# delays and on both checks, a fast corner the FF ratio on its early delays.
# The other side of each corner keeps the typical figure less or plus 10%,
# which is safe since the real figure lies beyond it. The fast corner's hold
# check keeps 10% too, because the kit's hold times do not shrink from TT to FF.
# The layout flow loads both corners in one session and cannot tell them
# apart. It takes the slow figures with the fast corner's hold check, so only
# its fast read-data hold is judged on 0.90 of the typical clock-to-output
# instead of 0.60, which the sign-off timing checks corner by corner.
set macro_cells [get_lib_cells */fakeram7_256x256]
set macro_corner [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "flow"}]
switch $macro_corner {
    slow    { lassign {1.84 0.90 1.84 1.84} macro_late macro_early macro_setup macro_hold }
    fast    { lassign {1.10 0.60 1.10 1.10} macro_late macro_early macro_setup macro_hold }
    typical { lassign {1.10 0.90 1.10 1.10} macro_late macro_early macro_setup macro_hold }
    flow    { lassign {1.84 0.90 1.84 1.10} macro_late macro_early macro_setup macro_hold }
    default { error "derates: unknown corner role $macro_corner" }
}
set_timing_derate -cell_delay -late $macro_late $macro_cells
set_timing_derate -cell_delay -early $macro_early $macro_cells
set_timing_derate -cell_check -late $macro_setup $macro_cells
set_timing_derate -cell_check -early $macro_hold $macro_cells
