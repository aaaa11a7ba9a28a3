# outline from the synthesized area
# The core holds the synthesized cells and the macros at the plan's starting
# utilization, as a 1.5:1 rectangle with its long side east to west. The die
# keeps that ratio too, so the margins stand in the same ratio as the sides.
# An outline set in the configuration (at RTL freeze) is taken as it is.
if { ![info exists ::env(DIE_AREA)] || ![info exists ::env(CORE_AREA)] } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }

  set utilization $::env(FLOORPLAN_UTILIZATION)
  set aspect $::env(FLOORPLAN_ASPECT)
  set site_width 0.48
  set row_height 3.78
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set rows [expr { int(ceil(sqrt($core_area / $aspect) / $row_height)) }]

  # The tag column (two 64x64 macros turned upright, 784.48 um each) and the
  # macro rows of one half must fit, whatever the synthesized area.
  set column_height [expr { 2 * 784.48 + $::env(FLOORPLAN_COLUMN_GAP) + 2 * $::env(MACRO_HALO) }]
  set half_row_width [expr { 64.36 + $::env(MACRO_CHANNEL) + 784.48 + $::env(MACRO_HALO) + 236.8 + $::env(MACRO_HALO) }]
  set least_rows [expr { int(ceil(max($column_height, 2 * $half_row_width / $aspect + $::env(FLOORPLAN_CENTRE_WIDTH) / $aspect) / $row_height)) }]
  if { $rows < $least_rows } {
    puts "Warning: the synthesized area gives [expr { $rows * $row_height }] um of core height; the macros need [expr { $least_rows * $row_height }] um"
    set rows $least_rows
  }
  set core_height [expr { $rows * $row_height }]
  set sites [expr { int(round($aspect * $core_height / $site_width)) }]
  set core_width [expr { $sites * $site_width }]

  # four rows at the north and south edges, and the next site to 1.5 times
  # that at the east and west edges
  set margin_y [expr { 4 * $row_height }]
  set margin_x [expr { round(1.5 * $margin_y / $site_width) * $site_width }]
  set die_width [expr { $core_width + 2 * $margin_x }]
  set die_height [expr { $core_height + 2 * $margin_y }]

  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
  puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%% used), die %.2f x %.2f um (%.4f:1)" \
    $cell_area $macro_area $core_width $core_height \
    [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
    $die_width $die_height [expr { $die_width / $die_height }]]
}
