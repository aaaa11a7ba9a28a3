# setup by moving a delay cell onto the short input of its driver
# The tree stage pads hold on the last branch, counted back from a short
# path's end, that had setup room behind the tree. Where that branch is the
# output of a gate whose other input carries a long path, the routed long
# path can miss setup through the cell while hold has no room to lose it
# (flow_run35: one delay cell of 0.71 ns on the output of a NOR2 in core 0's
# adder, between a carry input at -0.426 ns of setup and a short input with
# 0.136 ns of hold). Where the gate's output drives the delay cell alone, and
# every input but one keeps hold room for the cell's whole delay at the fast
# corner, 0.05 ns beyond it, the cell is moved in front of that one input:
# the short paths keep their padding, and the long paths lose it. The cell
# stays where it was routed; only its three nets change, and they are routed
# again. Hold and setup are read on the extracted parasitics that the ECO
# reads, on which the three nets keep their routed wires until the ECO
# routes them again.
set move_margin 0.05
set move_wire_delay 0.002
set moved_delays 0
set ::moved_nets {}

proc delay_pins { cell } {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [list $input $output]
}

# the cell's delay at the fast corner, from its input to its output, the
# larger of the two edges
proc delay_loss { cell } {
  lassign [delay_pins $cell] input output
  set loss {}
  foreach edge { rise fall } {
    lappend loss [expr { [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge] }]
  }
  return [tcl::mathfunc::max {*}$loss]
}

# the one input of the driver that needs the cell, or "" where there is
# none, or more than one, or the driver is no logic gate of its own
proc move_target { cell long_pin } {
  lassign [delay_pins $cell] input output
  set net [get_nets -of_objects $input]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1 } {
    return ""
  }
  set gate [get_cells -of_objects $drivers]
  if { [get_property $gate is_sequential] || [string match sg13g2_dlygate* [get_property $gate ref_name]] } {
    return ""
  }
  set inputs [get_pins -of_objects $gate -filter "direction == input"]
  if { [llength $inputs] < 2 } {
    return ""
  }
  set loss [delay_loss $cell]
  set needing {}
  foreach pin $inputs {
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] } {
      return ""
    }
    if { $hold < $loss + $::move_margin } {
      lappend needing $pin
    }
  }
  if { [llength $needing] != 1 || [get_full_name [lindex $needing 0]] eq [get_full_name $long_pin] } {
    return ""
  }
  # The short input's own paths keep the cell, and take the wire that the
  # three nets gain as well: where the cell stands far from its driver, the
  # short input's net must reach the cell and come back (flow_run36 trial: a
  # cell 57 um from its driver put 105 um more wire on a history path into a
  # main copy, which then missed by 0.35 ns). Its setup slack must keep room
  # for that wire at 2 ps a micron, 0.05 ns beyond it.
  set short_pin [lindex $needing 0]
  set setup [get_property $short_pin slack_max]
  set wire [move_wire $cell $gate $short_pin]
  if { ![string is double -strict $setup] || $setup < $::move_margin + $::move_wire_delay * max(0.0, $wire) } {
    return ""
  }
  return [list $gate $short_pin]
}

# the half perimeter of a set of pins' bounding box, in um
proc pins_span { terms } {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron }
}

proc net_terms { net } {
  lmap term [$net getITerms] { expr { [[$term getMTerm] getSigType] eq "SIGNAL" ? $term : [continue] } }
}

# the wire that the move adds to the three nets, by their half perimeters
proc move_wire { cell gate pin } {
  set db_cell [sta::sta_to_db_inst $cell]
  set db_gate [sta::sta_to_db_inst $gate]
  set cell_input [signal_term $db_cell 0]
  set cell_output [signal_term $db_cell 1]
  set gate_output [signal_term $db_gate 1]
  set gate_input [$db_gate findITerm [get_property $pin lib_pin_name]]
  set short_terms [net_terms [$gate_input getNet]]
  set load_terms [net_terms [$cell_output getNet]]
  set before [expr { [pins_span $short_terms] + [pins_span [list $gate_output $cell_input]] + [pins_span $load_terms] }]
  set short_after [lmap term $short_terms { expr { $term eq $gate_input ? $cell_input : $term } }]
  set load_after [lmap term $load_terms { expr { $term eq $cell_output ? $gate_output : $term } }]
  set after [expr { [pins_span $short_after] + [pins_span [list $cell_output $gate_input]] + [pins_span $load_after] }]
  expr { $after - $before }
}

# The driver's output takes the cell's load net, the cell's input takes the
# short input's net, and the cell's output drives the short input.
proc signal_term { inst output } {
  foreach term [$inst getITerms] {
    if { ($output && [$term isOutputSignal]) || (!$output && [$term isInputSignal]) } {
      return $term
    }
  }
  error "[$inst getName] has no signal [expr { $output ? {output} : {input} }]"
}

proc move_delay { cell gate pin } {
  set db_cell [sta::sta_to_db_inst $cell]
  set db_gate [sta::sta_to_db_inst $gate]
  set cell_input [signal_term $db_cell 0]
  set cell_output [signal_term $db_cell 1]
  set gate_output [signal_term $db_gate 1]
  set gate_input [$db_gate findITerm [get_property $pin lib_pin_name]]
  set between [$cell_input getNet]
  set load [$cell_output getNet]
  set short [$gate_input getNet]
  $gate_input disconnect
  $cell_input disconnect
  $cell_output disconnect
  $gate_output disconnect
  $cell_input connect $short
  $cell_output connect $between
  $gate_input connect $between
  $gate_output connect $load
  lappend ::moved_nets [$between getName] [$load getName] [$short getName]
}

set move_ends {}
foreach pin [all_registers -data_pins] {
  lappend move_ends $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]] {
  if { [get_property $pin lib_pin_name] eq "GATE" } {
    lappend move_ends $pin
  }
}

for { set round 1 } { $round <= 4 } { incr round } {
  set plan {}
  set used {}
  set missing 0
  foreach end $move_ends {
    set setup [get_property $end slack_max]
    if { ![string is double -strict $setup] || $setup >= 0.0 } {
      continue
    }
    incr missing
    set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
    set inputs_seen {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if { [get_property $point_pin direction] ne "output" } {
        lappend inputs_seen $point_pin
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set name [get_full_name $cell]
      if { ![string match sg13g2_dlygate* [get_property $cell ref_name]] || [dict exists $plan $name] || [llength $inputs_seen] < 2 } {
        continue
      }
      # the driver's input on the long path is the input pin before the
      # cell's own
      set target [move_target $cell [lindex $inputs_seen end-1]]
      if { [llength $target] } {
        lassign $target gate short_pin
        set gate_name [get_full_name $gate]
        if { ![dict exists $used $gate_name] } {
          dict set plan $name [list $cell $gate $short_pin]
          dict set used $gate_name 1
        }
      }
    }
  }
  dict for { name entry } $plan {
    move_delay {*}$entry
  }
  incr moved_delays [dict size $plan]
  puts "delay move: round $round, $missing ends miss setup, [dict size $plan] delay cells moved onto a short input"
  if { [dict size $plan] == 0 } {
    break
  }
}
puts "delay move: $moved_delays delay cells moved onto the short input of their driver"
