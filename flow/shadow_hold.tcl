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
# On the routed design, the net that drives a padded pin keeps 0.2 ns of
# setup slack for the new load: in flow_run12's ECO the loads of cells on
# short branches slowed the divider's carry chain by 0.6 ns. Behind the tree
# no room is asked: with 0.2 ns there, 635 pins were left without a branch
# and routed hold fell to -0.68 ns (flow_run13).
set driver_room 0.2
proc driver_short { setup } {
  if { ![info exists ::shadow_hold_routed] } {
    return 0
  }
  expr { ![string is double -strict $setup] || $setup < $::driver_room }
}

# The same holds for the shadow banks' clock gates, and for any other data
# pin of a register, gate or macro whose own setup leaves room.
# all_registers leaves the clock gates out (flow_run16: none of the 1,040
# enable pins was in its list, so no shadow gate was ever padded), and they
# are added by their cell.
set shadow_pins {}
# A scan data input is padded as well: the cell delays only the chain, whose
# shift paths have the whole period (flow_run18: SCD pins at -0.09 ns routed,
# -0.20 ns once the ECO had moved cells beside them).
foreach pin [all_registers -data_pins] {
  if { [regexp {^(D|SCD|A_.*)$} [get_property $pin lib_pin_name]] } {
    lappend shadow_pins $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]] {
  if { [get_property $pin lib_pin_name] eq "GATE" } {
    lappend shadow_pins $pin
  }
}

# On the routed design a delay cell goes beside the pin that it drives, so
# that the wire to the rest of the net stays where it was and the cell drives
# no long wire (flow_run12: a cell placed by default drove 0.063 pF of the
# net's wire). Behind the tree the tool places it, since with every cell
# beside its pin routed setup fell from -0.55 to -1.31 ns (flow_run14).
proc place_option { pin } {
  if { ![info exists ::shadow_hold_routed] } {
    return {}
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]]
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
    # The cell's input loads the net's driver, which keeps some setup room.
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver_setup [expr { [llength $drivers] ? [get_property [lindex $drivers 0] slack_max] : $setup }]
    if { [driver_short $driver_setup] } {
      incr blocked
    } elseif { $hold_margin - $hold > 0.15 && $setup >= $long_room } {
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
    insert_buffer -buffer_cell $cell -load_pins $pin {*}[place_option $pin] -buffer_name shadow_hold -net_name shadow_hold
    incr added
  }
  # On a routed design the extracted parasitics stay (see the ECO).
  if { ![info exists ::shadow_hold_routed] } {
    estimate_parasitics -placement
  }
}
puts "shadow hold: $added delay cells in front of shadow copies"

# hold on the short branch
# Where a pin still misses hold and its own setup leaves no room, the delay
# goes further back on its shortest path: at the last input pin, counted back
# from the pin, through which every long path still has room for the cell.
# Such a pin lies on a short branch that joins the long paths later, as a
# counter's low bits do on the way to its high bits (flow_run10: a carry
# input with 4.95 ns of setup slack on the shortest path into a shadow copy
# with 0.81 ns). The cell delays only that branch.
set branch_added 0
# On the routed design a branch cell goes beside its pin, and where the rows
# there hold no free run for it the ECO takes it out again: in both passes of
# flow_run50's ECO about 87 new cells found no room, and the same branch pins
# were chosen in each pass, so the shadow check bits 9 to 11 of the
# execute-to-memory registers stayed 0.02 ns short of hold. The search then
# goes on back along the same shortest path to the next pin whose long paths
# keep room for the cell and beside which a free run lies; where there is
# none, the first pin is kept, since sliding or a spare delay cell may still
# give it room.
proc branch_room { pin cell } {
  if { ![info exists ::shadow_hold_routed] } {
    return 1
  }
  set width [[[ord::get_db] findMaster $cell] getWidth]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set y [expr { $::row_base + round(double($y - $::row_base) / $::row_height) * $::row_height }]
  set limit [expr { round(40.0 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  for { set step 0 } { $step <= 10 } { incr step } {
    foreach row_y [lsort -unique [list [expr { $y + $step * $::row_height }] [expr { $y - $step * $::row_height }]]] {
      if { ![dict exists $::free_runs $row_y] } {
        continue
      }
      set dy [expr { abs($row_y - $y) }]
      foreach run [dict get $::free_runs $row_y] {
        lassign $run x0 x1
        if { $x1 - $x0 < $width } {
          continue
        }
        set place [expr { min(max($x, $x0), $x1 - $width) }]
        if { $dy + abs($place - $x) <= $limit } {
          return 1
        }
      }
    }
  }
  return 0
}
set branch_moved_back 0
# Each round pads one branch of each pin, and a check bit's encoder joins
# many short branches: behind the tree of flow_run18, twelve rounds still
# padded 554 pins in the last and left fast hold at -0.33 ns, every pin with
# a branch that had room. The rounds go on until no pin is left, 30 at most.
set branch_rounds [expr { [info exists ::shadow_branch_rounds] ? $::shadow_branch_rounds : 30 }]
for { set round 1 } { $round <= $branch_rounds } { incr round } {
  set plan {}
  set unplaced 0
  foreach pin $shadow_pins {
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] || $hold >= $hold_margin } {
      continue
    }
    set cell ""
    set first {}
    set points [get_property [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0] points]
    set reversed [lreverse [lrange $points 0 end-1]]
    for { set index 0 } { $index < [llength $reversed] - 1 } { incr index } {
      set branch [get_property [lindex $reversed $index] pin]
      if { [get_property $branch direction] ne "input" || [get_property $branch is_port] } {
        continue
      }
      set setup [get_property $branch slack_max]
      # The cell's input loads the net that drives the branch, so that net's
      # driver must keep some setup room as well.
      set driver_setup [get_property [get_property [lindex $reversed [expr { $index + 1 }]] pin] slack_max]
      if { ![string is double -strict $setup] || [driver_short $driver_setup] } {
        continue
      }
      if { $hold_margin - $hold > 0.15 && $setup >= $long_room } {
        set cell $long_delay
      } elseif { $setup >= $short_room } {
        set cell $short_delay
      }
      if { $cell ne "" && ![branch_room $branch $cell] } {
        if { ![llength $first] } {
          set first [list $branch $cell]
        }
        set cell ""
      }
      if { $cell ne "" } {
        if { [llength $first] } {
          incr branch_moved_back
        }
        break
      }
    }
    if { $cell eq "" && [llength $first] } {
      lassign $first branch cell
    }
    if { $cell eq "" } {
      incr unplaced
    } elseif { ![dict exists $plan [get_full_name $branch]] } {
      dict set plan [get_full_name $branch] [list $branch $cell]
    }
  }
  puts "shadow hold: branch round $round, [dict size $plan] delay cells, $unplaced pins without a branch with room"
  if { [dict size $plan] == 0 } {
    break
  }
  dict for { name entry } $plan {
    lassign $entry branch cell
    insert_buffer -buffer_cell $cell -load_pins $branch {*}[place_option $branch] -buffer_name shadow_branch -net_name shadow_branch
    incr branch_added
  }
  # On a routed design the extracted parasitics stay (see the ECO).
  if { ![info exists ::shadow_hold_routed] } {
    estimate_parasitics -placement
  }
}
set_dont_use [get_lib_cells [list $long_delay $short_delay]]
puts "shadow hold: $branch_added delay cells on short branches, $branch_moved_back of them further back on their path, where a free run lay beside the pin"
