source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BFE_FLOW_DIR)/stage_reports.tcl
source $::env(BFE_FLOW_DIR)/eco_place.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1001 "no instance $name"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 1002 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

set net_count 0
proc fresh_net { hint } {
  global net_count
  incr net_count
  return [odb::dbNet_create [ord::get_db_block] "eco_${hint}_$net_count"]
}

# the net on a pin of a released cell, made if the pin is open
proc net_of { name pin } {
  set iterm [find_iterm [find_inst $name] $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [fresh_net open]
    $iterm connect $net
  }
  return $net
}

# an input port is taken behind its port buffer
proc port_source { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 1003 "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      return [[find_iterm $buffer Y] getNet]
    }
  }
  return $net
}

proc scan_master { name } {
  if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|R)$} $name -> drive flavour] } {
    utl::error FLW 1004 "no scan twin for $name"
  }
  return SDFHx${drive}_ASAP7_75t_$flavour
}

# new cells and their output nets
set new_insts {}
set new_nets [dict create]
proc make_cell { master_name name } {
  global new_insts
  regsub -all {([][])} $name {\\\1} name
  set master [eco_even_master $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1005 "cannot make $name"
  }
  lappend new_insts $inst
  return $inst
}

# a net never takes a cell's name, which netlist readers refuse
proc output_net { name } {
  global new_nets
  if { ![dict exists $new_nets $name] } {
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] "${name}_y"]
  }
  return [dict get $new_nets $name]
}

# filler gives way to the new cells and is placed again after routing
remove_fillers
set start_cells [open $::env(RESULTS_DIR)/eco_0_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $start_cells [$inst getName]
}
close $start_cells
global_route -start_incremental

# Released logic is used where it already computes a gate of the change: a
# net is taken back through buffers and inverter pairs to its root, and a
# released gate of the same function on the same roots stands for the new one.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc family_of { master_name } {
  regexp {^([A-Z]+[0-9]*?)(x|_)} $master_name -> family
  return $family
}

proc root_net { net } {
  for { set step 0 } { $step < 12 } { incr step } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return $net
    }
    set family [family_of [[$driver getMaster] getName]]
    if { $family eq "BUF" } {
      set net [[find_iterm $driver A] getNet]
      continue
    }
    if { $family eq "INV" } {
      set above [driver_of [[find_iterm $driver A] getNet]]
      if { $above ne "" && [family_of [[$above getMaster] getName]] eq "INV" } {
        set net [[find_iterm $above A] getNet]
        continue
      }
    }
    return $net
  }
  return $net
}

# nets that carry the root's value, through buffers and inverter pairs
proc tree_nets { root } {
  set found [list $root]
  set pending [list [list $root 0 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net inverted depth
    if { $depth > 10 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set family [family_of [[$inst getMaster] getName]]
      if { $family ni {BUF INV} } {
        continue
      }
      set out [[find_iterm $inst Y] getNet]
      if { $out eq "NULL" } {
        continue
      }
      set flipped [expr { $family eq "INV" ? 1 - $inverted : $inverted }]
      if { !$flipped } {
        lappend found $out
      }
      lappend pending [list $out $flipped [expr { $depth + 1 }]]
    }
  }
  return $found
}

proc input_roots { inst } {
  set roots {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    lappend roots [list [[$iterm getMTerm] getName] [[root_net $net] getName]]
  }
  return $roots
}

proc same_inputs { family wanted found } {
  if { [llength $wanted] != [llength $found] } {
    return 0
  }
  if { [regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$} $family] } {
    return [expr { [lsort [lmap item $wanted { lindex $item 1 }]] eq [lsort [lmap item $found { lindex $item 1 }]] }]
  }
  return [expr { [lsort $wanted] eq [lsort $found] }]
}

proc released_equivalent { master_name inputs } {
  set family [family_of $master_name]
  set wanted [lmap item $inputs { list [lindex $item 0] [[root_net [lindex $item 1]] getName] }]
  set first [root_net [lindex $inputs 0 1]]
  foreach net [tree_nets $first] {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [family_of [[$inst getMaster] getName]] ne $family || [string match eco_* [$inst getName]] } {
        continue
      }
      if { [same_inputs $family $wanted [input_roots $inst]] } {
        set out [$inst findITerm Y]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } {
          return [$out getNet]
        }
      }
    }
  }
  return ""
}

