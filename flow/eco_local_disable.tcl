source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BFE_FLOW_DIR)/stage_reports.tcl
source $::env(BFE_FLOW_DIR)/eco_place.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_count [llength [$block getInsts]]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1101 "no instance $name"
  }
  return $inst
}

proc find_iterm { name pin } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 1102 "$name has no pin $pin"
  }
  return $iterm
}

# every net that loses or gains a pin is routed again
set touched [dict create]
proc touch { net } {
  global touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] $net
  }
}

# a pin leaves its net; tie nets and spares carry the don't-touch mark
proc release { name pin } {
  set iterm [find_iterm $name $pin]
  set net [$iterm getNet]
  [find_inst $name] setDoNotTouch 0
  if { $net ne "NULL" } {
    $net setDoNotTouch 0
    touch $net
    $iterm disconnect
  }
  return $iterm
}

# the net on a pin of the start layout, by the pin that names it
proc net_on { name pin } {
  set net [[find_iterm $name $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 1103 "$name/$pin has no net"
  }
  return $net
}

proc join_net { name pin net } {
  set iterm [release $name $pin]
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    utl::error FLW 1104 "cannot make net $name"
  }
  return $net
}

# an output of a spare or released cell drives a net of its own
proc drive { name pin net_name } {
  set net [new_net $net_name]
  join_net $name $pin $net
  return $net
}

global_route -start_incremental

# nets of the start layout that the edits join, read before any pin moves
set payload_clock [net_on u_regs.channel_wdata\[10\]\$_DFF_P_ CLK]
set wdata_31 [net_on u_regs.g_stage\[7\].word\[31\]\$_DFF_P_ D]
set core_reset [net_on _068983_ B]
set lane_disable_clock [net_on u_core_cfg.lane_disable\[0\]\$_DFF_P_ CLK]
set not_lane_disable_read [net_on _069247_ C1]
set read_data_31 [net_on u_core_cfg.channel_rdata\[31\]\$_DFF_P_ D]
set packet_disable_clock [net_on u_ingress.packet_disable\[0\]\$_DFF_P_ CLK]
set local_match [net_on _051598_ A]
set revision_8 [net_on u_regs.u_revision.g_bit\[0\].g_high.u_tie H]
set revision_9 [net_on u_regs.u_revision.g_bit\[1\].g_low.u_tie L]

# payload register of channel_wdata[31]
set payload spare_north_05_sdfhx1_0
join_net $payload CLK $payload_clock
join_net $payload D $wdata_31
set payload_n [drive $payload QN payload_wdata_31_n]

# local_disable, reset through D as the lane disable bits
set reset_gate spare_north_05_nor2x1_0
join_net $reset_gate A $payload_n
join_net $reset_gate B $core_reset
set local_disable_next [drive $reset_gate Y local_disable_next]

set local_disable spare_north_05_sdfhx1_1
join_net $local_disable CLK $lane_disable_clock
join_net $local_disable D $local_disable_next
set local_disable_n [drive $local_disable QN local_disable_n]

# read data bit 31 of 0x0440
set read_term spare_north_05_nor2x1_1
join_net $read_term A $not_lane_disable_read
join_net $read_term B $local_disable_n
set local_disable_read [drive $read_term Y local_disable_read]

# The AO22 takes each term on both inputs of its AND, so that it needs no
# constant: a tie cell with an open output counts as absent from the start
# layout, and taking one would add a cell.
set read_gate spare_north_05_ao22x1_2
join_net $read_gate A1 $read_data_31
join_net $read_gate A2 $read_data_31
join_net $read_gate B1 $local_disable_read
join_net $read_gate B2 $local_disable_read
set read_data_31_new [drive $read_gate Y local_disable_read_data_31]
join_net u_core_cfg.channel_rdata\[31\]\$_DFF_P_ D $read_data_31_new

# packet_local_disable on the lane disable's packet gate
set inverter spare_ingress_01_invx1_4
join_net $inverter A $local_disable_n
set local_disable_true [drive $inverter Y local_disable]

set packet_flop spare_ingress_01_sdfhx1_1
join_net $packet_flop CLK $packet_disable_clock
join_net $packet_flop D $local_disable_true
set packet_n [drive $packet_flop QN packet_local_disable_n]

# the local bit masked in place of the inverter before _071890_
set mask spare_ingress_01_nand2x1_0
join_net $mask A $local_match
join_net $mask B $packet_n
set masked [drive $mask Y local_match_masked_n]
release _051598_ Y
join_net _071890_ A $masked

