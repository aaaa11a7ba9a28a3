set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one region per core
# Each core's cells stay in its half, from the outer edge to the inner edge of
# its check macros and CORE_REGION_REACH beyond, into the strip between the
# halves. The rest of the strip is left to the shared unit, the port
# registers and the pass-through, which may also use the halves, so the
# regions are inclusive.
set inner {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x16_c2_bm_bist" } {
    continue
  }
  regexp {^(?:g_core\\?\[([0-9]+)\\?\]\.u_core|u_core\\?\[?([0-9]+))} [$inst getName] -> first second
  set core_index $first$second
  set box [$inst getBBox]
  if { $core_index == 0 } {
    dict lappend inner 0 [$box xMax]
  } else {
    dict lappend inner 1 [$box xMin]
  }
}

# error sample and the core side of the link
# The sample registers must reach under a hundred write enables of their core
# (register-file rows, the six macros' WEN pins, the link's request slots, the
# mcycle write) in the 2.8 ns before the next core edge, across the core.
# They are fixed side by side at the center of the core's logic, between its
# tag column and inner edge and between its macro rows, so that the vote and
# the fan-out are placed around them. The core side of core_link (the request
# register, the request slots and the core's pointers) goes into a small
# region beside them, toward the shared unit, sized for its cells at half
# density, which keeps every other cell out of it. The sample is never copied:
# exactly three sample registers are found for each core, or the floorplan
# stops.
set link_density 0.5
set link_core_side {
  link.request_register.
  link.request_slot
  link.write_pointer_register.
  link.read_pointer_register.
  link.reservation_register.
}

proc core_of { inst } {
  if { [regexp {^(?:g_core\\?\[([0-9]+)\\?\]\.u_core|u_core\\?\[?([0-9]+))[]\\./]} [$inst getName] -> first second] } {
    return $first$second
  }
  return ""
}

# A sample register is a register of the core's rollback_control clocked
# through an inverter, on the falling edge of clk_shadow.
proc is_sample { inst } {
  if { ![regexp {\.u_core\.rollback\.} [$inst getName]] || ![[$inst getMaster] isSequential] } {
    return 0
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    return 0
  }
  foreach term [[$clock getNet] getITerms] {
    if { [$term isOutputSignal] && [string match sg13g2_inv_* [[[$term getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set link_members {}
set samples {}
set sample_count {}
set link_found {}
foreach inst [$block getInsts] {
  set core_index [core_of $inst]
  if { $core_index eq "" || [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [is_sample $inst] } {
    dict lappend samples $core_index $inst
    dict incr sample_count $core_index
    continue
  }
  foreach pattern $link_core_side {
    if { [string first ".u_core.$pattern" [string map { \\ {} } $name]] >= 0 } {
      dict lappend link_members $core_index $inst
      dict incr link_found "$core_index $pattern"
      break
    }
  }
}
foreach core_index { 0 1 } {
  set sample_total [expr { [dict exists $sample_count $core_index] ? [dict get $sample_count $core_index] : 0 }]
  if { $sample_total != 3 } {
    error "core $core_index has $sample_total error sample registers on the falling edge of clk_shadow, not three"
  }
  foreach pattern $link_core_side {
    if { ![dict exists $link_found "$core_index $pattern"] } {
      error "no cell of core $core_index matches $pattern of the link's core side"
    }
  }
}

foreach core_index { 0 1 } {
  set reach [expr { round($::env(CORE_REGION_REACH) * $micron) }]
  if { $core_index == 0 } {
    set x_min [$core xMin]
    set x_max [expr { [tcl::mathfunc::max {*}[dict get $inner 0]] + $reach }]
  } else {
    set x_min [expr { [tcl::mathfunc::min {*}[dict get $inner 1]] - $reach }]
    set x_max [$core xMax]
  }
  set region [odb::dbRegion_create $block core$core_index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min [$core yMin] $x_max [$core yMax]
  set group [odb::dbGroup_create $region core$core_index]

  # logic between the macros
  set logic_x_min $x_min
  set logic_x_max $x_max
  set logic_y_min [$core yMin]
  set logic_y_max [$core yMax]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || [core_of $inst] ne $core_index } {
      continue
    }
    set box [$inst getBBox]
    if { [$box dy] > [$box dx] } {
      if { $core_index == 0 } {
        set logic_x_min [expr { max($logic_x_min, [$box xMax]) }]
      } else {
        set logic_x_max [expr { min($logic_x_max, [$box xMin]) }]
      }
    } elseif { [$box yMax] < $middle } {
      set logic_y_min [expr { max($logic_y_min, [$box yMax]) }]
    } else {
      set logic_y_max [expr { min($logic_y_max, [$box yMin]) }]
    }
  }

  set center_x [expr { ($logic_x_min + $logic_x_max) / 2 }]
  set center_y [expr { ($logic_y_min + $logic_y_max) / 2 }]

  # sample registers on the row and sites nearest the center
  set row_found ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] <= $center_x && [$row_box xMax] >= $center_x && \
         ($row_found eq "" || abs([$row_box yMin] - $center_y) < abs([[$row_found getBBox] yMin] - $center_y)) } {
      set row_found $row
    }
  }
  set site_width [[$row_found getSite] getWidth]
  set row_x [lindex [$row_found getOrigin] 0]
  set row_y [lindex [$row_found getOrigin] 1]
  set width 0
  foreach inst [dict get $samples $core_index] {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr { $row_x + (($center_x - $width / 2 - $row_x) / $site_width) * $site_width }]
  foreach inst [dict get $samples $core_index] {
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }

  # core side of the link, beside the sample toward the shared unit
  set members [dict get $link_members $core_index]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set side [expr { round(sqrt($area / $link_density)) }]
  set gap [expr { 20 * $micron }]
  if { $core_index == 0 } {
    set link_x_min [expr { $center_x + $width / 2 + $gap }]
  } else {
    set link_x_min [expr { $center_x - $width / 2 - $gap - $side }]
  }
  set link_region [odb::dbRegion_create $block core${core_index}_link]
  $link_region setRegionType INCLUSIVE
  odb::dbBox_create $link_region $link_x_min [expr { $center_y - $side / 2 }] [expr { $link_x_min + $side }] [expr { $center_y + $side / 2 }]
  set link_group [odb::dbGroup_create $link_region core${core_index}_link]
  foreach inst $members {
    $link_group addInst $inst
  }
  puts [format "core %d: sample registers fixed at %.1f %.1f, link's core side of %d cells in a %.1f um square beside them" \
    $core_index [expr { double($center_x) / $micron }] [expr { double($row_y) / $micron }] [llength $members] [expr { double($side) / $micron }]]

  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed] } {
      continue
    }
    if { [core_of $inst] eq $core_index } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    error "no cell of core $core_index found for its region"
  }
  puts "region core$core_index: $count cells in [expr { ($x_max - $x_min) / double($micron) }] x [expr { ([$core yMax] - [$core yMin]) / double($micron) }] um"
}
