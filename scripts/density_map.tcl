# Standard-cell density by bin and by core half, for the placement
# utilization bound of the specification (Floorplan, Placement utilization
# bound).
#
# DATABASE  the database to read (placed, tree stage or routed)
# BIN       the bin's side in um (100 if unset)
# REACH     how far each half reaches past the inner edge of its check
#           macros into the centre strip, in um (0 if unset), for a trial of
#           wider core regions
# ENDS      optional file of instance names, one a line: the density of the
#           bin that holds each is reported as well
#
# Density is the area of standard cells whose center lies in the bin over the
# area of the bin's rows. Filler and decoupling cells are left out, since
# they only fill what is left. Rows stop at the macros' halos, so the free
# area of a bin beside a macro is that of its rows alone. A half runs from the
# core's outer edge to the inner edge of its core's check macros and REACH
# beyond, as the floorplan draws the core's region; the strip between the
# halves holds the shared unit. Region totals clip the rows at the regions'
# edges; bins are whole and belong to the region that holds their centre.

read_db $::env(DATABASE)
set bin_um [expr { [info exists ::env(BIN)] ? $::env(BIN) : 100.0 }]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set columns [expr { int(ceil(($core_x1 - $core_x0) / $bin_um)) }]
set rows_of_bins [expr { int(ceil(($core_y1 - $core_y0) / $bin_um)) }]

proc bin_of { x y } {
  global core_x0 core_y0 bin_um columns rows_of_bins
  set column [expr { min($columns - 1, max(0, int(($x - $core_x0) / $bin_um))) }]
  set row [expr { min($rows_of_bins - 1, max(0, int(($y - $core_y0) / $bin_um))) }]
  return "$column,$row"
}

# halves from the check macros
set edges(0) {}
set edges(1) {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  incr macro_count
  set name [$inst getName]
  if { ![string match RM_IHPSG13_1P_512x16_* [$master getName]] } {
    continue
  }
  if { ![regexp {g_core\\?\[([01])\\?\]} $name -> number] } {
    continue
  }
  set box [$inst getBBox]
  if { $number == 0 } {
    lappend edges(0) [expr { [$box xMax] / double($dbu) }]
  } else {
    lappend edges(1) [expr { [$box xMin] / double($dbu) }]
  }
}
if { [llength $edges(0)] == 0 || [llength $edges(1)] == 0 } {
  puts "DENSITY FAILED: no check macro bounds a core half"
  exit 1
}
set reach [expr { [info exists ::env(REACH)] ? $::env(REACH) : 0.0 }]
set half_x(0) [list $core_x0 [expr { [tcl::mathfunc::max {*}$edges(0)] + $reach }]]
set half_x(1) [list [expr { [tcl::mathfunc::min {*}$edges(1)] - $reach }] $core_x1]
set centre_x [list [lindex $half_x(0) 1] [lindex $half_x(1) 0]]

proc region_of { x } {
  global half_x
  foreach number { 0 1 } {
    lassign $half_x($number) x0 x1
    if { $x >= $x0 && $x <= $x1 } {
      return "half $number"
    }
  }
  return "centre"
}

# free area of each bin and each region, from the rows
array set free {}
array set region_rows { "half 0" 0.0 "half 1" 0.0 "centre" 0.0 }
array set region_cells { "half 0" 0.0 "half 1" 0.0 "centre" 0.0 }
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set x1 [expr { [$box xMax] / double($dbu) }]
  set key_y [expr { ($y0 + $y1) / 2 }]
  foreach { region span } [list "half 0" $half_x(0) "half 1" $half_x(1) "centre" $centre_x] {
    lassign $span r0 r1
    set overlap [expr { min($x1, $r1) - max($x0, $r0) }]
    if { $overlap > 0 } {
      set region_rows($region) [expr { $region_rows($region) + $overlap * ($y1 - $y0) }]
    }
  }
  set x $x0
  while { $x < $x1 - 1e-6 } {
    set column [expr { int(($x - $core_x0) / $bin_um) }]
    set next [expr { min($x1, $core_x0 + ($column + 1) * $bin_um) }]
    if { $next <= $x + 1e-6 } {
      # x lies on a bin edge within rounding
      set next [expr { min($x1, $core_x0 + ($column + 2) * $bin_um) }]
    }
    set key [bin_of [expr { ($x + $next) / 2 }] $key_y]
    if { ![info exists free($key)] } {
      set free($key) 0.0
    }
    set free($key) [expr { $free($key) + ($next - $x) * ($y1 - $y0) }]
    set x $next
  }
}
if { $row_count == 0 } {
  puts "DENSITY FAILED: the database has no rows"
  exit 1
}

