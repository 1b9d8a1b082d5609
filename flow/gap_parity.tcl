# Every approved filler and decap is an even number of sites wide, since the
# one-site filler is banned, so a gap of an odd number of sites would keep one
# site open under the fill. Between the row ends, odd gaps are evened out in
# pairs by moving the cells between them one site. A stretch whose free sites
# are odd first gets one cell resized by one site, to a drive of the same
# function and flavour, away from the clock tree and from kept and spare cells.

proc resize_steps {} {
  set widths [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if { ![regexp {^(\w+)x(\d+)_ASAP7_75t_(L|R|SL)$} $name -> family drive flavour] } {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set banned 1
        }
      }
      if { !$banned } {
        dict set widths $family,$flavour [$master getWidth] $master
      }
    }
  }
  return $widths
}

# shift cells first to last of a stretch by steps sites (negative: west)
proc shift_cells { cells first last steps site } {
  for { set index $first } { $index <= $last } { incr index } {
    set inst [lindex $cells $index]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $steps * $site }] $y
    $inst setPlacementStatus $status
  }
}

# free sites before each cell of a stretch and after the last one
proc stretch_gaps { cells left right site } {
  set gaps {}
  set x $left
  foreach inst $cells {
    set box [$inst getBBox]
    lappend gaps [expr { ([$box xMin] - $x) / $site }]
    set x [$box xMax]
  }
  lappend gaps [expr { ($right - $x) / $site }]
  return $gaps
}

# a new master keeps the cell's west edge, whatever its orientation
proc swap_keeping_edge { inst master } {
  set west [[$inst getBBox] xMin]
  $inst swapMaster $master
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $west - [[$inst getBBox] xMin] }] $y
}

# one cell of the stretch one site wider or narrower, pushing its neighbours
# into the nearest gap
proc resize_one { cells left right site widths } {
  set gaps [stretch_gaps $cells $left $right $site]
  set count [llength $cells]
  for { set index 0 } { $index < $count } { incr index } {
    set inst [lindex $cells $index]
    set master [$inst getMaster]
    if { ![regexp {^(\w+)x\d+_ASAP7_75t_(L|R|SL)$} [$master getName] -> family flavour]
         || ![dict exists $widths $family,$flavour] || [string match ICG* $family]
         || [is_clock_driver $inst] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]] } {
      continue
    }
    set steps [dict get $widths $family,$flavour]
    set wider [expr { [$master getWidth] + $site }]
    set narrower [expr { [$master getWidth] - $site }]

    # the first gap east of the cell with room takes the growth
    if { [dict exists $steps $wider] } {
      for { set gap [expr { $index + 1 }] } { $gap <= $count } { incr gap } {
        if { [lindex $gaps $gap] > 0 } {
          shift_cells $cells [expr { $index + 1 }] [expr { $gap - 1 }] 1 $site
          swap_keeping_edge $inst [dict get $steps $wider]
          return 1
        }
      }
    }
    if { [dict exists $steps $narrower] } {
      swap_keeping_edge $inst [dict get $steps $narrower]
      return 1
    }
  }
  return 0
}

proc is_clock_driver { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] } {
      return 1
    }
  }
  return 0
}

# Taps may move by a site, which keeps them well within their reach; the
# cells at the row ends stay.
proc movable { inst } {
  if { [string match TAPCELL* [[$inst getMaster] getName]] && ![string match PHY_EDGE* [$inst getName]] } {
    return 1
  }
  return [expr { [$inst getPlacementStatus] eq "PLACED" }]
}

# movable cells of a row between its ends and its fixed cells, as
# {west east cells} stretches
proc row_stretches { row by_row } {
  set box [$row getBBox]
  set row_cells {}
  if { [dict exists $by_row [$box yMin]] } {
    foreach inst [dict get $by_row [$box yMin]] {
      set cell_box [$inst getBBox]
      if { [$cell_box xMin] >= [$box xMin] && [$cell_box xMax] <= [$box xMax] } {
        lappend row_cells [list [$cell_box xMin] $inst]
      }
    }
  }
  set stretches {}
  set current {}
  set west [$box xMin]
  foreach item [lsort -integer -index 0 $row_cells] {
    set inst [lindex $item 1]
    if { [movable $inst] } {
      lappend current $inst
    } else {
      lappend stretches [list $west [[$inst getBBox] xMin] $current]
      set current {}
      set west [[$inst getBBox] xMax]
    }
  }
  lappend stretches [list $west [$box xMax] $current]
  return $stretches
}

