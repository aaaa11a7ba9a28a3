# hold into the shadow copies
# A shadow copy shares its main copy's D net and must see its data change no
# earlier than 1.2 ns after the core edge, at the fast corner. The timing
# repair pads the shared net, where the main copy's own setup leaves little
# room, and stops with many shadow copies short. The shadow copy's setup check
# falls 9.2 ns after launch, so a delay cell in front of its D pin alone costs
# the main copy nothing. Each round puts one more delay cell there for every
# shadow copy that still misses the hold margin, as long as its setup slack
# at the slow corner keeps room for the cell.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set long_delay sg13g2_dlygate4sd3_1
set short_delay sg13g2_dlygate4sd1_1
set long_room 0.8
set short_room 0.4

# The same holds for the shadow banks' clock gates, and for any other data
# pin of a register, gate or macro whose own setup leaves room.
set shadow_pins {}
foreach pin [all_registers -data_pins] {
  if { [regexp {^(D|GATE|A_.*)$} [get_property $pin lib_pin_name]] } {
    lappend shadow_pins $pin
  }
}

unset_dont_use [get_lib_cells [list $long_delay $short_delay]]
set added 0
set rounds [expr { [info exists ::shadow_hold_rounds] ? $::shadow_hold_rounds : 6 }]
for { set round 1 } { $round <= $rounds } { incr round } {
  set plan {}
  set blocked 0
  foreach pin $shadow_pins {
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] || $hold >= $hold_margin } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $hold_margin - $hold > 0.15 && $setup >= $long_room } {
      lappend plan $pin $long_delay
    } elseif { $setup >= $short_room } {
      lappend plan $pin $short_delay
    } else {
      incr blocked
    }
  }
  puts "shadow hold: round $round, [expr { [llength $plan] / 2 }] delay cells, $blocked shadow copies without setup room"
  if { [llength $plan] == 0 } {
    break
  }
  foreach { pin cell } $plan {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name shadow_hold -net_name shadow_hold
    incr added
  }
  estimate_parasitics -placement
}
set_dont_use [get_lib_cells [list $long_delay $short_delay]]
puts "shadow hold: $added delay cells in front of shadow copies"
