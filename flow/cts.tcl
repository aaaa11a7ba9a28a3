# port budgets behind the tree
# The constraints count port delays from the mean clock arrival at the
# registers, which exists only once the tree is built, so they are read again
# here before timing repair. Reading them makes the clocks ideal again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock inverters
# Synthesis builds the falling-edge error sample registers from rising-edge
# flops behind an inverter of drive 1, and the tree builder copies it next to
# each register. Only cells of drive 4 and up may pass a clock, so every
# inverter that drives a register's clock pin gets drive 4.
set block [ord::get_db_block]
set clock_inverter [[ord::get_db] findMaster sg13g2_inv_4]
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_inv_[12]$} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach term [$net getITerms] {
    if { [[$term getMTerm] getName] eq "CLK" && [[[$term getInst] getMaster] isSequential] } {
      $inst swapMaster $clock_inverter
      incr swapped
      break
    }
  }
}
puts "clock inverters: $swapped given drive 4"
estimate_parasitics -placement

# shadow phase
# The shadow copies must see clk_shadow 1.2 ns after their main copies see
# clk_core, so the two trees' mean insertion delays are matched at the slow
# corner's late arrival: buffers go at the root of the earlier tree, one at
# a time, until the means lie within a buffer's delay. The fast corner
# follows, since the trees are built of the same cells.
proc mean_insertion { clock } {
  set edge [get_property [get_property [get_clocks $clock] sources] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if { [lsearch -exact $::env(MACROS) [get_property [$pin instance] ref_name]] >= 0 } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] - $edge }]
    incr count
  }
  return [expr { $total / $count }]
}

set delay_buffer sg13g2_buf_8
set step 0.04
for { set added 0 } { $added < 8 } { incr added } {
  set core_mean [mean_insertion clk_core]
  set shadow_mean [mean_insertion clk_shadow]
  puts [format "shadow phase: clk_core %.3f ns, clk_shadow %.3f ns at the slow corner" $core_mean $shadow_mean]
  if { abs($shadow_mean - $core_mean) <= $step } {
    break
  }
  set early [expr { $shadow_mean < $core_mean ? "clk_shadow" : "clk_core" }]
  set port [$block findBTerm $early]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  set y [expr { [[$block getCoreArea] yMax] / double([$block getDbUnitsPerMicron]) - 10.0 }]
  set buffer [insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects [get_ports $early]] \
    -location [list $x $y] -buffer_name ${early}_phase -net_name ${early}_phase]
  set_dont_touch $buffer
  estimate_parasitics -placement
}

# repair
# Delay cells are freed for hold repair alone.
set channel [open $::env(PLATFORM_DIR)/cells/hold_only.txt]
set hold_only [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}]
close $channel
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use [get_lib_cells $hold_only]
# Hold repair may add buffers up to 40% of the cells' count: with the default
# of 20% it stopped at -0.81 ns (flow_run10), which left the rest to the ECO
# on the routed design, where the rows are full. It keeps the setup margin on
# the paths that it pads, since the estimates here read setup 0.2 ns better
# than the routed design (the margins in flow/config.mk): with none, its
# padding left core 1's error sample loop, the shadow check bits and the
# main copies behind them 0.2 to 0.4 ns short once routed (flow_run50,
# 528 ends after the ECO; flow_run54 with the margin, setup -0.225 ns and
# TNS -8.52 ns after the ECO).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 40
set_dont_use [get_lib_cells $hold_only]
source $::env(PROJECT_DIR)/flow/shadow_hold.tcl

# weak drivers on long nets
# Repair leaves buffers of drive 1 and 2, and hold repair delay cells, on nets
# that routing makes long, and the estimates here foretell their slew poorly:
# a delay cell with 0.90 ns here had 1.06 ns at the sign-off's slow corner
# (flow_run15), and on that netlist with this flow a hold buffer of drive 1
# went from 0.62 to 1.10 ns and a setup repair buffer from 0.44 to 1.05 ns
# over 840 um of routed wire. Each such cell with more than 0.4 ns here gets
# drive 4: a buffer on a path with setup room, and every delay cell, keeps
# its delay and gets a buffer of drive 4 beside it that drives the net;
# another buffer is resized.
estimate_parasitics -placement
set weak_limit 0.4
set weak_buffered 0
set weak_resized 0
set weak_cells [concat [get_cells -filter "ref_name == sg13g2_buf_1"] [get_cells -filter "ref_name == sg13g2_buf_2"] \
  [get_cells -filter "ref_name =~ sg13g2_dlygate*"]]
foreach cell $weak_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if { [get_property $output slew_max] <= $weak_limit } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set setup [get_property $output slack_max]
  if { [string match sg13g2_dlygate* [get_property $cell ref_name]] || ([string is double -strict $setup] && $setup > 0.3) } {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $output] \
      -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]] \
      -buffer_name weak_driver -net_name weak_driver
    incr weak_buffered
  } else {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr weak_resized
  }
}
puts "weak drivers on long nets: $weak_buffered given a buffer, $weak_resized resized"

# scan enable tree on the final places
source $::env(PROJECT_DIR)/flow/scan_enable.tcl
puts $tree_summary
detailed_placement
check_placement -verbose
