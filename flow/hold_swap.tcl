# hold by longer delay cells in place
# On the routed design a new delay cell rarely finds room near its pin: the
# ECO of flow_run19 placed 90 of 1,242 and took the rest out again. The tree
# stage has already put tens of thousands of delay cells on the short
# branches, and a delay cell that lies on a path that still misses hold can
# take a longer master in its own place: sg13g2_dlygate4sd1_1 and
# sg13g2_dlygate4sd2_1 have the same outline, and sg13g2_dlygate4sd3_1 is
# one site wider and goes where a free site lies beside the cell. Only the
# nets of the swapped cells are routed again.
#
# A cell is swapped only where its output keeps room for the longer delay at
# the slow corner, 0.05 ns beyond it, and each round swaps as many cells on
# a missing path as its miss needs. Setup is checked on the extracted
# parasitics that the ECO reads.
set swap_next {
  sg13g2_dlygate4sd1_1 { sg13g2_dlygate4sd2_1 0.037 0.08 }
  sg13g2_dlygate4sd2_1 { sg13g2_dlygate4sd3_1 0.125 0.28 }
}
set swap_margin 0.05
set site [expr { round(0.48 * [[ord::get_db_block] getDbUnitsPerMicron]) }]

# a free site beside the cell for a master one site wider: the free runs
# come from the filler cells that the ECO removed
proc swap_room { inst } {
  set box [$inst getBBox]
  set y [$box yMin]
  if { ![dict exists $::free_runs $y] } {
    return ""
  }
  foreach run [dict get $::free_runs $y] {
    lassign $run x0 x1
    if { $x0 <= [$box xMax] && $x1 >= [$box xMax] + $::site } {
      return [list right [$box xMax] [expr { [$box xMax] + $::site }] $y]
    }
    if { $x1 >= [$box xMin] && $x0 <= [$box xMin] - $::site } {
      return [list left [expr { [$box xMin] - $::site }] [$box xMin] $y]
    }
  }
  return ""
}

proc swap_take { x0 x1 y } {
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

set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_pins {}
foreach pin [all_registers -data_pins] {
  if { [regexp {^(D|SCD|A_.*)$} [get_property $pin lib_pin_name]] } {
    lappend hold_pins $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]] {
  if { [get_property $pin lib_pin_name] eq "GATE" } {
    lappend hold_pins $pin
  }
}

set swapped 0
set widened 0
for { set round 1 } { $round <= 6 } { incr round } {
  set plan {}
  set short 0
  set without 0
  foreach pin $hold_pins {
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] || $hold >= $hold_margin } {
      continue
    }
    incr short
    set need [expr { $hold_margin - $hold }]
    set gained 0.0
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if { [get_property $point_pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set master [get_property $cell ref_name]
      set name [get_full_name $cell]
      if { ![dict exists $swap_next $master] || [dict exists $plan $name] } {
        continue
      }
      lassign [dict get $swap_next $master] next fast_gain slow_cost
      set setup [get_property $point_pin slack_max]
      if { ![string is double -strict $setup] || $setup < $slow_cost + $swap_margin } {
        continue
      }
      dict set plan $name [list $cell $next]
      set gained [expr { $gained + $fast_gain }]
      if { $gained >= $need } {
        break
      }
    }
    if { $gained == 0.0 } {
      incr without
    }
  }
  set done 0
  dict for { name entry } $plan {
    lassign $entry cell next
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $next]
    if { [$master getWidth] > [[$inst getMaster] getWidth] } {
      set room [swap_room $inst]
      if { $room eq "" } {
        continue
      }
      lassign $room side x0 x1 y
      swap_take $x0 $x1 $y
      if { $side eq "left" } {
        $inst setLocation $x0 $y
      }
      incr widened
    }
    replace_cell $cell $next
    incr done
  }
  incr swapped $done
  puts "hold swap: round $round, $short pins short, $done delay cells made longer, $without short pins with no delay cell that has room"
  if { $done == 0 } {
    break
  }
}
puts "hold swap: $swapped delay cells made longer in place, $widened of them one site wider"