# registers and clock gates of the change, with their cones from synthesis
source $::env(BFE_ECO_CELLS)
set clock_choices {}
set scan_registers {}
set scan_gates {}
set reused 0
proc resolve { source rest } {
  switch $source {
    pin {
      return [net_of {*}$rest]
    }
    net {
      return [output_net [lindex $rest 0]]
    }
    port {
      return [port_source [lindex $rest 0]]
    }
  }
  utl::error FLW 1006 "cannot connect to $source"
}

foreach record $eco_records {
  lassign $record kind name master out connections
  if { $kind eq "gate" } {
    continue
  }
  # a new gate drives ten registers, so it takes the x3 drive for the clock's
  # slew
  if { $kind eq "register" } {
    set master [scan_master $master]
  } else {
    regsub {^ICGx\d+} $master ICGx3 master
  }
  set inst [make_cell $master $name]
  set out_pin [dict get {register QN gate_cell GCLK} $kind]
  [find_iterm $inst $out_pin] connect [output_net $out]
  if { $kind eq "register" } {
    lappend scan_registers $inst
  } else {
    lappend scan_gates $inst
  }
}

foreach record $eco_records {
  lassign $record kind name master out connections
  if { $kind ne "gate" } {
    continue
  }
  set inputs {}
  foreach connection $connections {
    set rest [lassign $connection pin source]
    lappend inputs [list $pin [resolve $source $rest]]
  }
  set equivalent [released_equivalent $master $inputs]
  if { $equivalent ne "" } {
    dict set new_nets $out $equivalent
    incr reused
    continue
  }
  set inst [make_cell $master $name]
  [find_iterm $inst Y] connect [output_net $out]
  foreach item $inputs {
    [find_iterm $inst [lindex $item 0]] connect [lindex $item 1]
  }
}

foreach record $eco_records {
  lassign $record kind name master out connections
  if { $kind eq "gate" } {
    continue
  }
  set inst [find_inst $name]
  foreach connection $connections {
    set rest [lassign $connection pin source]
    if { $source eq "clock_of" } {
      lappend clock_choices [list $inst $rest]
    } elseif { $source eq "pin_of" } {
      [find_iterm $inst $pin] connect [net_of {*}$rest]
    } elseif { $source ne "scan_enable" } {
      [find_iterm $inst $pin] connect [resolve $source $rest]
    }
  }
}
utl::info FLW 1019 "Took $reused gates of the change from released logic."
utl::info FLW 1007 "Made [llength $new_insts] cells of the change from its synthesis."

set lanes 0
while { [$block findInst "u_egress.g_slice\[$lanes\].u_slice.eg_copy\$_DFF_P_"] ne "NULL" } {
  incr lanes
}

proc sta_name { name } {
  regsub -all {\\} $name {} name
  regsub -all {([][])} $name {\\\1} name
  return $name
}

