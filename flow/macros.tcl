set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($micron) }]
set core_bottom [expr { [$core yMin] / double($micron) }]
set core_right [expr { [$core xMax] / double($micron) }]
set core_top [expr { [$core yMax] / double($micron) }]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# macros by query
# Each core has an instruction and a data cache, each with a data, a check
# and a tag macro. The core comes from the instance's path, the cache from
# the cache unit's name and the role from the macro's size.
set roles {
  RM_IHPSG13_1P_512x64_c2_bm_bist data
  RM_IHPSG13_1P_512x16_c2_bm_bist check
  RM_IHPSG13_1P_64x64_c2_bm_bist tag
}
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^(?:g_core\\?\[([0-9]+)\\?\]\.u_core|u_core\\?\[?([0-9]+))} $name -> first second] } {
    error "macro $name lies in no core"
  }
  set core_index $first$second
  if { [regexp {instruction_cache|icache} $name] } {
    set cache icache
  } elseif { [regexp {data_cache|dcache} $name] } {
    set cache dcache
  } else {
    error "macro $name lies in no cache"
  }
  set key [list $core_index $cache [dict get $roles [$master getName]]]
  if { [dict exists $found $key] } {
    error "macros [$inst getName] and [[dict get $found $key] getName] have one place"
  }
  dict set found $key $inst
}
if { [dict size $found] != 12 } {
  error "found [dict size $found] macros, not 12"
}

# The lower left corner of the turned outline goes to x, y, rounded down to
# the tracks' grid. The location of a turned instance is its origin, not that
# corner.
proc place { inst x y orientation } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr { int(floor($x / 0.48 + 1e-6)) * round(0.48 * $micron) }]
  set y [expr { int(floor($y / 0.42 + 1e-6)) * round(0.42 * $micron) }]
  $inst setLocation [expr { $x - [$box xMin] }] [expr { $y - [$box yMin] }]
  $inst setPlacementStatus FIRM
}

proc size_of { inst } {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { [$master getWidth] / double($micron) }] [expr { [$master getHeight] / double($micron) }]
}

# arrangement
# Core 0 takes the west half and core 1 the east half, mirrored. The tag
# macros stand in one column along the outer edge with their pins towards the
# core, the instruction cache's at the north end. The data and check macros
# sit on the north edge (instruction cache, pins south) and on the south edge
# (data cache, pins north), the data macro next to the tag column, so that
# each cache's macros meet at one corner where way select sits.
foreach core_index { 0 1 } {
  set west [expr { $core_index == 0 }]
  lassign [size_of [dict get $found [list $core_index icache tag]]] tag_long tag_short
  lassign [size_of [dict get $found [list $core_index icache data]]] data_width data_height
  lassign [size_of [dict get $found [list $core_index icache check]]] check_width check_height

  if { $west } {
    set tag_x $core_left
    set data_x [expr { $core_left + $tag_short + $channel }]
    set check_x [expr { $data_x + $data_width + 2 * $halo }]
    set tag_orientation R90
  } else {
    set tag_x [expr { $core_right - $tag_short }]
    set data_x [expr { $core_right - $tag_short - $channel - $data_width }]
    set check_x [expr { $data_x - 2 * $halo - $check_width }]
    set tag_orientation R270
  }

  place [dict get $found [list $core_index icache tag]] $tag_x [expr { $core_top - $tag_long }] $tag_orientation
  place [dict get $found [list $core_index dcache tag]] $tag_x $core_bottom $tag_orientation
  place [dict get $found [list $core_index icache data]] $data_x [expr { $core_top - $data_height }] R0
  place [dict get $found [list $core_index icache check]] $check_x [expr { $core_top - $check_height }] R0
  place [dict get $found [list $core_index dcache data]] $data_x $core_bottom MX
  place [dict get $found [list $core_index dcache check]] $check_x $core_bottom MX
}

# keep-outs
# No row, and so no cell, comes within the halo of a macro, which keeps its
# pin edge reachable. The halo also fills the gap between a data macro and
# its check macro, which carries no pins.
cut_rows -halo_width_x $halo -halo_width_y $halo
