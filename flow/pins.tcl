set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($micron) }]
set die_bottom [expr { [$die yMin] / double($micron) }]
set die_right [expr { [$die xMax] / double($micron) }]
set die_top [expr { [$die yMax] / double($micron) }]
set cores $::env(NUM_CORES_PARAMETER)

proc bus { name width } {
  set bits {}
  for { set index 0 } { $index < $width } { incr index } {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# A row of pins centred on the north or south edge, on Metal2 and Metal4 in
# turn, so that two neighbours share no track. Pins on the west and east
# edges are on Metal5, which crosses over the tag columns.
proc edge_row { edge centre names } {
  upvar die_bottom die_bottom die_top die_top
  set step 0.96
  set first [expr { round(($centre - ([llength $names] - 1) * $step / 2) / 0.48) * 0.48 }]
  set y [expr { $edge eq "north" ? $die_top : $die_bottom }]
  set index 0
  foreach name $names {
    set layer [expr { $index % 2 ? "Metal4" : "Metal2" }]
    place_pin -pin_name $name -layer $layer -location [list [expr { $first + $index * $step }] $y] -force_to_die_boundary
    incr index
  }
}

set middle_x [expr { ($die_left + $die_right) / 2 }]

# memory link and core clocks, north centre
# Responses on the west side of the clocks and requests on the east side.
edge_row north $middle_x [concat \
  [bus mem_rsp_data 64] mem_rsp_valid mem_rsp_ready \
  clk_core clk_shadow \
  mem_req_ready mem_req_valid [bus mem_req_data 64]]

# interrupts, reset and scan, south centre
# The first half of the chains and of the cores' interrupts lie west of the
# reset and scan enable, the rest east.
set west_cores [expr { ($cores + 1) / 2 }]
set south {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for { set core 0 } { $core < $cores } { incr core } {
  if { $core == $west_cores } {
    lappend south rst_core_n scan_en
  }
  lappend south "irq_external\[$core\]" "irq_timer\[$core\]" "irq_software\[$core\]"
}
for { set chain 8 } { $chain < 16 } { incr chain } {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
edge_row south $middle_x $south

# pass-through, west in and east out
# The bits spread evenly over the height of the tag columns, south to north,
# with clk_fabric in the middle, and each output level with its input.
set west [concat [bus fabric_in 72] clk_fabric [lrange [bus fabric_in 144] 72 end]]
set east [concat [bus fabric_out 72] {{}} [lrange [bus fabric_out 144] 72 end]]
set core [$block getCoreArea]
set bottom [expr { [$core yMin] / double($micron) }]
set step [expr { ([$core yMax] - [$core yMin]) / double($micron) / [llength $west] }]
set step [expr { floor($step / 0.42) * 0.42 }]
set index 0
foreach in_name $west out_name $east {
  set y [expr { $bottom + ($index + 0.5) * $step }]
  set y [expr { round($y / 0.42) * 0.42 }]
  place_pin -pin_name $in_name -layer Metal5 -location [list $die_left $y] -force_to_die_boundary
  if { $out_name ne "" } {
    place_pin -pin_name $out_name -layer Metal5 -location [list $die_right $y] -force_to_die_boundary
  }
  incr index
}

# every port has its side
set loose {}
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if { [$pin getPlacementStatus] ni { NONE UNPLACED } } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend loose [$term getName]
  }
}
if { [llength $loose] } {
  error "ports without a side: $loose"
}
