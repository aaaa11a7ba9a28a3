# room for a new cell by sliding its neighbours along their row
# After the tree stage each core's half holds standard cells on 97 to 98% of
# its rows, and the free sites that are left lie mostly in runs of one to
# three sites (flow_run38 after its ECO, core 0's side: 2,482 runs of one
# site, 909 of two, 532 of three, against 1,061 runs of the eight sites that
# the shortest delay cell takes), so the ECO of flow_run35 found no room
# within 40 um for 232 of its 351 new cells and took them out again. Where
# no run is wide enough, the cells on either side of the place slide apart
# along their row into the free sites between them, each by 10 um at most,
# so that the runs join into one. A fixed cell, a macro's blockage or a
# region's edge stops the slide. Every moved cell's nets are routed again
# with the others.
set slide_limit [expr { round(10.0 * $micron) }]
set slid_cells 0

# the movable cells of every row, sorted by their left edge, and each row's
# origin on the site grid
proc row_cells_build { skip } {
  set ::row_cells {}
  set ::row_origin {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    dict set ::row_origin $y $x
  }
  set skipped {}
  foreach inst $skip {
    dict set skipped [$inst getName] 1
  }
  set buckets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $skipped [$inst getName]] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend buckets [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for { y items } $buckets {
    dict set ::row_cells $y [lsort -integer -index 0 $items]
  }
}

proc row_cells_add { inst } {
  set box [$inst getBBox]
  set y [$box yMin]
  set items {}
  if { [dict exists $::row_cells $y] } {
    set items [dict get $::row_cells $y]
  }
  lappend items [list [$box xMin] [$box xMax] $inst]
  dict set ::row_cells $y [lsort -integer -index 0 $items]
}