# copy bit: the slice side of each lane's hit takes the lane's disable, so
# that both the E6 and the skid copy bit see hit and not disabled
set hand 0
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set pair [expr { $lane / 2 }]
  set side [expr { $lane % 2 }]
  set hit "g_pair\[$pair\].u_pair.g_lane\[$side\].u_lane.e5_hit\$_DFF_P_"
  set copy "u_egress.g_slice\[$lane\].u_slice.eg_copy\$_DFF_P_"
  set skid "u_egress.g_slice\[$lane\].u_slice.skid_copy\$_DFF_P_"
  set slice_cells [dict create]
  foreach cell [get_fanin -to [get_pins [list [sta_name $copy]/D [sta_name $skid]/D]] -flat -only_cells] {
    dict set slice_cells [string map {\\ {}} [get_full_name $cell]] 1
  }
  set lane_cells [dict create]
  foreach cell [get_fanin -to [get_pins [sta_name $hit]/D] -flat -only_cells] {
    dict set lane_cells [string map {\\ {}} [get_full_name $cell]] 1
  }

  # loads of the hit on the slice side, found past buffers and inverters that
  # serve both sides, each with the sense of its net (1: hit, 0: not hit)
  set groups [dict create]
  set pending [list [list [net_of $hit QN] 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net sense
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set load [string map {\\ {}} [$inst getName]]
      set to_slice [dict exists $slice_cells $load]
      if { !$to_slice } {
        continue
      }
      if { ![dict exists $lane_cells $load] } {
        dict lappend groups [list $net $sense] $iterm
        continue
      }
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend pending [list [[find_iterm $inst Y] getNet] $sense]
      } elseif { [string match INV* $master] } {
        lappend pending [list [[find_iterm $inst Y] getNet] [expr { 1 - $sense }]]
      } else {
        utl::error FLW 1008 "$load serves both the lane and the slice of lane $lane"
      }
    }
  }
  if { [dict size $groups] == 0 } {
    utl::error FLW 1009 "no slice load found on the hit of lane $lane"
  }

  # where the net carries the hit, an AND with the inverted disable; where it
  # carries its inverse, an OR with the disable
  set disable_inverted [net_of "u_resid.e5_disable\[$lane\]\$_DFF_P_" QN]
  set disable_net ""
  set part 0
  dict for {key loads} $groups {
    lassign $key net sense
    if { $sense } {
      set gate [make_cell AND2x2_ASAP7_75t_R "eco_lane_copy_hit_${lane}_$part"]
      [find_iterm $gate A] connect $net
      [find_iterm $gate B] connect $disable_inverted
    } else {
      if { $disable_net eq "" } {
        set disable [make_cell INVx1_ASAP7_75t_R "eco_lane_disable_inv_$lane"]
        [find_iterm $disable A] connect $disable_inverted
        set disable_net [fresh_net lane_disable]
        [find_iterm $disable Y] connect $disable_net
        incr hand
      }
      set gate [make_cell OR2x2_ASAP7_75t_R "eco_lane_copy_hit_${lane}_$part"]
      [find_iterm $gate A] connect $net
      [find_iterm $gate B] connect $disable_net
    }
    set slice_net [fresh_net slice_hit]
    [find_iterm $gate Y] connect $slice_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $slice_net
    }
    incr hand
    incr part
  }
}

# read data of 0x0440: page 4, word 16 of the channel address, whose
# registers give the inverted bits
set address {}
for { set bit 0 } { $bit < 9 } { incr bit } {
  lappend address [net_of "u_regs.channel_address\[$bit\]\$_DFF_P_" QN]
}
proc gate_of { master name inputs } {
  global hand
  set inst [make_cell $master $name]
  foreach {pin net} $inputs {
    [find_iterm $inst $pin] connect $net
  }
  set net [fresh_net $name]
  [find_iterm $inst Y] connect $net
  incr hand
  return $net
}
set zeros_high [gate_of AND4x1_ASAP7_75t_R eco_read_select_high \
  [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 3]]]
set zeros_low [gate_of AND3x1_ASAP7_75t_R eco_read_select_low \
  [list A [lindex $address 2] B [lindex $address 1] C [lindex $address 0]]]
set ones [gate_of NOR2x1_ASAP7_75t_R eco_read_select_ones [list A [lindex $address 8] B [lindex $address 4]]]
set read_select [gate_of AND3x1_ASAP7_75t_R eco_read_select [list A $zeros_high B $zeros_low C $ones]]

for { set lane 0 } { $lane < $lanes } { incr lane } {
  set register "u_core_cfg.channel_rdata\[$lane\]\$_DFF_P_"
  set data_pin [find_iterm [find_inst $register] D]
  set old [$data_pin getNet]
  $data_pin disconnect
  set value [gate_of INVx1_ASAP7_75t_R "eco_read_lane_$lane" \
    [list A [net_of "u_core_cfg.lane_disable\[$lane\]\$_DFF_P_" QN]]]
  set merged [gate_of AO21x1_ASAP7_75t_R "eco_read_data_$lane" [list A1 $read_select A2 $value B $old]]
  $data_pin connect $merged
}

