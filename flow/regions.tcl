set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one region per core
# Each core's cells stay in its half, from the outer edge to the inner edge of
# its check macros. The strip between the halves is left to the shared unit,
# the port registers and the pass-through, which may also use the halves, so
# the regions are inclusive.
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

foreach core_index { 0 1 } {
  if { $core_index == 0 } {
    set x_min [$core xMin]
    set x_max [tcl::mathfunc::max {*}[dict get $inner 0]]
  } else {
    set x_min [tcl::mathfunc::min {*}[dict get $inner 1]]
    set x_max [$core xMax]
  }
  set region [odb::dbRegion_create $block core$core_index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min [$core yMin] $x_max [$core yMax]
  set group [odb::dbGroup_create $region core$core_index]

  set members 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [regexp {^(?:g_core\\?\[([0-9]+)\\?\]\.u_core|u_core\\?\[?([0-9]+))[]\\./]} [$inst getName] -> first second] && "$first$second" eq $core_index } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    error "no cell of core $core_index found for its region"
  }
  puts "region core$core_index: $members cells in [expr { ($x_max - $x_min) / double($micron) }] x [expr { ([$core yMax] - [$core yMin]) / double($micron) }] um"
}
