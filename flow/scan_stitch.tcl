set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}
if { [llength $scan_flops] == 0 } {
  utl::error FLW 911 "no scan flops to stitch"
}

# the flow skips the first placement when every pin is fixed, so place here
# to give the chains their locations
if { ![[lindex $scan_flops 0] isPlaced] } {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(BFE_FLOW_DIR)/place_crossings.tcl

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc is_port { object } {
  return [string match *dbBTerm* $object]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# clock port at the root of a register's clock, through gates and buffers
proc clock_root { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    if { [is_port $driver] } {
      return [$driver getName]
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [pin_net $driver CLK]
    } elseif { [is_buffer $driver] } {
      set net [pin_net $driver A]
    } else {
      return ""
    }
  }
}

# what feeds a register's D, through buffers and inverters
proc data_source { net } {
  set driver [net_driver $net]
  while { $driver ne "NULL" && ![is_port $driver] && [is_buffer $driver] } {
    set driver [net_driver [pin_net $driver A]]
  }
  return $driver
}

# domains
set clock_of_net [dict create]
set domain_flops [dict create core_clk {} reg_clk {}]
foreach inst $scan_flops {
  set clock_net [pin_net $inst CLK]
  if { ![dict exists $clock_of_net $clock_net] } {
    dict set clock_of_net $clock_net [clock_root $clock_net]
  }
  set clock [dict get $clock_of_net $clock_net]
  if { ![dict exists $domain_flops $clock] } {
    utl::error FLW 912 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domain_flops $clock $inst
}

# first stages of synchronizers: fed by the other clock or by a reset pin
proc is_first_stage { inst clock clock_of_net } {
  set source [data_source [pin_net $inst D]]
  if { $source eq "NULL" } {
    return 0
  }
  if { [is_port $source] } {
    return [string match *rst_n [$source getName]]
  }
  if { ![string match SDF* [[$source getMaster] getName]] } {
    return 0
  }
  set source_net [pin_net $source CLK]
  return [expr { [dict exists $clock_of_net $source_net]
                 && [dict get $clock_of_net $source_net] ne $clock }]
}

# a chain runs west along the upper half of its slice and back east along
# the lower half, in columns, so it starts and ends at the east edge
proc chain_order { flops dbu } {
  set column [expr { 5.0 * $dbu }]
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -decreasing -index 2 $points]
  set half [expr { [llength $points] / 2 }]

  set order {}
  foreach part [list [lrange $points 0 [expr { $half - 1 }]] [lrange $points $half end]] \
          westward {1 0} {
    set columns [dict create]
    foreach point $part {
      dict lappend columns [expr { int([lindex $point 1] / $column) }] $point
    }
    set keys [lsort -integer [dict keys $columns]]
    if { $westward } {
      set keys [lreverse $keys]
    }
    set upward 0
    foreach key $keys {
      set sorted [lsort -real -index 2 [dict get $columns $key]]
      if { !$upward } {
        set sorted [lreverse $sorted]
      }
      foreach point $sorted {
        lappend order [lindex $point 0]
      }
      set upward [expr { !$upward }]
    }
  }
  return $order
}

# nearest clock gate above a register, through buffers, or none
proc clock_gate { net } {
  set driver [net_driver $net]
  while { $driver ne "NULL" && ![is_port $driver] && [is_buffer $driver] } {
    set driver [net_driver [pin_net $driver A]]
  }
  if { $driver eq "NULL" || [is_port $driver] || ![string match ICG* [[$driver getMaster] getName]] } {
    return ""
  }
  return [$driver getName]
}

# registers of one clock gate in a run, in each half of the chain
# A hop between gates missed hold by up to 50 ps, since gated branches differ by
# tens of ps and the derate is taken back only above the gates. The runs that
# hold the chain's ends stay there; between them the nearest run comes next,
# either way round, as the egress gates span the whole width.
proc gate_order { order } {
  set count [llength $order]
  set runs [dict create]
  set position 0
  foreach inst $order {
    set half [expr { $position >= $count / 2 }]
    set gate [clock_gate [pin_net $inst CLK]]
    if { $gate eq "" } {
      set key [list $half free [$inst getName]]
    } else {
      set key [list $half $gate]
    }
    if { $position == 0 } {
      set first $key
    }
    set last $key
    dict lappend runs $key $inst
    incr position
  }

  set grouped [dict get $runs $first]
  set runs [dict remove $runs $first]
  set tail {}
  if { $last ne $first } {
    set tail [dict get $runs $last]
    set runs [dict remove $runs $last]
  }
  foreach half {0 1} {
    set left [dict filter $runs script {key members} { expr { [lindex $key 0] == $half } }]
    while { [dict size $left] > 0 } {
      lassign [[lindex $grouped end] getLocation] x y
      set best_distance ""
      dict for {key members} $left {
        foreach run [list $members [lreverse $members]] {
          lassign [[lindex $run 0] getLocation] run_x run_y
          set distance [expr { abs($run_x - $x) + abs($run_y - $y) }]
          if { $best_distance eq "" || $distance < $best_distance } {
            set best_distance $distance
            set best_key $key
            set best_run $run
          }
        }
      }
      lappend grouped {*}$best_run
      set left [dict remove $left $best_key]
    }
  }
  return [concat $grouped $tail]
}

# chains 0 to 6 on core_clk, chain 7 on reg_clk
set chains {}
set by_height {}
foreach inst [dict get $domain_flops core_clk] {
  lappend by_height [list $inst [lindex [$inst getLocation] 1]]
}
set core_flops {}
foreach item [lsort -integer -decreasing -index 1 $by_height] {
  lappend core_flops [lindex $item 0]
}
set slice [expr { int(ceil([llength $core_flops] / 7.0)) }]
for { set chain 0 } { $chain < 7 } { incr chain } {
  set part [lrange $core_flops [expr { $chain * $slice }] [expr { ($chain + 1) * $slice - 1 }]]
  lappend chains $chain core_clk [gate_order [chain_order $part $dbu]]
}
lappend chains 7 reg_clk [gate_order [chain_order [dict get $domain_flops reg_clk] $dbu]]

set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
# share of the core's width within which a chain ends east
set chain_end_share 0.15
set report [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $report "chain,clock,position,instance,x_um,y_um"

foreach {chain clock order} $chains {
  if { [llength $order] == 0 } {
    utl::error FLW 913 "chain $chain on $clock has no registers"
  }

  # End the chain on a register that samples its own clock. Where the last
  # one is a synchronizer's first stage, the one moved in its place must also
  # lie near the east edge, since the run before it can end anywhere.
  set last [expr { [llength $order] - 1 }]
  set east 0
  foreach inst [lrange $order [expr { [llength $order] / 2 }] end] {
    set east [expr { max($east, [lindex [$inst getLocation] 0]) }]
  }
  set core [$block getCoreArea]
  set reach [expr { $chain_end_share * ([$core xMax] - [$core xMin]) }]
  set index $last
  while { $index >= 0 && ([is_first_stage [lindex $order $index] $clock $clock_of_net]
                          || $east - [lindex [[lindex $order $index] getLocation] 0] > $reach) } {
    incr index -1
  }
  if { $index < 0 } {
    utl::error FLW 914 "chain $chain has no register to end on"
  }
  if { $index != $last } {
    set keep [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $keep]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    lassign [$inst getLocation] x y
    puts $report [format "%d,%s,%d,%s,%.3f,%.3f" $chain $clock $position [$inst getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    incr position
  }

  # the port's tie-off, and anything else on its net, moves to a net of its
  # own, and a buffer from the last register drives the port
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set others [$out_net getITerms]
  if { [llength $others] > 0 } {
    set tie_net [odb::dbNet_create $block "scan_out_tie_$chain"]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $tie_net
    }
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [llength [$tie_net getITerms]] == 1 && [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  utl::info FLW 915 "Chain $chain on $clock: [llength $order] registers."
}
close $report
