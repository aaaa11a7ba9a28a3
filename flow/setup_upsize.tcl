# logic gates on missing setup paths, sized up in place
# Where a missing path runs through a gate of drive 1 that has a stronger
# twin, the twin is tried in the gate's own place, and kept only where the
# path's end gains and the gate's output keeps the ECO's hold margin at the
# fast corner. The wider outline must fit in a free run beside the gate.
# On flow_run56, core 0's divider check bit 13 missed by 0.23 ns through a
# nand2 of drive 1 that drove four loads with a 0.40 ns slew.
set upsize_next {
  sg13g2_a21o_1 sg13g2_a21o_2
  sg13g2_a21oi_1 sg13g2_a21oi_2
  sg13g2_and2_1 sg13g2_and2_2
  sg13g2_and3_1 sg13g2_and3_2
  sg13g2_and4_1 sg13g2_and4_2
  sg13g2_nand2_1 sg13g2_nand2_2
  sg13g2_nand2b_1 sg13g2_nand2b_2
  sg13g2_nor2_1 sg13g2_nor2_2
  sg13g2_nor2b_1 sg13g2_nor2b_2
  sg13g2_nor3_1 sg13g2_nor3_2
  sg13g2_nor4_1 sg13g2_nor4_2
  sg13g2_or2_1 sg13g2_or2_2
  sg13g2_or3_1 sg13g2_or3_2
  sg13g2_or4_1 sg13g2_or4_2
  sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_inv_2 sg13g2_inv_4
}
set upsize_gain 0.005
set upsized 0
set upsize_slid 0

# room for the wider outline: a free run beside the gate, or else its row's
# neighbours slide apart, 3 um in all at most, and the gate takes the opened
# stretch where it stands
source $::env(PROJECT_DIR)/flow/slide_room.tcl
row_cells_build {}
proc row_cells_refresh { inst } {
  set y [[$inst getBBox] yMin]
  set items {}
  foreach item [dict get $::row_cells $y] {
    if { [lindex $item 2] ne $inst } {
      lappend items $item
    }
  }
  dict set ::row_cells $y $items
  row_cells_add $inst
}

proc grow_room { inst x0 x1 y width } {
  set others {}
  foreach item [dict get $::row_cells $y] {
    if { [lindex $item 2] ne $inst } {
      lappend others $item
    }
  }
  dict set ::row_cells $y $others
  add_room $x0 $x1 $y
  set room [slide_room $x0 $y $width [expr { round(3.0 * $::micron) }]]
  if { ![llength $room] || [lindex $room 1] != $y } {
    cut_room $x0 $x1 $y
    row_cells_add $inst
    return ""
  }
  $inst setLocation [lindex $room 0] $y
  row_cells_add $inst
  return $room
}

# hold at the fast corner over every pin that the gate drives
proc output_hold { cell } {
  set worst {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

for { set round 1 } { $round <= 4 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0]
  set tried 0
  set done 0
  set no_room 0
  set no_gain 0
  set no_hold 0
  set seen {}
  foreach path $paths {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { ![dict exists $upsize_next $master] || [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set inst [[ord::get_db_block] findInst $name]
      if { $inst eq "NULL" || [$inst isFixed] } {
        continue
      }
      set next [dict get $upsize_next $master]
      set width [[[ord::get_db] findMaster $next] getWidth]
      set extra [expr { $width - [[$inst getMaster] getWidth] }]
      set box [$inst getBBox]
      set old_box [list [$box xMin] [$box xMax] [$box yMin]]
      set room [side_room $inst $extra]
      incr tried
      set setup_before [get_property $end slack_max]
      replace_cell $cell $next
      set setup_after [get_property $end slack_max]
      set hold_after [output_hold $cell]
      if { $setup_after - $setup_before < $upsize_gain } {
        replace_cell $cell $master
        incr no_gain
        continue
      }
      if { $hold_after eq "" || $hold_after < $::env(HOLD_SLACK_MARGIN) } {
        replace_cell $cell $master
        incr no_hold
        continue
      }
      if { $room ne "" } {
        lassign $room side x0 x1 y
        take_side $x0 $x1 $y
        if { $side eq "left" } {
          $inst setLocation $x0 $y
        }
        row_cells_refresh $inst
      } elseif { [llength [grow_room $inst {*}$old_box $width]] } {
        incr upsize_slid
      } else {
        replace_cell $cell $master
        incr no_room
        continue
      }
      incr done
    }
  }
  incr upsized $done
  puts "setup upsize: round $round, [llength $paths] ends miss setup, $tried gates tried, $done sized up, $no_gain without gain, $no_hold without hold room, $no_room without room beside them"
  if { $done == 0 } {
    break
  }
}
puts "setup upsize: $upsized gates sized up in place, $upsize_slid of them where their neighbours slid"
