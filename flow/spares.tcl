# spare cells for metal-only changes, placed once global placement stands

if { ![info exists ::env(BFE_SPARES)] || !$::env(BFE_SPARES) } {
  return
}

# The flow sources this file inside a procedure, so what the procedures
# below read lives in the global namespace.
set block [ord::get_db_block]
set ::spare_microns [$block getDefUnits]
set ::spare_reach [expr { $::env(BFE_SPARE_REACH) * $::spare_microns }]

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 991 "spare cell $name is not in the libraries"
  }
  return $master
}

# macro row and the bands and channels around it
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $macros] == 0 } {
  utl::error FLW 992 "no macro found to lay the spare regions out from"
}
set macros [lsort -integer -index 0 $macros]
set row_bottom [tcl::mathfunc::min {*}[lmap box $macros { lindex $box 1 }]]
set row_top [tcl::mathfunc::max {*}[lmap box $macros { lindex $box 3 }]]

set regions [list \
  [list north [$core xMin] $row_top [$core xMax] [$core yMax]] \
  [list south [$core xMin] [$core yMin] [$core xMax] $row_bottom]]
set channel 0
set left [$core xMin]
foreach box [concat $macros [list [list [$core xMax] 0 [$core xMax] 0]]] {
  # gaps narrower than a cluster's spread hold no rows between the halos
  if { [lindex $box 0] - $left > 10 * $::spare_microns } {
    lappend regions [list channel$channel $left $row_bottom [lindex $box 0] $row_top]
    incr channel
  }
  set left [expr { max($left, [lindex $box 2]) }]
}

# function cells of each region, by their centres
proc is_function_cell { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] eq "CORE" && ![$master isFiller]
                 && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]] }]
}
set counts [dict create]
foreach region $regions {
  dict set counts [lindex $region 0] 0
}
foreach inst [$block getInsts] {
  if { ![is_function_cell $inst] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      dict incr counts $name
      break
    }
  }
}

# Each region gets one cluster for every cells_per_cluster of its cells, and
# at least as many as keep each point within reach of a cluster's centre.
# Clusters sit at the centres of equal tiles, and 3 um of the reach is left
# for the spread of a legalized cluster.
proc cluster_grid { width height cells } {
  set needed [expr { max(1, int(ceil(double($cells) / $::env(BFE_SPARE_CELLS_PER_CLUSTER)))) }]
  set limit [expr { $::spare_reach - 3 * $::spare_microns }]
  set best {}
  for { set columns 1 } { $columns <= 64 } { incr columns } {
    for { set rows 1 } { $rows <= 8 } { incr rows } {
      set distance [expr { ($width / double($columns) + $height / double($rows)) / 2 }]
      if { $distance > $limit || $columns * $rows < $needed } {
        continue
      }
      set candidate [list [expr { $columns * $rows }] $distance $columns $rows]
      if { $best eq "" || [lindex $candidate 0] < [lindex $best 0]
           || ([lindex $candidate 0] == [lindex $best 0] && $distance < [lindex $best 1]) } {
        set best $candidate
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 993 "no grid of clusters keeps a region of $width x $height within reach"
  }
  return [lrange $best 2 3]
}

# With BFE_SPARE_SEEK set, a tile's cluster moves, within the reach that its
# tile leaves and at most that many um, to the point with the fewest signal
# pins of placed cells around it, since those pins' own wiring takes the M2
# tracks that a later change needs beside the cluster.
set seek 0
if { [info exists ::env(BFE_SPARE_SEEK)] } {
  set seek [expr { int($::env(BFE_SPARE_SEEK)) }]
}
if { $seek > 0 } {
  set pins [dict create]
  foreach inst [$block getInsts] {
    if { ![is_function_cell $inst] } {
      continue
    }
    set box [$inst getBBox]
    set bin [list [expr { ([$box xMin] + [$box xMax]) / 2 / $::spare_microns }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 / $::spare_microns }]]
    set count 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
        incr count
      }
    }
    dict incr pins $bin $count
  }
}

proc pins_around { pins x y } {
  set total 0
  for { set bin_x [expr { $x - 6 }] } { $bin_x < $x + 6 } { incr bin_x } {
    for { set bin_y [expr { $y - 3 }] } { $bin_y < $y + 3 } { incr bin_y } {
      if { [dict exists $pins [list $bin_x $bin_y]] } {
        incr total [dict get $pins [list $bin_x $bin_y]]
      }
    }
  }
  return $total
}

