# weak drivers on missing setup paths, sized up in place
# Setup repair behind the tree leaves chains of buffers and inverters of
# drive 1 and 2 on high-fanout control nets, whose slews grow once the nets
# are routed (flow_run25: a path from the stopped flag into the execute to
# memory register ran through nine such cells of 0.26 to 0.38 ns each and
# missed by 0.51 ns). On the routed design each such cell on a missing path,
# with an output slew over 0.15 ns, takes drive 4 (or drive 2 where only one
# more site is free) in its own place, where a free run beside it holds the
# wider outline and its paths keep hold room for the faster cell. Every other
# cell stays where it was routed.
set resize_next {
  sg13g2_buf_1 { sg13g2_buf_4 sg13g2_buf_2 }
  sg13g2_buf_2 { sg13g2_buf_4 }
  sg13g2_inv_1 { sg13g2_inv_4 sg13g2_inv_2 }
  sg13g2_inv_2 { sg13g2_inv_4 }
}
set resize_slew 0.15
set resize_hold_room 0.15
set resized_up 0

proc side_room { inst extra } {
  set box [$inst getBBox]
  set y [$box yMin]
  if { ![dict exists $::free_runs $y] } {
    return ""
  }
  foreach run [dict get $::free_runs $y] {
    lassign $run x0 x1
    if { $x0 <= [$box xMax] && $x1 >= [$box xMax] + $extra } {
      return [list right [$box xMax] [expr { [$box xMax] + $extra }] $y]
    }
    if { $x1 >= [$box xMin] && $x0 <= [$box xMin] - $extra } {
      return [list left [expr { [$box xMin] - $extra }] [$box xMin] $y]
    }
  }
  return ""
}

proc take_side { x0 x1 y } {
  set runs {}
  foreach run [dict get $::free_runs $y] {
    lassign $run r0 r1
    if { $r1 <= $x0 || $r0 >= $x1 } {
      lappend runs $run
      continue
    }
    if { $r0 < $x0 } {
      lappend runs [list $r0 $x0]
    }
    if { $r1 > $x1 } {
      lappend runs [list $x1 $r1]
    }
  }
  dict set ::free_runs $y $runs
}

for { set round 1 } { $round <= 4 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0]
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { ![dict exists $resize_next [get_property $cell ref_name]] } {
        continue
      }
      if { [get_property $pin slew_max] > $resize_slew } {
        dict set candidates [get_full_name $cell] [list $cell $pin]
      }
    }
  }
  set done 0
  set no_hold 0
  set no_room 0
  dict for { name entry } $candidates {
    lassign $entry cell pin
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] || $hold < $resize_hold_room } {
      incr no_hold
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" || [$inst isFixed] } {
      continue
    }
    set old_width [[$inst getMaster] getWidth]
    foreach next [dict get $resize_next [get_property $cell ref_name]] {
      set extra [expr { [[[ord::get_db] findMaster $next] getWidth] - $old_width }]
      set room [side_room $inst $extra]
      if { $room eq "" } {
        continue
      }
      lassign $room side x0 x1 y
      take_side $x0 $x1 $y
      if { $side eq "left" } {
        $inst setLocation $x0 $y
      }
      replace_cell $cell $next
      incr done
      break
    }
    if { $old_width == [[$inst getMaster] getWidth] } {
      incr no_room
    }
  }
  incr resized_up $done
  puts "setup resize: round $round, [llength $paths] ends miss setup, [dict size $candidates] weak cells on their paths, $done sized up, $no_hold without hold room, $no_room without room beside them"
  if { $done == 0 } {
    break
  }
}
puts "setup resize: $resized_up buffers and inverters sized up in place"
