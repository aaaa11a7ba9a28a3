# hold by slower cells in place
# A path that still misses hold and holds no delay cell often runs through
# buffers and gates that the setup repair left strong on nets with setup
# room to spare (flow_run56: core 1's decode-to-execute check bit 27 missed
# by 0.07 ns through two buffers of drive 1 and one of drive 4, each with
# 2.5 ns of setup slack, and a new delay cell found no free run within
# 40 um). Such a cell takes a slower master in its own place: a buffer the
# shortest delay cell or a weaker buffer, an inverter or a gate its weaker
# twin. The first choice is kept where the miss shrinks, the cell's own
# paths keep setup room, its driver keeps setup room and its slew stays
# within half of the constraints' 1.0 ns. A wider outline takes a free run
# beside the cell or room that its row's neighbours open by sliding. A cell
# that an input port drives stays, since every port must drive a buffer.
set slower_next {
  sg13g2_buf_1 { sg13g2_dlygate4sd1_1 }
  sg13g2_buf_2 { sg13g2_dlygate4sd1_1 sg13g2_buf_1 }
  sg13g2_buf_4 { sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1 }
  sg13g2_buf_8 { sg13g2_buf_4 }
  sg13g2_inv_2 { sg13g2_inv_1 }
  sg13g2_inv_4 { sg13g2_inv_2 sg13g2_inv_1 }
  sg13g2_inv_8 { sg13g2_inv_4 }
  sg13g2_a21o_2 { sg13g2_a21o_1 }
  sg13g2_a21oi_2 { sg13g2_a21oi_1 }
  sg13g2_and2_2 { sg13g2_and2_1 }
  sg13g2_and3_2 { sg13g2_and3_1 }
  sg13g2_and4_2 { sg13g2_and4_1 }
  sg13g2_nand2_2 { sg13g2_nand2_1 }
  sg13g2_nand2b_2 { sg13g2_nand2b_1 }
  sg13g2_nor2_2 { sg13g2_nor2_1 }
  sg13g2_nor2b_2 { sg13g2_nor2b_1 }
  sg13g2_nor3_2 { sg13g2_nor3_1 }
  sg13g2_nor4_2 { sg13g2_nor4_1 }
  sg13g2_or2_2 { sg13g2_or2_1 }
  sg13g2_or3_2 { sg13g2_or3_1 }
  sg13g2_or4_2 { sg13g2_or4_1 }
  sg13g2_mux2_2 { sg13g2_mux2_1 }
}
set slower_hold_gain 0.005
set slower_setup_room 0.05
set slower_slew_limit 0.5
set slower_cells 0
set slower_slid 0

proc port_driven { cell } {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set net [get_nets -quiet -of_objects $input]
  expr { [llength $net] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0 }
}

proc driver_setup { cell } {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if { ![llength $drivers] } {
    return ""
  }
  return [get_property [lindex $drivers 0] slack_max]
}

for { set round 1 } { $round <= 4 } { incr round } {
  set short {}
  foreach pin $hold_pins {
    set hold [get_property $pin slack_min]
    if { [string is double -strict $hold] && $hold < $hold_margin } {
      lappend short [list $hold $pin]
    }
  }
  set tried 0
  set done 0
  set seen {}
  foreach entry [lsort -real -index 0 $short] {
    set end [lindex $entry 1]
    set path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
    foreach point [get_property $path points] {
      if { [get_property $end slack_min] >= $hold_margin } {
        break
      }
      set point_pin [get_property $point pin]
      if { [get_property $point_pin direction] ne "output" || [get_property $point_pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { ![dict exists $slower_next $master] || [dict exists $seen $name] || [port_driven $cell] } {
        continue
      }
      dict set seen $name 1
      set inst [[ord::get_db_block] findInst $name]
      if { $inst eq "NULL" || [$inst isFixed] } {
        continue
      }
      incr tried
      set box [$inst getBBox]
      set old_box [list [$box xMin] [$box xMax] [$box yMin]]
      set old_width [[$inst getMaster] getWidth]
      foreach next [dict get $slower_next $master] {
        set width [[[ord::get_db] findMaster $next] getWidth]
        set extra [expr { $width - $old_width }]
        set room [expr { $extra > 0 ? [side_room $inst $extra] : "" }]
        set hold_before [get_property $end slack_min]
        set driver_before [driver_setup $cell]
        replace_cell $cell $next
        set hold_after [get_property $end slack_min]
        set setup_after [get_property $point_pin slack_max]
        set slew_after [get_property $point_pin slew_max]
        set driver_after [driver_setup $cell]
        set driver_loss [expr { [string is double -strict $driver_before] && [string is double -strict $driver_after] ? $driver_before - $driver_after : 0.0 }]
        if { $hold_after - $hold_before < $slower_hold_gain || ![string is double -strict $setup_after] || $setup_after < $slower_setup_room
             || $slew_after > $slower_slew_limit || ($driver_loss > 0.0 && $driver_after < $slower_setup_room) } {
          replace_cell $cell $master
          continue
        }
        if { $extra > 0 } {
          if { $room ne "" } {
            lassign $room side x0 x1 y
            take_side $x0 $x1 $y
            if { $side eq "left" } {
              $inst setLocation $x0 $y
            }
            row_cells_refresh $inst
          } elseif { [llength [grow_room $inst {*}$old_box $width]] } {
            incr slower_slid
          } else {
            replace_cell $cell $master
            continue
          }
        } elseif { $extra < 0 } {
          add_room [expr { [lindex $old_box 0] + $width }] [lindex $old_box 1] [lindex $old_box 2]
          row_cells_refresh $inst
        }
        incr done
        break
      }
    }
  }
  incr slower_cells $done
  puts "hold slower: round $round, [llength $short] pins short, $tried cells tried, $done made slower"
  if { $done == 0 } {
    break
  }
}
puts "hold slower: $slower_cells cells made slower in place, $slower_slid of them where their neighbours slid"
