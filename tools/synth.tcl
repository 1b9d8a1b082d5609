# gatesyn tools/synth.tcl, with the settings of tools/tools.mk in the environment
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set libs $platform/lib/NLDM

# slow corner, macro last because the first library sets the units
foreach flavour $::env(SYNTH_FLAVOURS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $libs/fakeram7_256x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# port budgets count from the mean clock arrival at the registers, so the
# synthesis clock is ideal, as it is in layout before the tree
set_layout_estimate -figures {latency 0}

# approved list, and flops that have a scan twin
set barred [open $::env(SYNTH_DONT_USE)]
set_dont_use [split [string trim [read $barred]]]
close $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# registers as written, for the register-by-register checks against the RTL
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# layout margin: a late derate 5% over the constraints' own
set_timing_derate -late 1.10

# the RTL's clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# so do tie cells that the RTL places itself, as for a revision field
set rtl_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if { [llength $rtl_ties] > 0 } {
    set_dont_touch $rtl_ties
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$::env(SYNTH_TOP).v
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt

# counts by kind, and one master a line for the cell check
set kinds {flop DFF|SDF "clock gate" ICG buffer BUF|HB inverter INV tie TIE macro fakeram}
set masters [dict create]
set count [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr masters $master
    set kind logic
    foreach {name pattern} $kinds {
        if {[regexp "^($pattern)" $master]} {
            set kind $name
            break
        }
    }
    dict incr count $kind
    if {![dict exists $area $kind]} {
        dict set area $kind 0.0
    }
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
}
set report [open $out/cell_counts.txt w]
puts $report [format "%-12s %8s %12s" kind cells "area um2"]
foreach kind {flop "clock gate" logic buffer inverter tie macro} {
    if {![dict exists $count $kind]} continue
    puts $report [format "%-12s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
close $report
set report [open $out/masters.txt w]
foreach master [lsort [dict keys $masters]] {
    puts $report "$master [dict get $masters $master]"
}
close $report