set clusters {}
set seek_report [open $::env(REPORTS_DIR)/spares_seek.csv w]
puts $seek_report "cluster,centre_x_um,centre_y_um,x_um,y_um,pins_at_centre,pins"
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  lassign [cluster_grid [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] [dict get $counts $name]] columns rows
  set left [expr { int(($::spare_reach - 3 * $::spare_microns
                        - (($x1 - $x0) / double($columns) + ($y1 - $y0) / double($rows)) / 2) / $::spare_microns) }]
  set reach [expr { min($seek, $left) }]
  set index 0
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $x0 + int(($column + 0.5) * ($x1 - $x0) / $columns) }]
      set y [expr { $y0 + int(($row + 0.5) * ($y1 - $y0) / $rows) }]
      if { $reach > 0 } {
        set centre_x [expr { $x / $::spare_microns }]
        set centre_y [expr { $y / $::spare_microns }]
        set best [list [pins_around $pins $centre_x $centre_y] 0 $centre_x $centre_y]
        set at_centre [lindex $best 0]
        for { set dx -$reach } { $dx <= $reach } { incr dx } {
          for { set dy [expr { abs($dx) - $reach }] } { $dy <= $reach - abs($dx) } { incr dy } {
            set cx [expr { $centre_x + $dx }]
            set cy [expr { $centre_y + $dy }]
            if { $cx - 4 < $x0 / $::spare_microns || $cx + 4 > $x1 / $::spare_microns
                 || $cy - 2 < $y0 / $::spare_microns || $cy + 2 > $y1 / $::spare_microns } {
              continue
            }
            set candidate [list [pins_around $pins $cx $cy] [expr { abs($dx) + abs($dy) }] $cx $cy]
            if { [lindex $candidate 0] < [lindex $best 0]
                 || ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1]) } {
              set best $candidate
            }
          }
        }
        set x [expr { [lindex $best 2] * $::spare_microns }]
        set y [expr { [lindex $best 3] * $::spare_microns }]
        puts $seek_report [format "%s_%02d,%d,%d,%d,%d,%d,%d" $name $index $centre_x $centre_y \
          [lindex $best 2] [lindex $best 3] $at_centre [lindex $best 0]]
      }
      lappend clusters [list [format "%s_%02d" $name $index] $x $y core_clk $::env(BFE_SPARE_MIX)]
      incr index
    }
  }
  utl::info FLW 994 "Spare region $name: [dict get $counts $name] cells, $columns x $rows clusters."
}
close $seek_report

