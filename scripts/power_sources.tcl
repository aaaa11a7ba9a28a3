# Feed points of the block for IR-drop analysis, as the integration notes
# define them: the chip's TopMetal2 straps run east to west in n pairs at a
# pitch of H / n, and a feed point lies at every crossing of a strap with a
# TopMetal1 stripe of the same net. The lines printed are the [power]
# sources of the sign-off configuration.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set height [expr { ([$die yMax] - [$die yMin]) / $micron }]
set pairs [expr { max(2, round($height / 200.0)) }]
set pitch [expr { $height / $pairs }]

foreach { net_name quarter } { VDD 0.25 VSS 0.75 } {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    puts stderr "power sources: no net $net_name"
    exit 1
  }
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] >= [$box getDY] } {
        continue
      }
      dict set stripes [expr { ([$box xMin] + [$box xMax]) / 2 }] 1
    }
  }
  if { [dict size $stripes] == 0 } {
    puts stderr "power sources: $net_name has no TopMetal1 stripe"
    exit 1
  }
  set points {}
  for { set pair 0 } { $pair < $pairs } { incr pair } {
    set y [expr { ($pair + $quarter) * $pitch }]
    foreach x [lsort -integer [dict keys $stripes]] {
      lappend points [format {["TopMetal1", %.2f, %.2f]} [expr { $x / $micron }] $y]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
