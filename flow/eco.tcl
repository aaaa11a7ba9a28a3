set platform $::env(PLATFORM_DIR)

proc cell_list { name } {
  set channel [open $name r]
  set cells [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}]
  close $channel
  return $cells
}

# routed design at both corners
define_corners slow fast
foreach { corner cells macro_corner } {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/${macro}_$macro_corner.lib
  }
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set hold_only [cell_list $platform/cells/hold_only.txt]
set_dont_use [concat [cell_list $platform/cells/dont_use.txt] $hold_only]

# parasitics
# The last pass reads the sign-off's own extraction of the routed design, so
# that its repair aims at the figures that the sign-off judges. The others
# extract the routed wires with the kit's rules at nominal, and each corner
# reads that file with its capacitance scaled as the sign-off scales its
# own. Extracted wires reach the timer only through a parasitics file, so
# they are written and read back.
define_process_corner -ext_model_index 0 X
set slow_spef $::env(ECO_SPEF)
set fast_spef [string map { slow_1p08V_125C fast_1p32V_m40C } $slow_spef]
if { $slow_spef ne "" && [file exists $slow_spef] && [file exists $fast_spef] } {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  set source "sign-off parasitics"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join [file dirname $::env(ECO_DB)] eco_extracted.spef]
  write_spef $spef
  source $::env(PROJECT_DIR)/scripts/parasitic_corners.tcl
  read_parasitic_corners $spef
  set source "extraction with the kit's rules, capacitance scaled by 1.12 at slow and 0.88 at fast"
}

proc figures { label } {
  return [format "%-7s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
set report [list "parasitics: $source" [figures before]]

# the design as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if { [$term getNet] ne "NULL" } {
      dict lappend nets_before [$inst getName] [[$term getNet] getName]
    }
  }
}

