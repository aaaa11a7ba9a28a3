# setup by shorter delay cells in place
# The tree stage pads hold with delay cells where the estimated setup keeps
# room for them, and on the routed design some of those cells sit on paths
# that now miss setup: on flow_run19, after its ECO, a shadow copy of
# minstret at -0.380 ns had five delay cells on its worst path, 1.4 ns of
# them. Where the hold slack through such a cell at the fast corner keeps
# room, the cell takes a shorter master in its own place (the shorter ones
# are no wider), or is taken out. Each round shortens as many cells on a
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
      if { ![dict exists $shorter $master] || [dict exists $plan $name] } {
        continue
      }
      set hold [get_property $point_pin slack_min]
      if { ![string is double -strict $hold] } {
        continue
      }
      foreach { next gain loss } [dict get $shorter $master] {
        if { $hold >= $loss + $shorten_margin } {
          dict set plan $name [list $cell $next]
          set gained [expr { $gained + $gain }]
          break
        }
      }
      if { $gained >= $need } {
        break
      }
    }
  }
  dict for { name entry } $plan {
    lassign $entry cell next
    replace_cell $cell $next
  }
  incr shortened [dict size $plan]
  puts "setup swap: round $round, $missing ends miss setup, [dict size $plan] delay cells made shorter"
  if { [dict size $plan] == 0 } {
    break
  }
}
puts "setup swap: $shortened delay cells made shorter in place"
