# setup by shorter delay cells in place
# The tree stage pads hold with delay cells where the estimated setup keeps
# room for them, and on the routed design some of those cells sit on paths
# that now miss setup: on flow_run19, after its ECO, a shadow copy of
# minstret at -0.380 ns had five delay cells on its worst path, 1.4 ns of
# them. Where the hold slack through such a cell at the fast corner keeps
# room, the cell takes a shorter master in its own place (the shorter ones
# are no wider), or, where it is already the shortest and hold keeps room
# for its whole delay, is taken out. Each round shortens as many cells on a
# missing path as its miss needs; hold is checked on the extracted
# parasitics that the ECO reads, 0.05 ns beyond the loss.
#
# master: shorter choices, each with its gain at the slow corner and its
# loss at the fast corner, from the libraries' delays at a light load
set shorter {
  sg13g2_dlygate4sd3_1 { sg13g2_dlygate4sd1_1 0.36 0.16 sg13g2_dlygate4sd2_1 0.28 0.125 }
  sg13g2_dlygate4sd2_1 { sg13g2_dlygate4sd1_1 0.08 0.037 }
}
set shorten_margin 0.05
set shortest sg13g2_dlygate4sd1_1
set removed 0

# a cell's delay at the slow corner (the latest arrivals) and at the fast
# corner (the earliest), from its input to its output, the larger of the
# two edges for the loss and the smaller for the gain
proc cell_delays { cell } {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set gain {}
  set loss {}
  foreach edge { rise fall } {
    lappend gain [expr { [get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge] }]
    lappend loss [expr { [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge] }]
  }
  return [list [tcl::mathfunc::min {*}$gain] [tcl::mathfunc::max {*}$loss]]
}

# a delay cell taken out: its loads join its input net, and its sites go
# back to the free room for the cells that follow
proc take_out_delay { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach term [$output getITerms] {
    if { [$term getInst] ne $inst } {
      $term disconnect
      $term connect $input
    }
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set runs {}
  if { [dict exists $::free_runs $y] } {
    set runs [dict get $::free_runs $y]
  }
  lappend runs [list [$box xMin] [$box xMax]]
  set merged {}
  foreach run [lsort -integer -index 0 $runs] {
    if { [llength $merged] && [lindex $merged end 1] >= [lindex $run 0] } {
      lset merged end 1 [expr { max([lindex $merged end 1], [lindex $run 1]) }]
    } else {
      lappend merged $run
    }
  }
  dict set ::free_runs $y $merged
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set setup_ends {}
foreach pin [all_registers -data_pins] {
  lappend setup_ends $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]] {
  if { [get_property $pin lib_pin_name] eq "GATE" } {
    lappend setup_ends $pin
  }
}

set shortened 0
for { set round 1 } { $round <= 4 } { incr round } {
  set plan {}
  set missing 0
  foreach pin $setup_ends {
    set setup [get_property $pin slack_max]
    if { ![string is double -strict $setup] || $setup >= 0.0 } {
      continue
    }
    incr missing
    set need [expr { -$setup }]
    set gained 0.0
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if { [get_property $point_pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set master [get_property $cell ref_name]
      set name [get_full_name $cell]
      if { (![dict exists $shorter $master] && $master ne $shortest) || [dict exists $plan $name] } {
        continue
      }
      set hold [get_property $point_pin slack_min]
      if { ![string is double -strict $hold] } {
        continue
      }
      set chosen 0
      foreach { next gain loss } [expr { [dict exists $shorter $master] ? [dict get $shorter $master] : {} }] {
        if { $hold >= $loss + $shorten_margin } {
          dict set plan $name [list $cell $next]
          set gained [expr { $gained + $gain }]
          set chosen 1
          break
        }
      }
      # The shortest delay cell is taken out where hold keeps room for its
      # whole delay, read on the cell itself at the fast corner.
      if { !$chosen && $master eq $shortest } {
        lassign [cell_delays $cell] gain loss
        if { $hold >= $loss + $shorten_margin } {
          dict set plan $name [list $cell ""]
          set gained [expr { $gained + $gain }]
        }
      }
      if { $gained >= $need } {
        break
      }
    }
  }
  dict for { name entry } $plan {
    lassign $entry cell next
    if { $next eq "" } {
      take_out_delay [sta::sta_to_db_inst $cell]
      incr removed
    } else {
      replace_cell $cell $next
    }
  }
  incr shortened [dict size $plan]
  puts "setup swap: round $round, $missing ends miss setup, [dict size $plan] delay cells made shorter"
  if { [dict size $plan] == 0 } {
    break
  }
}
puts "setup swap: $shortened delay cells made shorter in place, $removed of them taken out"