# repair
# Slew, capacitance and fanout first, then hold, each to the flow's margins.
# A step runs only where something misses, since the design repair also
# buffers nets that break no limit (445 of them on a routed design without a
# miss).
# free room: the runs of filler cells in each row, which the new cells take
set micron [$block getDbUnitsPerMicron]
set fill_cells $::env(FILL_CELLS)
set filler_boxes {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0 } {
    set box [$inst getBBox]
    dict lappend filler_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set free_runs {}
dict for { y boxes } $filler_boxes {
  set runs {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 x1
    if { [llength $runs] && [lindex $runs end 1] == $x0 } {
      lset runs end 1 $x1
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  dict set free_runs $y $runs
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_orient]]
set row_height [expr { round(3.78 * $micron) }]
set site_width [expr { round(0.48 * $micron) }]

proc add_room { x0 x1 y } {
  set runs {}
  if { [dict exists $::free_runs $y] } {
    set runs [dict get $::free_runs $y]
  }
  lappend runs [list $x0 $x1]
  set merged {}
  foreach run [lsort -integer -index 0 $runs] {
    if { [llength $merged] && [lindex $merged end 1] >= [lindex $run 0] } {
      lset merged end 1 [expr { max([lindex $merged end 1], [lindex $run 1]) }]
    } else {
      lappend merged $run
    }
  }
  dict set ::free_runs $y $merged
}

proc cut_room { x0 x1 y } {
  if { ![dict exists $::free_runs $y] } {
    return
  }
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

proc take_out { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach term [$output getITerms] {
    if { [$term getInst] ne $inst } {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

remove_fillers
global_route -start_incremental
set signoff_parasitics [expr { $source eq "sign-off parasitics" }]
source $::env(PROJECT_DIR)/flow/sample_skew.tcl
lappend report "$sample_raised error samples clocked higher up the clk_shadow tree, $sample_delays clock buffers put in front of error samples"
# A fanout over the limit is mended here by a buffer of drive 4 at the
# centre of the driver's farthest loads, which takes as many of them as the
# limit asks. The design repair mended such nets of flow_run25 (a fanout of
# nine on the bit-mask nets) with chains of drive-1 buffers, sized the
# drivers down, and took the 64x64 macro's bit mask from +0.16 to -1.16 ns.
set fanout_limit 8
set fanout_buffers 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    } elseif { [$term isInputSignal] } {
      lappend loads $term
    }
  }
  if { $driver eq "" || [llength $loads] <= $fanout_limit } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach load $loads {
    lassign [$load getAvgXY] found lx ly
    lappend far [list [expr { abs($lx - $dx) + abs($ly - $dy) }] $load $lx $ly]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $far] 0 [expr { [llength $loads] - $fanout_limit }]]
  set cx [expr { [tcl::mathop::+ {*}[lmap item $far { lindex $item 2 }]] / double([llength $far]) / $micron }]
  set cy [expr { [tcl::mathop::+ {*}[lmap item $far { lindex $item 3 }]] / double([llength $far]) / $micron }]
  set load_pins {}
  foreach item $far {
    set term [lindex $item 1]
    lappend load_pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
    -location [list $cx $cy] -buffer_name fanout_split -net_name fanout_split
  incr fanout_buffers
}
lappend report "$fanout_buffers nets over the fanout limit split by a buffer"
# Every input port drives buffers alone, as the sign-off's electrical check
# asks. The setup repair behind the tree can take an input's buffer out
# (flow_run46: fabric_in[74], [88], [91], [92] and [94] reached their
# pass-through registers with no buffer between, and 2,238 buffers were taken
# out there, against 756 in flow_run28), so a port whose net reaches any cell
# but a buffer, an inverter or a delay cell gets a buffer of drive 1 again,
# as the placement gave the other ports, in front of those cells, beside
# them, so that it drives no long wire: placed at the port, the five buffers
# of flow_run49 drove wires that broke the slew limit, and the design repair
# that mended them rebuffered a reset net as well and left core 0's error
# sample 0.25 ns short of its recovery time. Antenna diodes stay on the
# port's net.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if { [$term isInputSignal] && [$master getType] ne "CORE_ANTENNACELL" && ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [$master getName]] } {
      lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  if { ![llength $loads] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads \
    -location [list [expr { $sum_x / [llength $loads] / $micron }] [expr { $sum_y / [llength $loads] / $micron }]] \
    -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
lappend report "$port_buffers input ports given their buffer again"
# Slew and capacitance misses go to the design repair, with the cells of the
# routed design held, so that it mends with buffers alone.
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] }]
lappend report "$electrical slew, capacitance and fanout misses"
if { $electrical > 0 } {
  set_dont_touch [get_cells *]
  repair_design
  unset_dont_touch [get_cells *]
}
# Setup is not repaired here. On the routed designs of flow_run8 to
# flow_run12 the setup repair made no setup move, and in flow_run12 it put
# in eleven hold buffers on its own that cost 0.16 ns of setup. Setup is
# repaired at placement and behind the clock tree, on estimates from the
# layer RC table.
# Hold is mended by the hold padding of the clock tree stage alone, one
# delay cell at a pin or on a short branch for each round, where setup
# keeps room for it. The design's parasitics stay the extracted ones: a
# new cell stands beside the pin that it drives. The general hold repair is
# not run here: on the extracted design it took a new net for a wire of
# none, and put a delay cell of drive 1 on a net of 0.48 pF (flow_run12).
# The margin here is the ECO's own (ECO_HOLD_MARGIN): the extracted
# parasitics at the sign-off's corners read within 0.01 ns of the
# sign-off's hold on release 1.0 (flow_run17: -0.543 against -0.548 ns), so
# the tree stage's margin, which allows for estimates, is not needed here;
# with it the ECO padded the 1,616 ends of flow_run18 below 0.1 ns.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
source $::env(PROJECT_DIR)/flow/delay_move.tcl
lappend report "$moved_delays delay cells moved onto the short input of their driver for setup"
source $::env(PROJECT_DIR)/flow/setup_swap.tcl
lappend report "$shortened delay cells made shorter in place for setup, $removed of them taken out"
source $::env(PROJECT_DIR)/flow/setup_resize.tcl
lappend report "$resized_up buffers and inverters on missing setup paths sized up in place"
# Gates are sized up for setup, and cells made slower for hold, only on the
# sign-off's parasitics: each change is judged by a few picoseconds at one
# end, and the ECO's own extraction read core 0's divider check bit 13 at
# -0.34 ns where the sign-off read -0.23 ns (flow_run56).
set upsized 0
if { $signoff_parasitics } {
  source $::env(PROJECT_DIR)/flow/setup_upsize.tcl
}
lappend report "$upsized gates on missing setup paths sized up in place"
source $::env(PROJECT_DIR)/flow/hold_swap.tcl
lappend report "$swapped delay cells made longer in place for hold, $widened of them one site wider"
set slower_cells 0
if { $signoff_parasitics } {
  source $::env(PROJECT_DIR)/flow/hold_slower.tcl
}
lappend report "$slower_cells cells on missing hold paths made slower in place"
# The pins that still miss hold take their delay cell first, so that it
# is placed before the cells that pad other pins to the margin: on
# flow_run56's design a branch cell planned for core 1's check bit 27 found
# no room and was taken out after the pins had been read.
set pin_delays 0
if { $signoff_parasitics && [worst_slack -min] < 0.0 } {
  source $::env(PROJECT_DIR)/flow/hold_pin_delay.tcl
}
lappend report "$pin_delays delay cells in front of pins that still miss hold"
if { [worst_slack -min] < $::env(HOLD_SLACK_MARGIN) } {
  set ::shadow_hold_rounds 2
  set ::shadow_branch_rounds 8
  set ::shadow_hold_routed 1
  source $::env(PROJECT_DIR)/flow/shadow_hold.tcl
}

# new cells into free room near their pins
# Each new cell goes into the nearest run of filler sites, within 10 rows
# and 40 um of the place that its insertion gave it, beside the pin that it
# drives, and every other cell stays where it was routed. Where no run is
# wide enough, the neighbours slide along their row to open one, or a delay
# cell nearby that hold no longer needs gives up its sites
# (flow/slide_room.tcl). A cell that finds no room in any of these ways is
# taken out again and its pin left as it was. The legalizer
# does not serve here: run over all cells at 88% utilization it moved 827
# cells of flow_run18 by more than 12 rows and touched 174,647, so that
# 125,963 nets were routed again and setup fell from -0.436 to -1.321 ns;
# with the other cells locked, or free only within 24 um of a new cell, it
# found no room on the routed layout and moved the new cells up to 1,029 um,
# and setup fell to -6.4 ns.
proc take_room { x y width limit } {
  set y [expr { $::row_base + round(double($y - $::row_base) / $::row_height) * $::row_height }]
  set best {}
  for { set step 0 } { $step <= 10 } { incr step } {
    foreach row_y [lsort -unique [list [expr { $y + $step * $::row_height }] [expr { $y - $step * $::row_height }]]] {
      if { ![dict exists $::free_runs $row_y] } {
        continue
      }
      set dy [expr { abs($row_y - $y) }]
      if { [llength $best] && $dy >= [lindex $best 0] } {
        continue
      }
      set index 0
      foreach run [dict get $::free_runs $row_y] {
        lassign $run x0 x1
        if { $x1 - $x0 >= $width } {
          set place [expr { min(max($x, $x0), $x1 - $width) }]
          set place [expr { $x0 + (($place - $x0) / $::site_width) * $::site_width }]
          set cost [expr { $dy + abs($place - $x) }]
          if { ![llength $best] || $cost < [lindex $best 0] } {
            set best [list $cost $row_y $index $place]
          }
        }
        incr index
      }
    }
  }
  if { ![llength $best] || [lindex $best 0] > $limit } {
    return {}
  }
  lassign $best cost row_y index place
  lassign [lindex [dict get $::free_runs $row_y] $index] x0 x1
  set pieces {}
  if { $place > $x0 } {
    lappend pieces [list $x0 $place]
  }
  if { $place + $width < $x1 } {
    lappend pieces [list [expr { $place + $width }] $x1]
  }
  set runs [dict get $::free_runs $row_y]
  dict set ::free_runs $row_y [lreplace $runs $index $index {*}$pieces]
  return [list $place $row_y]
}

set limit [expr { round(40.0 * $micron) }]
set placed 0
set distance 0.0
set unplaced {}
set resized {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isFixed] || [lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0 } {
    continue
  }
  if { ![dict exists $before $name] } {
    lappend added $inst
  } elseif { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}
# The design repair moves and resizes cells of its own (flow_run18: a
# register moved by one site onto filler room), so every cell that it
# changed gives up its old room and takes its new one.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst isFixed] } {
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if { $old_master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
    continue
  }
  lassign $location x y
  add_room $x [expr { $x + [[[ord::get_db] findMaster $old_master] getWidth] }] $y
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [$inst isFixed] } {
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if { $old_master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
    continue
  }
  set box [$inst getBBox]
  cut_room [$box xMin] [$box xMax] [$box yMin]
}
source $::env(PROJECT_DIR)/flow/slide_room.tcl
row_cells_build $added
harvest_index $added
set slid_into 0
set harvested_into 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set room [take_room $x $y [[$inst getMaster] getWidth] $limit]
  if { ![llength $room] } {
    set room [slide_room $x $y [[$inst getMaster] getWidth] $limit]
    if { [llength $room] } {
      incr slid_into
    }
  }
  if { ![llength $room] } {
    set room [harvest_room $x $y [[$inst getMaster] getWidth] $limit]
    if { [llength $room] } {
      incr harvested_into
    }
  }
  if { ![llength $room] } {
    lappend unplaced $inst
    continue
  }
  lassign $room place row_y
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  row_cells_add $inst
  set distance [expr { $distance + abs($place - $x) + abs($row_y - $y) }]
  incr placed
}
foreach inst $unplaced {
  take_out $inst
}
lappend report [format "%d new cells placed in free room, %.1f um from their pins on average; %d without room within 40 um taken out again" \
  $placed [expr { $placed ? $distance / $placed / $micron : 0.0 }] [llength $unplaced]]
