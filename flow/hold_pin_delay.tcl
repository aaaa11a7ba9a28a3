# a delay cell in front of each pin that still misses hold
# The padding of the shadow copies asks for 0.4 ns of setup slack at a pin
# before it puts the shortest delay cell there, a margin for estimated
# wires. On the sign-off's parasitics the cell is put in and the pin's setup
# is read with it, and the cell stays where the pin keeps the ECO's margin
# (flow_run56: core 1's decode-to-execute check bit 27 had 0.399 ns of setup
# slack and no padding). Like every new cell of the ECO it then goes into
# free room beside the pin, or is taken out again where there is none.
set pin_delay_cell sg13g2_dlygate4sd1_1
set pin_delay_setup 0.2
set pin_delays 0
unset_dont_use [get_lib_cells $pin_delay_cell]
foreach pin $hold_pins {
  set hold [get_property $pin slack_min]
  if { ![string is double -strict $hold] || $hold >= 0.0 } {
    continue
  }
  set setup [get_property $pin slack_max]
  if { ![string is double -strict $setup] || $setup < $pin_delay_setup } {
    continue
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $pin_delay_cell -load_pins $pin -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
    -buffer_name hold_pin -net_name hold_pin
  set setup_after [get_property $pin slack_max]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if { ![string is double -strict $setup_after] || $setup_after < $::env(HOLD_SLACK_MARGIN) } {
    take_out [sta::sta_to_db_inst $driver]
    continue
  }
  incr pin_delays
}
set_dont_use [get_lib_cells $pin_delay_cell]
puts "hold pin delay: $pin_delays delay cells in front of pins that miss hold"