# cell area of each bin
array set used {}
set cell_count 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set type [$master getType]
  set master_name [$master getName]
  if { $type eq "CORE_SPACER" || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name] } {
    incr left_out
    continue
  }
  if { ![$inst isPlaced] } {
    puts "DENSITY FAILED: [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set key [bin_of $x $y]
  if { ![info exists used($key)] } {
    set used($key) 0.0
  }
  set cell_area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  set used($key) [expr { $used($key) + $cell_area }]
  set region [region_of $x]
  set region_cells($region) [expr { $region_cells($region) + $cell_area }]
  incr cell_count
}

puts [format "database %s, %d standard cells (%d fillers and decaps left out), %d macros, bins of %.0f um" \
  $::env(DATABASE) $cell_count $left_out $macro_count $bin_um]
set all_rows 0.0
set all_cells 0.0
foreach region { "half 0" "half 1" "centre" } {
  lassign [expr { $region eq "centre" ? $centre_x : $half_x([lindex $region 1]) }] r0 r1
  puts [format "region %-6s %.1f to %.1f um: cells %.0f um2 in %.0f um2 of rows, %.1f%%" $region $r0 $r1 \
    $region_cells($region) $region_rows($region) [expr { 100 * $region_cells($region) / $region_rows($region) }]]
  set all_rows [expr { $all_rows + $region_rows($region) }]
  set all_cells [expr { $all_cells + $region_cells($region) }]
}
puts [format "region core   cells %.0f um2 in %.0f um2 of rows, %.1f%%" $all_cells $all_rows [expr { 100 * $all_cells / $all_rows }]]

# Bins with less than a quarter of a full bin's rows (beside macros and at
# the core's edges) are left out of the percentiles, since a single cell
# swings their density, but their cells count in each region's total.
set full_bin [expr { $bin_um * $bin_um }]
foreach region { "half 0" "half 1" "centre" "core" } {
  set densities {}
  set region_used 0.0
  set region_free 0.0
  foreach key [array names free] {
    lassign [split $key ,] column row
    set x [expr { $core_x0 + ($column + 0.5) * $bin_um }]
    if { $region ne "core" && [region_of $x] ne $region } {
      continue
    }
    set cells [expr { [info exists used($key)] ? $used($key) : 0.0 }]
    set region_used [expr { $region_used + $cells }]
    set region_free [expr { $region_free + $free($key) }]
    if { $free($key) >= 0.25 * $full_bin } {
      lappend densities [expr { $cells / $free($key) }]
    }
  }
  set densities [lsort -real $densities]
  set count [llength $densities]
  if { $count == 0 } {
    puts "DENSITY FAILED: $region has no bins"
    exit 1
  }
  set over90 0
  set over95 0
  foreach density $densities {
    if { $density > 0.90 } {
      incr over90
    }
    if { $density > 0.95 } {
      incr over95
    }
  }
  proc percentile { values fraction } {
    return [lindex $values [expr { min([llength $values] - 1, int($fraction * [llength $values])) }]]
  }
  puts [format "bins of %-6s rows %.0f um2, cells %.0f um2, %.1f%%; %d bins: median %.1f%%, 90th %.1f%%, 99th %.1f%%, densest %.1f%%; %d bins over 90%%, %d over 95%%" \
    $region $region_free $region_used [expr { 100 * $region_used / $region_free }] $count \
    [expr { 100 * [percentile $densities 0.5] }] [expr { 100 * [percentile $densities 0.9] }] \
    [expr { 100 * [percentile $densities 0.99] }] [expr { 100 * [lindex $densities end] }] $over90 $over95]
}

# the densest bins
set ranked {}
foreach key [array names free] {
  if { $free($key) < 0.25 * $full_bin } {
    continue
  }
  set cells [expr { [info exists used($key)] ? $used($key) : 0.0 }]
  lappend ranked [list [expr { $cells / $free($key) }] $key]
}
puts "densest bins (lower left corner in um, density):"
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $item density key
  lassign [split $key ,] column row
  puts [format "  (%.0f, %.0f) %.1f%%" [expr { $core_x0 + $column * $bin_um }] [expr { $core_y0 + $row * $bin_um }] [expr { 100 * $density }]]
}

# the bins of named instances
if { [info exists ::env(ENDS)] && $::env(ENDS) ne "" } {
  set stream [open $::env(ENDS)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set densities {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      puts "DENSITY FAILED: no instance $name"
      exit 1
    }
    set box [$inst getBBox]
    set key [bin_of [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    set cells [expr { [info exists used($key)] ? $used($key) : 0.0 }]
    lappend densities [expr { $cells / $free($key) }]
  }
  set densities [lsort -real $densities]
  puts [format "bins of the %d named instances: least %.1f%%, median %.1f%%, densest %.1f%%" [llength $densities] \
    [expr { 100 * [lindex $densities 0] }] [expr { 100 * [lindex $densities [expr { [llength $densities] / 2 }]] }] \
    [expr { 100 * [lindex $densities end] }]]
}
