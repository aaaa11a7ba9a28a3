# The shadow copies must see clk_shadow 1.2 ns after their main copies see
# clk_core, at every corner, so the mean insertion delays of the two trees
# may differ by no more than the limit. One corner is loaded per session.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set limit $::env(INSERTION_LIMIT)
set clocks { clk_core clk_shadow }
if { ![string is double -strict $limit] || $limit <= 0 } {
  puts "clock insertion: the limit '$limit' is no time above zero"
  exit 1
}

# design at one corner
set corner_files {
  slow { sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C }
  fast { sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C }
}
if { ![dict exists $corner_files $corner] } {
  puts "clock insertion: no corner '$corner'"
  exit 1
}
lassign [dict get $corner_files $corner] cells macro_corner
# The session's corner carries its name, so that the wire estimates below
# take the layer table's values for that corner.
define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
foreach macro $::env(MACROS) {
  read_liberty -corner $corner $platform/lib/${macro}_$macro_corner.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
# the layer table, or the flow's own parasitics file where the tool settings
# name one (LAYER_PARASITICS_FILE), as every stage of the flow reads it
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
estimate_parasitics -placement

# mean insertion delay
# Each register's clock pin counts with the mean of its early and late
# arrival of the rising edge, less that edge's arrival at the port. Macros and
# clock gates are no sinks of the registers' trees and are left out.
set means {}
foreach clock $clocks {
  set edge [get_property [get_property [get_clocks $clock] sources] arrival_min_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if { [lsearch -exact $::env(MACROS) [get_property [$pin instance] ref_name]] >= 0 } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      puts "clock insertion: [get_full_name $pin] has no arrival of $clock"
      exit 1
    }
    set total [expr { $total + ($early + $late) / 2.0 - $edge }]
    incr count
  }
  if { $count == 0 } {
    puts "clock insertion: $clock reaches no register"
    exit 1
  }
  dict set means $clock [expr { $total / $count }]
  puts [format "clock insertion: %s at %s, mean %.3f ns over %d registers" $clock $corner [dict get $means $clock] $count]
}

set difference [expr { [dict get $means clk_shadow] - [dict get $means clk_core] }]
puts [format "clock insertion: clk_shadow minus clk_core at %s is %+.3f ns, limit %.3f ns" $corner $difference $limit]
if { abs($difference) > $limit } {
  puts "clock insertion: FAIL"
  exit 1
}
puts "clock insertion: pass"