# ID bit 8 (revision 1): set in the acknowledge of a local read of address 0,
# that is the register side idle and out of reset, cfg_req high, its
# synchronized acknowledge low, cfg_we low and cfg_addr[15:2] zero
set address_ports {}
for { set bit 2 } { $bit < 16 } { incr bit } {
  lappend address_ports [port_source "cfg_addr\[$bit\]"]
}
set high_a [gate_of OR4x1_ASAP7_75t_R eco_id_address_a [list A [lindex $address_ports 0] B [lindex $address_ports 1] \
  C [lindex $address_ports 2] D [lindex $address_ports 3]]]
set high_b [gate_of OR4x1_ASAP7_75t_R eco_id_address_b [list A [lindex $address_ports 4] B [lindex $address_ports 5] \
  C [lindex $address_ports 6] D [lindex $address_ports 7]]]
set high_c [gate_of OR4x1_ASAP7_75t_R eco_id_address_c [list A [lindex $address_ports 8] B [lindex $address_ports 9] \
  C [lindex $address_ports 10] D [lindex $address_ports 11]]]
set high_d [gate_of OR3x1_ASAP7_75t_R eco_id_address_d [list A [lindex $address_ports 12] B [lindex $address_ports 13] \
  C [port_source cfg_we]]]
set busy [gate_of NAND3x1_ASAP7_75t_R eco_id_busy [list A [net_of "u_regs.state\[0\]\$_DFF_P_" QN] \
  B [net_of "u_regs.state\[1\]\$_DFF_P_" QN] C [net_of "u_regs.u_ack_sync.sync_out\$_DFF_P_" QN]]]
set test_off [gate_of INVx1_ASAP7_75t_R eco_id_scan_mode [list A [port_source scan_mode]]]
set in_reset [gate_of AND2x2_ASAP7_75t_R eco_id_reset [list A $test_off \
  B [net_of "u_reg_reset_sync.second_stage\$_DFF_P_" QN]]]
set no_request [gate_of INVx1_ASAP7_75t_R eco_id_request [list A [port_source cfg_req]]]
set address_any [gate_of OR4x1_ASAP7_75t_R eco_id_address [list A $high_a B $high_b C $high_c D $high_d]]
set blocked [gate_of OR3x1_ASAP7_75t_R eco_id_blocked [list A $busy B $in_reset C $no_request]]
set revision [gate_of NOR2x1_ASAP7_75t_R eco_id_revision [list A $address_any B $blocked]]
set id_pin [find_iterm [find_inst "u_regs.cfg_rdata\[8\]\$_DFF_P_"] D]
set old [$id_pin getNet]
$id_pin disconnect
$id_pin connect [gate_of OR2x2_ASAP7_75t_R eco_id_bit [list A $old B $revision]]
utl::info FLW 1010 "Made $hand cells by hand for the copy bit, the read data and the revision."

# every new register is clocked by a new gate, so no released gate takes load
foreach choice $clock_choices {
  lassign $choice inst candidates
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    utl::error FLW 1015 "[$inst getName] would load a released clock gate"
  }
}

# places: each new cell beside what it connects to, in free sites, with no
# released cell moved
set targets [eco_targets $new_insts]
set moved [eco_legalize $targets]
utl::info FLW 1011 "Placed [llength $new_insts] new cells, [format %.1f [expr { $moved / $dbu / [llength $new_insts] }]] um from their targets on average."

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Each input of a new cell taps the branch of its signal's buffer tree that
# runs nearest, so that no released root, such as the core reset, takes the
# load and wire of a far cell.
set tapped 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [string match eco_* [$net getName]] } {
      continue
    }
    set best $net
    set best_distance 1e18
    foreach candidate [tree_nets [root_net $net]] {
      set driver [driver_of $candidate]
      if { $driver eq "" || [$candidate getSigType] eq "CLOCK" || [string match eco_* [$driver getName]] } {
        continue
      }
      set gap [distance $inst $driver]
      if { $gap < $best_distance } {
        set best $candidate
        set best_distance $gap
      }
    }
    if { $best ne $net } {
      $iterm disconnect
      $iterm connect $best
      incr tapped
    }
  }
}
utl::info FLW 1024 "Moved $tapped inputs of new cells to nearer branches of their signals."