lappend report "$slid_into of them placed where $slid_cells cells slid along their rows, each by 10 um at most"
lappend report "$harvested_into of them placed where $harvested delay cells that hold no longer needed were taken out"
lappend report "[llength $resized] cells resized by the design repair"
check_placement -verbose

# nets whose pins were added, removed, resized or moved
set touched {}
foreach net_name [concat $::skew_nets $::moved_nets] {
  dict set touched $net_name 1
}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $before] {
  if { [$block findInst $name] eq "NULL" && [lsearch -exact $fill_cells [lindex [dict get $before $name] 0]] < 0 } {
    incr changed_cells
    foreach net_name [dict get $nets_before $name] {
      dict set touched $net_name 1
    }
  }
}
set rewired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
lappend report "$changed_cells cells added, removed, resized or moved; $rewired nets unrouted for routing again"

# routing again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_REPORT)_drc.rpt -verbose 1

# antennas
# Nets routed again can break the antenna rules again, so diodes and the
# detailed routing are repeated while any is left, three times at most.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_REPORT)_drc.rpt -verbose 1
}
lappend report "[check_antennas] nets break the antenna rules after $round rounds of repair"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB)
lappend report "slack after the ECO is read from the written design in fresh sessions (make eco-timing)"

set channel [open $::env(REPORTS_DIR)/$::env(ECO_REPORT).rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