proc cells_by_row {} {
  set by_row [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      dict lappend by_row [[$inst getBBox] yMin] $inst
    }
  }
  return $by_row
}

# one pass over every row; returns the stretches left with an odd gap
proc even_out_rows { widths } {
  set by_row [cells_by_row]
  set resized 0
  set shifted 0
  set open_stretches {}
  foreach row [[ord::get_db_block] getRows] {
    set site [[$row getSite] getWidth]
    foreach stretch [row_stretches $row $by_row] {
      lassign $stretch west east cells
      set gaps [stretch_gaps $cells $west $east $site]
      if { [tcl::mathop::+ {*}$gaps] % 2 && [llength $cells] > 0 } {
        if { [resize_one $cells $west $east $site $widths] } {
          incr resized
          set gaps [stretch_gaps $cells $west $east $site]
        }
      }

      # pair the odd gaps: the cells between two of them move one site west
      set open ""
      for { set index 0 } { $index < [llength $gaps] } { incr index } {
        if { [lindex $gaps $index] % 2 == 0 } {
          continue
        }
        if { $open eq "" } {
          set open $index
        } else {
          shift_cells $cells $open [expr { $index - 1 }] -1 $site
          incr shifted [expr { $index - $open }]
          set open ""
        }
      }
      if { $open ne "" } {
        lappend open_stretches [list $row $west $east $cells]
      }
    }
  }
  utl::info FLW 981 "Odd gaps: $resized cells resized by one site, $shifted cells moved one site,\
 [llength $open_stretches] stretches left odd."
  return $open_stretches
}

# A stretch with nothing to resize, such as an empty row in a channel, takes
# a cell of odd width from a row nearby, whose own stretch is evened out on
# the next pass.
proc borrow_cell { row west east cells by_row } {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set height [$box dy]
  set gaps [stretch_gaps $cells $west $east $site]
  foreach rows_away {1 -1 2 -2 3 -3 4 -4} {
    set y [expr { [$box yMin] + $rows_away * $height }]
    if { ![dict exists $by_row $y] } {
      continue
    }
    foreach inst [dict get $by_row $y] {
      set cell_box [$inst getBBox]
      set width [expr { [$cell_box dx] / $site }]
      if { $width % 2 == 0 || [$inst getPlacementStatus] ne "PLACED" || [$cell_box xMin] < $west
           || [$cell_box xMax] > $east || [is_clock_driver $inst] } {
        continue
      }
      for { set index 0 } { $index < [llength $gaps] } { incr index } {
        if { [lindex $gaps $index] < $width } {
          continue
        }
        set x [expr { $index == 0 ? $west : [[[lindex $cells [expr { $index - 1 }]] getBBox] xMax] }]
        $inst setOrient [$row getOrient]
        lassign [$inst getLocation] origin_x origin_y
        set moved [$inst getBBox]
        $inst setLocation [expr { $origin_x + $x - [$moved xMin] }] [expr { $origin_y + [$box yMin] - [$moved yMin] }]
        return 1
      }
    }
  }
  return 0
}

proc close_odd_gaps {} {
  set widths [resize_steps]
  set open_stretches [even_out_rows $widths]
  for { set round 0 } { $round < 12 && [llength $open_stretches] > 0 } { incr round } {
    set by_row [cells_by_row]
    set borrowed 0
    foreach item $open_stretches {
      incr borrowed [borrow_cell {*}$item $by_row]
    }
    utl::info FLW 982 "Borrowed $borrowed cells from nearby rows for stretches with nothing to resize."
    set open_stretches [even_out_rows $widths]
  }
  return [llength $open_stretches]
}