# Revision 2 swaps the loads of bits 8 (high in revision 1) and 9 (low), so
# that both released ties keep driving logic and no spare tie with an open
# output is taken.
proc loads_of { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "INPUT" } {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
set revision_8_loads [loads_of $revision_8]
set revision_9_loads [loads_of $revision_9]
foreach load $revision_8_loads {
  join_net {*}$load $revision_9
}
foreach load $revision_9_loads {
  join_net {*}$load $revision_8
}

# The hold buffer after the AND3 of e1_frame_error serves only its in_last
# branch, so it moves onto that branch, off the in_len[0] setup path.
set and_output [net_on _072168_ Y]
set branch_a [net_on _072168_ A]
set buffered [net_on hold32299 Y]
join_net u_ingress.e1_frame_error\$_SDFF_PP0_ D $and_output
join_net hold32299 A $branch_a
join_net _072168_ A $buffered

# scan: each new register joins the chain of its clock before the register
# that follows it
set chains [dict create]
proc insert_in_chain { flop next } {
  global chains
  set link [net_on $next SI]
  join_net $flop SI $link
  join_net $flop SE [net_on $next SE]
  join_net $next SI [net_on $flop QN]
  dict set chains $next $flop
}
insert_in_chain $payload u_regs.channel_address\[0\]\$_DFF_P_
insert_in_chain $packet_flop u_ingress.packet_disable\[0\]\$_DFF_P_
insert_in_chain $local_disable $packet_flop

# the taken spares keep the don't-touch mark, as the tie nets that remain
set used [list $payload $reset_gate $local_disable $read_term $read_gate $inverter $packet_flop $mask]
foreach name [concat $used u_regs.u_revision.g_bit\[0\].g_high.u_tie u_regs.u_revision.g_bit\[1\].g_low.u_tie] {
  [find_inst $name] setDoNotTouch 1
}
$revision_8 setDoNotTouch 1
$revision_9 setDoNotTouch 1
foreach net [$block getNets] {
  if { [string match spare_*_low [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# every pin of a taken spare has a net, and no cell came or went
foreach name $used {
  foreach iterm [[find_inst $name] getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 1105 "$name/[[$iterm getMTerm] getName] is open"
    }
  }
}
if { [llength [$block getInsts]] != $start_count } {
  utl::error FLW 1106 "the cell count changed"
}

# chains with the new registers before the registers that they precede
set source [open $::env(BFE_ECO_START_CHAINS)]
set report [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $report [gets $source]
set offset [dict create]
while { [gets $source line] >= 0 } {
  lassign [split $line ,] chain clock position name
  set plain [string map {\\ {}} $name]
  set shift [expr { [dict exists $offset $chain] ? [dict get $offset $chain] : 0 }]
  set inserted {}
  set current $plain
  while { [dict exists $chains $current] } {
    set current [dict get $chains $current]
    set inserted [linsert $inserted 0 $current]
  }
  foreach flop $inserted {
    lassign [[find_inst $flop] getLocation] x y
    puts $report [format "%s,%s,%d,%s,%.3f,%.3f" $chain $clock [expr { $position + $shift }] $flop \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    incr shift
  }
  dict set offset $chain $shift
  puts $report [join [list $chain $clock [expr { $position + $shift }] {*}[lrange [split $line ,] 3 end]] ,]
}
close $source
close $report

# the taken spares and the nets routed again
set listing [open $::env(REPORTS_DIR)/eco_cells.rpt w]
foreach name $used {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
close $listing

set changed [list _071890_ _051598_ u_core_cfg.channel_rdata\[31\]\$_DFF_P_ _072168_ hold32299 \
  u_ingress.e1_frame_error\$_SDFF_PP0_ u_regs.channel_address\[0\]\$_DFF_P_ u_ingress.packet_disable\[0\]\$_DFF_P_]
foreach load [concat $revision_8_loads $revision_9_loads] {
  if { [lindex $load 0] ni $changed } {
    lappend changed [lindex $load 0]
  }
}
set listing [open $::env(REPORTS_DIR)/eco_released.rpt w]
foreach name $changed {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
close $listing

# nets left without pins go
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

global_connect
set cleared [eco_clear_wires [dict values $touched]]
utl::info FLW 1107 "Routing [dict size $touched] nets again, $cleared of them had wires."
set net_list [open $::env(REPORTS_DIR)/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
  puts $net_list $name
}
close $net_list
write_db $::env(RESULTS_DIR)/eco_1_edit.odb

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 1108 "nets are left unrouted after the change"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_route.sdc
report_stage eco_2_route
