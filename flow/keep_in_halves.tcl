# core cells back into their halves
# The cores' regions are dissolved after global placement, and timing repair
# and legalization can then move a few of a core's cells, those tied to the
# shared unit, past the region's edge into the strip between the halves.
# Each such cell is moved onto the nearest sites inside the edge, in its own
# row, and the placement is legalized again without the improvement pass,
# which could pull it out again. The halves are drawn as flow/regions.tcl
# draws the regions: from the core's outer edge to the inner edge of its check
# macros and CORE_REGION_REACH beyond.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr { round($::env(CORE_REGION_REACH) * $micron) }]
set site_width [expr { round(0.48 * $micron) }]

proc core_of { inst } {
  if { [regexp {^(?:g_core\\?\[([0-9]+)\\?\]\.u_core|u_core\\?\[?([0-9]+))[]\\./]} [$inst getName] -> first second] } {
    return $first$second
  }
  return ""
}

set inner {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x16_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  if { [core_of $inst] == 0 } {
    dict lappend inner 0 [$box xMax]
  } else {
    dict lappend inner 1 [$box xMin]
  }
}
if { ![dict exists $inner 0] || ![dict exists $inner 1] } {
  error "keep_in_halves: no check macro bounds a core half"
}
set ::half_edge(0) [expr { [tcl::mathfunc::max {*}[dict get $inner 0]] + $reach }]
set ::half_edge(1) [expr { [tcl::mathfunc::min {*}[dict get $inner 1]] - $reach }]

# cells whose centre lies outside their half
proc outside { inst } {
  set number [core_of $inst]
  if { $number eq "" || [[$inst getMaster] isBlock] || [$inst isFixed] } {
    return 0
  }
  set box [$inst getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  expr { $number == 0 ? $centre > $::half_edge(0) : $centre < $::half_edge(1) }
}

# Each stray cell goes to the free run of sites inside its half nearest to
# where it stood, within 20 rows and 150 um of the edge; a first try that only
# set the cell inside the edge and legalized left cells that the legalizer
# pushed straight back out, since the free room lay outside.
set strays {}
foreach inst [$block getInsts] {
  if { [outside $inst] } {
    lappend strays $inst
  }
}
set moved 0
if { [llength $strays] } {
  set window [expr { 150 * $micron }]
  set row_span 20
  # occupied intervals of each row, by the row's lower edge
  set occupied {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach inst $strays {
    set number [core_of $inst]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if { $number == 0 } {
      lassign [list [expr { $::half_edge(0) - $window }] $::half_edge(0)] low high
    } else {
      lassign [list $::half_edge(1) [expr { $::half_edge(1) + $window }]] low high
    }
    set best ""
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 orientation
      if { abs($row_y - $y) > $row_span * [[$inst getMaster] getHeight] } {
        continue
      }
      set from [expr { max($low, $row_x0) }]
      set to [expr { min($high, $row_x1) }]
      # snap the run's ends to the row's sites
      set from [expr { $row_x0 + (($from - $row_x0 + $site_width - 1) / $site_width) * $site_width }]
      set taken [expr { [dict exists $occupied $row_y] ? [lsort -integer -index 0 [dict get $occupied $row_y]] : {} }]
      set start $from
      foreach interval [concat $taken [list [list $to $to]]] {
        lassign $interval ix0 ix1
        if { $ix1 <= $start } {
          continue
        }
        set end [expr { min($ix0, $to) }]
        if { $end - $start >= $width } {
          # the place in this run nearest to the cell's old place
          set target [expr { $number == 0 ? $end - $width : $start }]
          set target [expr { $row_x0 + (($target - $row_x0) / $site_width) * $site_width }]
          if { $target >= $start && $target + $width <= $end } {
            set distance [expr { abs($target - $x) + abs($row_y - $y) }]
            if { $best eq "" || $distance < [lindex $best 0] } {
              set best [list $distance $target $row_y $orientation]
            }
          }
        }
        set start [expr { max($start, $row_x0 + (($ix1 - $row_x0 + $site_width - 1) / $site_width) * $site_width) }]
        if { $start >= $to } {
          break
        }
      }
    }
    if { $best eq "" } {
      error "keep_in_halves: no free run of sites inside core $number's half near [$inst getName]"
    }
    lassign $best distance target row_y orientation
    $inst setOrient $orientation
    $inst setLocation $target $row_y
    dict lappend occupied $row_y [list $target [expr { $target + $width }]]
    incr moved
  }
  detailed_placement
  set left {}
  foreach inst [$block getInsts] {
    if { [outside $inst] } {
      lappend left [$inst getName]
    }
  }
  if { [llength $left] } {
    error "keep_in_halves: [llength $left] cells still lie outside their half after legalization, such as [lindex $left 0]"
  }
  estimate_parasitics -placement
}
puts "keep_in_halves: $moved cells moved to free sites inside their core's half"