# the register port's own cluster, at the centre of its logic
set register_cells [lmap inst [$block getInsts] {
  if { ![string match $::env(BFE_SPARE_REGISTER_PORT) [$inst getName]] } { continue }
  set inst
}]
if { [llength $register_cells] == 0 } {
  utl::error FLW 995 "no cell of the register port matches $::env(BFE_SPARE_REGISTER_PORT)"
}
set x_sum 0
set y_sum 0
foreach inst $register_cells {
  set box [$inst getBBox]
  incr x_sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
  incr y_sum [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
lappend clusters [list register_00 [expr { $x_sum / [llength $register_cells] }] \
  [expr { $y_sum / [llength $register_cells] }] reg_clk $::env(BFE_SPARE_REGISTER_MIX)]

# Classes whose endpoints keep the least setup slack get clusters of their own
# at the centres of equal parts of their cells, taken along the strip, so that
# a change there has a short detour.
foreach {name pattern parts} $::env(BFE_SPARE_CRITICAL) {
  set points {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [is_function_cell $inst] } {
      set box [$inst getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  if { [llength $points] < $parts } {
    utl::error FLW 989 "class $name ($pattern) has [llength $points] cells, fewer than its $parts clusters"
  }
  set points [lsort -integer -index 0 $points]
  set centres {}
  for { set part 0 } { $part < $parts } { incr part } {
    set first [expr { $part * [llength $points] / $parts }]
    set last [expr { ($part + 1) * [llength $points] / $parts - 1 }]
    set members [lrange $points $first $last]
    set x [expr { [tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / [llength $members] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members] }]
    lappend centres [list $x $y]
  }

  # With BFE_SPARE_CRITICAL_GROUPING set, each cell joins its nearest centre
  # and each centre moves to the point that is nearest to its farthest member,
  # a few rounds, so that cells placed off the class's row, in a channel, get
  # a cluster near them. Distances are Manhattan, as the spare report's reach
  # is, and the point is the middle of the members' extent along both
  # diagonals (x + y and x - y), which a mean leaves up to a few um too far.
  if { [info exists ::env(BFE_SPARE_CRITICAL_GROUPING)] && $::env(BFE_SPARE_CRITICAL_GROUPING) } {
    for { set round 0 } { $round < 20 } { incr round } {
      set extents [lrepeat $parts {}]
      foreach point $points {
        lassign $point px py
        set nearest 0
        set distance 1e30
        for { set part 0 } { $part < $parts } { incr part } {
          lassign [lindex $centres $part] cx cy
          set here [expr { abs($px - $cx) + abs($py - $cy) }]
          if { $here < $distance } {
            set distance $here
            set nearest $part
          }
        }
        set sum [expr { $px + $py }]
        set difference [expr { $px - $py }]
        set extent [lindex $extents $nearest]
        if { $extent eq {} } {
          set extent [list $sum $sum $difference $difference]
        } else {
          lassign $extent sum_low sum_high difference_low difference_high
          set extent [list [expr { min($sum_low, $sum) }] [expr { max($sum_high, $sum) }] \
            [expr { min($difference_low, $difference) }] [expr { max($difference_high, $difference) }]]
        }
        lset extents $nearest $extent
      }
      for { set part 0 } { $part < $parts } { incr part } {
        set extent [lindex $extents $part]
        if { $extent ne {} } {
          lassign $extent sum_low sum_high difference_low difference_high
          set middle_sum [expr { ($sum_low + $sum_high) / 2 }]
          set middle_difference [expr { ($difference_low + $difference_high) / 2 }]
          lset centres $part [list [expr { ($middle_sum + $middle_difference) / 2 }] \
            [expr { ($middle_sum - $middle_difference) / 2 }]]
        }
      }
    }
  }
  for { set part 0 } { $part < $parts } { incr part } {
    lassign [lindex $centres $part] x y
    lappend clusters [list [format "%s_%02d" $name $part] $x $y core_clk $::env(BFE_SPARE_MIX)]
  }
  utl::info FLW 988 "Spare class $name: [llength $points] cells, $parts clusters."
}

# clock nets of the spare flops: the ports' own nets, which the tree builds from
proc clock_net { port } {
  set term [[ord::get_db_block] findBTerm $port]
  if { $term eq "NULL" || [$term getNet] eq "NULL" } {
    utl::error FLW 996 "no net on clock port $port"
  }
  return [$term getNet]
}

# A cluster is a short block of cells around its centre. Every input is tied
# low by the cluster's own tie cell, outputs stay open, and gates and ties are
# kept from repair. Flops are left free, since the tree builder stops on a
# flop that it may not touch.
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [$site_height getHeight]
set report [open $::env(REPORTS_DIR)/spares.csv w]
puts $report "instance,master,cluster,x_um,y_um"
set created 0
foreach cluster $clusters {
  lassign $cluster name x y clock mix
  set low [odb::dbNet_create $block spare_${name}_low]
  set cells [list TIELOx1_ASAP7_75t_R tielox1 1 TIEHIx1_ASAP7_75t_R tiehix1 1]
  foreach {master count} $mix {
    lappend cells $master [string tolower [string map {_ASAP7_75t_R ""} $master]] $count
  }
  set slot 0
  foreach {master_name kind count} $cells {
    set master [spare_master $master_name]
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$copy]
      set column [expr { $slot % 6 }]
      set line [expr { $slot / 6 }]
      $inst setLocation [expr { $x + ($column - 3) * $::spare_microns }] [expr { $y + ($line - 1) * $row_height }]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$mterm getName] eq "CLK" } {
          $iterm connect [clock_net $clock]
        } elseif { [$mterm getIoType] eq "INPUT" || ($kind eq "tielox1" && [$mterm getIoType] eq "OUTPUT") } {
          $iterm connect $low
        }
      }
      if { ![string match SDF* $master_name] } {
        $inst setDoNotTouch 1
      }
      puts $report "[$inst getName],$master_name,$name,[expr { $x / double($::spare_microns) }],[expr { $y / double($::spare_microns) }]"
      incr slot
      incr created
    }
  }
  $low setDoNotTouch 1
}

# Each revision bit gets a tie cell of the other value beside its own, so a
# metal change can give it either value.
set revision 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match $::env(BFE_SPARE_REVISION) [$inst getName]] || ![string match TIE* $master] } {
    continue
  }
  if { ![regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] } {
    utl::error FLW 997 "cannot read the bit of revision tie [$inst getName]"
  }
  set other [expr { [string match TIEHI* $master] ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R" }]
  set spare [odb::dbInst_create $block [spare_master $other] spare_revision_$bit]
  set box [$inst getBBox]
  $spare setLocation [$box xMax] [$box yMin]
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  puts $report "[$spare getName],$other,revision,[expr { [$box xMax] / double($::spare_microns) }],[expr { [$box yMin] / double($::spare_microns) }]"
  incr revision
  incr created
}
close $report
global_connect
if { $revision != 8 } {
  utl::error FLW 998 "found $revision revision tie cells, not 8"
}
utl::info FLW 999 "Placed $created spare cells in [llength $clusters] clusters and beside the revision ties."
