read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]

set macros {}
foreach instance [$block getInsts] {
  if { [[$instance getMaster] isBlock] } {
    lappend macros [list [[$instance getBBox] xMax] $instance]
  }
}
if { [llength $macros] < 2 } {
  puts "break_database: fewer than two macros in $::env(ODB_FILE)"
  exit 1
}
set macros [lsort -integer -index 0 $macros]

# east macro half beyond the east edge
set east [lindex $macros end 1]
set box [$east getBBox]
set width [expr { [$box xMax] - [$box xMin] }]
set x [expr { ([$die xMax] - $width / 2) / $grid * $grid }]
set status [$east getPlacementStatus]
$east setPlacementStatus PLACED
$east setLocation $x [$box yMin]
$east setPlacementStatus $status
puts "break_database: [$east getName] moved to x $x, past the die's east edge [$die xMax]"

# west macro one database unit off the grid
set west [lindex $macros 0 1]
set box [$west getBBox]
set status [$west getPlacementStatus]
$west setPlacementStatus PLACED
$west setLocation [expr { [$box xMin] + 1 }] [$box yMin]
$west setPlacementStatus $status
puts "break_database: [$west getName] moved one unit off the grid"

# one cell's power pin taken off its net
set terminal ""
foreach instance [$block getInsts] {
  if { [[$instance getMaster] isBlock] } {
    continue
  }
  foreach terminal [$instance getITerms] {
    if { [[$terminal getMTerm] getSigType] eq "POWER" } {
      break
    }
    set terminal ""
  }
  if { $terminal ne "" } {
    break
  }
}
$terminal disconnect
puts "break_database: [$instance getName]/[[$terminal getMTerm] getName] taken off its net"

write_db $::env(BROKEN_ODB_FILE)
