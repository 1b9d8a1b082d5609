# The released cells stay where they are. Every gap that the release's fill
# covered is an even number of sites, and the fill has no one-site cell, so a
# new cell takes a drive of even width and an even offset in its gap.

proc eco_site_width {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# the master of the same function and flavour whose width is an even number
# of sites, nearest in drive
proc eco_even_master { name } {
  set db [ord::get_db]
  set site [eco_site_width]
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 990 "no master $name"
  }
  if { [expr { ([$master getWidth] / $site) % 2 }] == 0 } {
    return $master
  }
  if { ![regexp {^(\w+?)x(\d+)(p\d+)?(f|DC)?_ASAP7_75t_(L|R|SL)$} $name -> family drive fraction suffix flavour] } {
    utl::error FLW 991 "cannot size $name"
  }
  set best ""
  set best_step 1e9
  foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
      set candidate_name [$candidate getName]
      if { ![regexp "^${family}x(\\d+)(p\\d+)?_ASAP7_75t_${flavour}\$" $candidate_name -> other_drive] } {
        continue
      }
      if { [eco_banned $candidate_name] || [expr { ([$candidate getWidth] / $site) % 2 }] != 0 } {
        continue
      }
      set step [expr { $other_drive >= $drive ? $other_drive - $drive : 100 + $drive - $other_drive }]
      if { $step < $best_step } {
        set best $candidate
        set best_step $step
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 992 "no even-width drive for $name"
  }
  return $best
}

proc eco_banned { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# free stretches of each row, in sites, around every placed cell but those
# listed
proc eco_free_rows { skip } {
  set block [ord::get_db_block]
  set site [eco_site_width]
  set skip_names [dict create]
  foreach inst $skip {
    dict set skip_names [$inst getName] 1
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] {}]
  }
  set rows [lsort -integer -index 1 $rows]
  set row_y [lmap row $rows { lindex $row 1 }]
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [dict exists $skip_names [$inst getName]] || ![$inst isPlaced] } {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for { set index 0 } { $index < [llength $rows] } { incr index } {
      lassign [lindex $rows $index] rx0 ry0 rx1 ry1
      if { $ry1 <= $y0 || $ry0 >= $y1 || $rx1 <= $x0 || $rx0 >= $x1 } {
        continue
      }
      dict lappend taken $index [list [expr { ($x0 - $rx0) / $site }] [expr { ($x1 - $rx0 + $site - 1) / $site }]]
    }
  }
  set free {}
  for { set index 0 } { $index < [llength $rows] } { incr index } {
    lassign [lindex $rows $index] rx0 ry0 rx1 ry1 orient
    set sites [expr { ($rx1 - $rx0) / $site }]
    set spans {}
    if { [dict exists $taken $index] } {
      set spans [lsort -integer -index 0 [dict get $taken $index]]
    }
    set stretches {}
    set cursor 0
    foreach span $spans {
      lassign $span start end
      if { $start > $cursor } {
        lappend stretches [list $cursor $start]
      }
      set cursor [expr { max($cursor, $end) }]
    }
    if { $cursor < $sites } {
      lappend stretches [list $cursor $sites]
    }
    lappend free [list $rx0 $ry0 $orient $stretches]
  }
  return $free
}

# each cell into the nearest even slot of an even stretch, from its target
proc eco_legalize { targets } {
  set site [eco_site_width]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set insts [lmap item $targets { lindex $item 0 }]
  set free [eco_free_rows $insts]
  set moved 0.0
  foreach item $targets {
    lassign $item inst tx ty
    set width [expr { [[$inst getMaster] getWidth] / $site }]
    set best {}
    set best_cost 1e18
    for { set index 0 } { $index < [llength $free] } { incr index } {
      lassign [lindex $free $index] rx ry orient stretches
      set dy [expr { abs($ry - $ty) }]
      if { $dy >= $best_cost } {
        continue
      }
      for { set part 0 } { $part < [llength $stretches] } { incr part } {
        lassign [lindex $stretches $part] start end
        if { ($end - $start) % 2 != 0 || $end - $start < $width } {
          continue
        }
        set want [expr { ($tx - $rx) / $site }]
        set offset [expr { max($start, min($want, $end - $width)) }]
        if { ($offset - $start) % 2 != 0 } {
          set offset [expr { $offset + 1 <= $end - $width ? $offset + 1 : $offset - 1 }]
        }
        set cost [expr { abs($rx + $offset * $site - $tx) + $dy }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $index $part $offset]
        }
      }
    }
    if { $best eq {} } {
      utl::error FLW 993 "no free even slot for [$inst getName]"
    }
    lassign $best index part offset
    lassign [lindex $free $index] rx ry orient stretches
    lassign [lindex $stretches $part] start end
    set pieces {}
    if { $offset > $start } {
      lappend pieces [list $start $offset]
    }
    if { $offset + $width < $end } {
      lappend pieces [list [expr { $offset + $width }] $end]
    }
    set stretches [lreplace $stretches $part $part {*}$pieces]
    lset free $index [list $rx $ry $orient $stretches]
    $inst setOrient $orient
    $inst setLocation [expr { $rx + $offset * $site }] $ry
    $inst setPlacementStatus PLACED
    set moved [expr { $moved + $best_cost }]
  }
  return $moved
}

# the centre of the placed cells that a cell's signal pins connect to
proc eco_pin_centre { inst known } {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![dict exists $known [$other_inst getName]] } {
        continue
      }
      lassign [dict get $known [$other_inst getName]] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2 }]
      set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sx / $count }] [expr { $sy / $count }]]
}

# targets of new cells, each at the centre of what it connects to; cells that
# connect only to new cells settle over a few rounds
proc eco_targets { insts } {
  set block [ord::get_db_block]
  set known [dict create]
  set new_names [dict create]
  foreach inst $insts {
    dict set new_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if { [dict exists $new_names [$inst getName]] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    dict set known [$inst getName] [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
  set fixed $known
  for { set round 0 } { $round < 30 } { incr round } {
    set next $fixed
    foreach inst $insts {
      set centre [eco_pin_centre $inst $known]
      if { $centre ne {} } {
        dict set next [$inst getName] $centre
      }
    }
    set known $next
  }
  set row_half [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / 2 }]
  set targets {}
  foreach inst $insts {
    if { ![dict exists $known [$inst getName]] } {
      utl::error FLW 994 "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $known [$inst getName]] x y
    set half [expr { [[$inst getMaster] getWidth] / 2 }]
    lappend targets [list $inst [expr { int($x) - $half }] [expr { int($y) - $row_half }]]
  }
  return $targets
}

# wires of every net at a new cell, or at a pin that changed net, are routed
# again
proc eco_clear_wires { nets } {
  set count 0
  foreach net $nets {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