# A cell may slide where it is a placed standard cell, not fixed, and stays
# inside its region's boxes.
proc slide_movable { inst } {
  expr { ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE" }
}

proc slide_in_region { inst x0 x1 y } {
  set group [$inst getGroup]
  if { $group eq "NULL" || [$group getRegion] eq "NULL" } {
    return 1
  }
  set y1 [expr { $y + [[$inst getMaster] getHeight] }]
  foreach box [[$group getRegion] getBoundaries] {
    if { $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y >= [$box yMin] && $y1 <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# The stretches of a row that hold only movable cells and free sites, each
# with its cells.
proc row_stretches { row_y low high } {
  set pieces {}
  if { [dict exists $::free_runs $row_y] } {
    foreach run [dict get $::free_runs $row_y] {
      lassign $run x0 x1
      if { $x1 > $low && $x0 < $high } {
        lappend pieces [list $x0 $x1 ""]
      }
    }
  }
  if { [dict exists $::row_cells $row_y] } {
    foreach item [dict get $::row_cells $row_y] {
      lassign $item x0 x1 inst
      if { $x1 > $low && $x0 < $high } {
        lappend pieces [list $x0 $x1 [expr { [slide_movable $inst] ? $inst : "wall" }]]
      }
    }
  }
  set stretches {}
  set current {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x0 x1 inst
    if { $inst eq "wall" } {
      if { [llength $current] } {
        lappend stretches $current
      }
      set current {}
      continue
    }
    if { [llength $current] && [lindex $current 1] == $x0 } {
      lset current 1 $x1
      if { $inst ne "" } {
        lset current 2 [concat [lindex $current 2] [list [list $x0 $x1 $inst]]]
      }
    } else {
      if { [llength $current] } {
        lappend stretches $current
      }
      set current [list $x0 $x1 [expr { $inst ne "" ? [list [list $x0 $x1 $inst]] : {} }]]
    }
  }
  if { [llength $current] } {
    lappend stretches $current
  }
  return $stretches
}

# the moves that open width at place inside a stretch, or "" where a cell
# would leave the stretch, slide too far or leave its region
proc slide_plan { stretch place width row_y } {
  lassign $stretch low high cells
  set middle [expr { $place + $width / 2.0 }]
  set left {}
  set right {}
  foreach cell $cells {
    lassign $cell x0 x1 inst
    if { ($x0 + $x1) / 2.0 < $middle } {
      lappend left $cell
    } else {
      lappend right $cell
    }
  }
  set moves {}
  set shift 0
  set boundary $place
  foreach cell [lreverse $left] {
    lassign $cell x0 x1 inst
    set new_x [expr { min($x1, $boundary) - ($x1 - $x0) }]
    if { $new_x < $low } {
      return ""
    }
    if { $new_x != $x0 } {
      lappend moves [list $inst $new_x [expr { $new_x + $x1 - $x0 }]]
      set shift [expr { $shift + $x0 - $new_x }]
    }
    set boundary $new_x
  }
  set boundary [expr { $place + $width }]
  foreach cell $right {
    lassign $cell x0 x1 inst
    set new_x [expr { max($x0, $boundary) }]
    if { $new_x + $x1 - $x0 > $high } {
      return ""
    }
    if { $new_x != $x0 } {
      lappend moves [list $inst $new_x [expr { $new_x + $x1 - $x0 }]]
      set shift [expr { $shift + $new_x - $x0 }]
    }
    set boundary [expr { $new_x + $x1 - $x0 }]
  }
  foreach move $moves {
    lassign $move inst new_x new_end
    if { abs($new_x - [[$inst getBBox] xMin]) > $::slide_limit || ![slide_in_region $inst $new_x $new_end $row_y] } {
      return ""
    }
  }
  return [list $shift $moves]
}

proc slide_room { x y width limit } {
  set y [expr { $::row_base + round(double($y - $::row_base) / $::row_height) * $::row_height }]
  set best {}
  for { set step 0 } { $step <= 10 } { incr step } {
    foreach row_y [lsort -unique [list [expr { $y + $step * $::row_height }] [expr { $y - $step * $::row_height }]]] {
      if { ![dict exists $::row_origin $row_y] } {
        continue
      }
      set dy [expr { abs($row_y - $y) }]
      if { [llength $best] && $dy >= [lindex $best 0] } {
        continue
      }
      set origin [dict get $::row_origin $row_y]
      foreach stretch [row_stretches $row_y [expr { $x - $limit - $::slide_limit }] [expr { $x + $limit + $::slide_limit }]] {
        lassign $stretch low high cells
        set used 0
        foreach cell $cells {
          set used [expr { $used + [lindex $cell 1] - [lindex $cell 0] }]
        }
        if { $high - $low - $used < $width } {
          continue
        }
        # the place nearest to the pin on the site grid, and the edges of the
        # stretch's free runs near it
        set places [list [expr { min(max($x, $low), $high - $width) }]]
        if { [dict exists $::free_runs $row_y] } {
          foreach run [dict get $::free_runs $row_y] {
            lassign $run x0 x1
            if { $x0 >= $low && $x1 <= $high && abs($x0 - $x) <= $limit } {
              lappend places $x0 [expr { max($low, $x1 - $width) }]
            }
          }
        }
        foreach place $places {
          set place [expr { $origin + (($place - $origin) / $::site_width) * $::site_width }]
          if { $place < $low || $place + $width > $high } {
            continue
          }
          set plan [slide_plan $stretch $place $width $row_y]
          if { ![llength $plan] } {
            continue
          }
          lassign $plan shift moves
          set cost [expr { $dy + abs($place - $x) + $shift }]
          if { ![llength $best] || $cost < [lindex $best 0] } {
            set best [list $cost $row_y $place $moves $low $high]
          }
        }
      }
    }
  }
  if { ![llength $best] || [lindex $best 0] > $limit } {
    return {}
  }
  lassign $best cost row_y place moves low high
  foreach move $moves {
    lassign $move inst new_x new_end
    $inst setLocation $new_x $row_y
    incr ::slid_cells
  }
  # the row's cells and free runs inside the stretch again
  set items {}
  foreach item [dict get $::row_cells $row_y] {
    lassign $item x0 x1 inst
    set box [$inst getBBox]
    lappend items [list [$box xMin] [$box xMax] $inst]
  }
  dict set ::row_cells $row_y [lsort -integer -index 0 $items]
  set runs {}
  if { [dict exists $::free_runs $row_y] } {
    foreach run [dict get $::free_runs $row_y] {
      lassign $run x0 x1
      if { $x1 <= $low || $x0 >= $high } {
        lappend runs $run
      }
    }
  }
  set edge $low
  set occupied {}
  foreach item [concat [dict get $::row_cells $row_y] [list [list $place [expr { $place + $width }] ""]]] {
    lassign $item x0 x1
    if { $x1 <= $low || $x0 >= $high } {
      continue
    }
    lappend occupied [list $x0 $x1]
  }
  foreach piece [lsort -integer -index 0 $occupied] {
    lassign $piece x0 x1
    if { $x0 > $edge } {
      lappend runs [list $edge $x0]
    }
    set edge [expr { max($edge, $x1) }]
  }
  if { $high > $edge } {
    lappend runs [list $edge $high]
  }
  dict set ::free_runs $row_y [lsort -integer -index 0 $runs]
  return [list $place $row_y]
}

# room from a delay cell that hold no longer needs
# Where sliding finds no room either, a delay cell near the place whose
# paths keep hold room for its whole delay at the fast corner, 0.15 ns
# beyond it, is taken out, and the new cell takes its sites. The tree
# stage pads each short path on estimates, round after round, so that a cell
# put in early is often no longer needed once later rounds padded the same
# paths further on (flow_run40 after its ECO: 8,498 of 34,819 delay cells
# each had hold room for their own delay, 0.1 ns beyond it). Each cell is
# read again after the cells taken out before it.
set harvest_margin 0.15
set harvested 0
set harvest_bin [expr { round(20.0 * $micron) }]

proc harvest_index { skip } {
  set ::harvest_cells {}
  set skipped {}
  foreach inst $skip {
    dict set skipped [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [dict exists $skipped [$inst getName]] || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend ::harvest_cells [list [expr { $x / $::harvest_bin }] [expr { $y / $::harvest_bin }]] [$inst getName]
  }
}

proc harvest_room { x y width limit } {
  set block [ord::get_db_block]
  set candidates {}
  set reach [expr { $limit / $::harvest_bin + 1 }]
  set bx [expr { $x / $::harvest_bin }]
  set by [expr { $y / $::harvest_bin }]
  for { set ix [expr { $bx - $reach }] } { $ix <= $bx + $reach } { incr ix } {
    for { set iy [expr { $by - $reach }] } { $iy <= $by + $reach } { incr iy } {
      if { ![dict exists $::harvest_cells [list $ix $iy]] } {
        continue
      }
      foreach name [dict get $::harvest_cells [list $ix $iy]] {
        set inst [$block findInst $name]
        if { $inst eq "NULL" || [[$inst getMaster] getWidth] < $width } {
          continue
        }
        lassign [$inst getLocation] cx cy
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $distance <= $limit } {
          lappend candidates [list $distance $name]
        }
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set name [lindex $candidate 1]
    set cell [get_cells -quiet $name]
    if { [llength $cell] != 1 } {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set hold [get_property $output slack_min]
    if { ![string is double -strict $hold] } {
      continue
    }
    lassign [cell_delays $cell] gain loss
    if { $hold < $loss + $::harvest_margin } {
      continue
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set row_y [$box yMin]
    set items {}
    foreach item [dict get $::row_cells $row_y] {
      if { [lindex $item 2] ne $inst } {
        lappend items $item
      }
    }
    dict set ::row_cells $row_y $items
    take_out_delay $inst
    incr ::harvested
    return [take_room $x $y $width $limit]
  }
  return {}
}