# A new clock gate takes the clock and scan enable of the released gate with
# the same enable where there is one, so that its registers see the clock of
# the banks beside them; otherwise those of the nearest released gate of its
# module.
foreach choice $clock_choices {
  lassign $choice inst candidates
  set enable [[root_net [[find_iterm $inst ENA] getNet]] getName]
  set best ""
  set best_distance 1e18
  foreach name $candidates {
    set other [find_inst $name]
    set gap [distance $inst $other]
    if { [[root_net [[find_iterm $other ENA] getNet]] getName] eq $enable } {
      set gap -1
    }
    if { $gap < $best_distance } {
      set best $other
      set best_distance $gap
    }
  }
  [find_iterm $inst CLK] connect [[find_iterm $best CLK] getNet]
  [find_iterm $inst SE] connect [[find_iterm $best SE] getNet]
  set twin [expr { $best_distance < 0 ? "same enable" : "nearest" }]
  utl::info FLW 1018 "[$inst getName] takes the clock of [$best getName] ($twin)."
}

# scan: each new register goes into the core_clk chain ahead of the chain's
# register nearest to it, and takes that register's scan enable; the new
# clock gate takes the scan enable of the nearest released gate
set chains [dict create]
set chain_file [open $::env(BFE_ECO_START_CHAINS)]
gets $chain_file
while { [gets $chain_file line] >= 0 } {
  lassign [split $line ,] chain clock position name
  dict lappend chains $chain [list $clock $name]
}
close $chain_file

set chain_members {}
dict for {chain members} $chains {
  foreach member $members {
    lassign $member clock name
    if { $clock eq "core_clk" } {
      lappend chain_members [list [find_inst $name] $chain]
    }
  }
}

set ahead [dict create]
foreach inst $scan_registers {
  set best ""
  set best_distance 1e18
  foreach member $chain_members {
    set gap [distance $inst [lindex $member 0]]
    if { $gap < $best_distance } {
      set best [lindex $member 0]
      set best_distance $gap
    }
  }
  dict lappend ahead [$best getName] $inst
}

dict for {name insts} $ahead {
  set next [find_inst $name]
  set in_pin [find_iterm $next SI]
  set previous [$in_pin getNet]
  $in_pin disconnect
  foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $insts] {
    [find_iterm $inst SI] connect $previous
    [find_iterm $inst SE] connect [[find_iterm $next SE] getNet]
    set previous [[find_iterm $inst QN] getNet]
  }
  $in_pin connect $previous
}

# chains with the new registers in their places
set report [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $report "chain,clock,position,instance,x_um,y_um"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member clock name
    set order {}
    if { [dict exists $ahead $name] } {
      set order [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [dict get $ahead $name]]
    }
    lappend order [find_inst $name]
    foreach inst $order {
      lassign [$inst getLocation] x y
      puts $report [format "%d,%s,%d,%s,%.3f,%.3f" $chain $clock $position [$inst getName] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      incr position
    }
  }
}
close $report

global_connect

# every cell left open is an error
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm getNet] eq "NULL" } {
      utl::error FLW 1012 "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# the list of what the change added
set listing [open $::env(REPORTS_DIR)/eco_cells.rpt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
close $listing
check_placement -verbose -disallow_one_site_gaps -report_file_name $::env(REPORTS_DIR)/eco_1_edit_placement.rpt
write_db $::env(RESULTS_DIR)/eco_1_edit.odb
report_stage eco_1_edit

# nets at the new cells lose their wires and are routed again
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set cleared [eco_clear_wires [dict values $touched]]
utl::info FLW 1013 "Routing [dict size $touched] nets at the new cells again, $cleared of them had wires."
set net_list [open $::env(REPORTS_DIR)/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
  puts $net_list $name
}
close $net_list

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_2_route_antennas.rpt
if { ![design_is_routed] } {
  utl::error FLW 1014 "nets are left unrouted after the change"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_route.sdc
extract_wires $::env(RESULTS_DIR)/5_2_route.spef
report_stage eco_2_route
