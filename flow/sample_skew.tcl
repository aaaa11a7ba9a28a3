# error sample clock on the routed design
# The voted error sample of a core sits in a loop: the detection paths end at
# its three registers, 4.0 ns after the shadow edge, and the write paths start
# there and end at the register-file gates, the SRAM WEN pins, the core_link
# slots and the mcycle copies 2.8 ns later (see Timing budgets in the
# specification). A clock that reaches the sample registers later gives the
# detection paths what it takes from the write paths, and the sum of the two
# slacks is fixed. On flow_run19's routed design core 0 had -0.156 ns on the
# detection paths and -0.435 ns on the write paths, because the tree clocks
# the sample registers nine buffers below the root of clk_shadow, where the
# SRAMs and gates at the far end of the write paths sit higher up.
#
# Each sample register takes its clock through an inverter of its own. Where
# the write paths of a core's sample miss by more than its detection paths,
# the inverters' input goes up the clk_shadow tree by the number of buffers
# that leaves the two sides closest to equal, as long as that buffer's net
# keeps within the fanout limit of 8. The nets that lose and gain the
# inverters are routed again with the ECO. This moves slack between the two
# halves of one loop and never adds to either.
#
# Where the detection paths miss by more than the write paths, the sample's
# clock goes later instead (the specification, Timing budgets): a clock
# buffer of drive 4 at a time is put between the tree and the inverters, up
# to three, as long as each leaves the worse of the two sides better than
# before; one that does not is taken out again. A later sample also shortens
# the residual window. The new buffers go into free room like every other
# new cell of the ECO, or are taken out where there is none.
set sample_delay_cell sg13g2_buf_4
set sample_delays 0
set sample_raised 0
proc sample_worst { args } {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc clock_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

set ::skew_nets {}
set samples {}
foreach cell [get_cells -hierarchical *rollback.sample_copy*] {
  regexp {^(g_core\[[0-9]+\])} [get_full_name $cell] -> core
  dict lappend samples $core $cell
}
dict for { core cells } $samples {
  set detection [sample_worst -to [get_pins -of_objects $cells -filter "name == D"]]
  set writes [sample_worst -from $cells]
  if { $detection eq "" || $writes eq "" } {
    error "sample skew: no timed paths into or out of the error sample of $core"
  }
  # the inverters between the tree and the sample registers
  set inverters {}
  foreach cell $cells {
    set driver [clock_driver [get_pins -of_objects $cell -filter "name == CLK"]]
    set inverter [get_cells -of_objects $driver]
    if { ![string match sg13g2_inv_* [get_property $inverter ref_name]] } {
      error "sample skew: the clock of [get_full_name $cell] comes from [get_property $inverter ref_name], not an inverter"
    }
    lappend inverters $inverter
  }
  set inverter_inputs [get_pins -of_objects $inverters -filter "direction == input"]
  set tree_net [get_nets -of_objects [lindex $inverter_inputs 0]]
  foreach pin $inverter_inputs {
    if { [get_full_name [get_nets -of_objects $pin]] ne [get_full_name $tree_net] } {
      error "sample skew: the sample inverters of $core hang on different tree nets"
    }
  }
  set leaf [clock_driver [lindex $inverter_inputs 0]]
  set leaf_arrival [get_property $leaf arrival_max_rise]
  # candidates up the tree, each with the advance that it gives
  set best_level 0
  set best_pin ""
  set best_worst [expr { min($detection, $writes) }]
  set driver $leaf
  set chain {}
  set best_chain {}
  set sole [expr { [llength [get_pins -of_objects [get_nets -of_objects $leaf] -filter "direction == input"]] == [llength $inverters] }]
  for { set level 1 } { $level <= 4 } { incr level } {
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      break
    }
    lappend chain [get_cells -of_objects $driver]
    set driver [clock_driver $inputs]
    if { $driver eq "" } {
      break
    }
    set advance [expr { $leaf_arrival - [get_property $driver arrival_max_rise] }]
    set loads [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
    # On the sign-off's parasitics, clock buffers that drive nothing but
    # the sample inverters are taken out as the inverters go up, so their
    # place in the fanout is free again (flow_run56: core 0's inverters
    # alone hung on a leaf buffer below a net of six loads).
    set freed [expr { $::signoff_parasitics && $sole ? 1 : 0 }]
    set worst [expr { min($detection - $advance, $writes + $advance) }]
    if { $loads - $freed + [llength $inverters] <= 8 && $worst > $best_worst + 0.02 } {
      set best_level $level
      set best_pin $driver
      set best_worst $worst
      set best_chain [expr { $freed ? $chain : {} }]
    }
    if { [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1 } {
      set sole 0
    }
  }
  set line [format "sample skew: %s detection %.3f ns, writes %.3f ns" $core $detection $writes]
  if { $best_pin eq "" && $writes - $detection > 0.04 } {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set worst [expr { min($detection, $writes) }]
    set delayed 0
    while { $delayed < 3 } {
      set first_input [lindex $inverter_inputs 0]
      set previous_net [$block findNet [get_full_name [get_nets -of_objects $first_input]]]
      lassign [[sta::sta_to_db_pin $first_input] getAvgXY] found x y
      insert_buffer -buffer_cell $sample_delay_cell -load_pins $inverter_inputs \
        -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
        -buffer_name sample_delay -net_name sample_delay
      set buffer [sta::sta_to_db_inst [get_cells -of_objects [clock_driver $first_input]]]
      set new_detection [sample_worst -to [get_pins -of_objects $cells -filter "name == D"]]
      set new_writes [sample_worst -from $cells]
      if { min($new_detection, $new_writes) <= $worst + 0.01 } {
        set buffer_net [[$buffer findITerm X] getNet]
        foreach pin $inverter_inputs {
          set term [sta::sta_to_db_pin $pin]
          $term disconnect
          $term connect $previous_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        break
      }
      set worst [expr { min($new_detection, $new_writes) }]
      set detection $new_detection
      set writes $new_writes
      incr delayed
      lappend ::skew_nets [$previous_net getName]
    }
    incr sample_delays $delayed
    puts [format "%s; %d clock buffers put in front of the sample inverters, now detection %.3f ns, writes %.3f ns" $line $delayed $detection $writes]
    continue
  }
  if { $best_pin eq "" } {
    puts "$line, left as built"
    continue
  }
  set new_net [get_nets -of_objects $best_pin]
  set block [ord::get_db_block]
  set old_db_net [$block findNet [get_full_name $tree_net]]
  set new_db_net [$block findNet [get_full_name $new_net]]
  foreach pin $inverter_inputs {
    set term [sta::sta_to_db_pin $pin]
    $term disconnect
    $term connect $new_db_net
  }
  lappend ::skew_nets [$old_db_net getName] [$new_db_net getName]
  foreach buffer $best_chain {
    set inst [sta::sta_to_db_inst $buffer]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend ::skew_nets [$net getName]
      }
    }
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && [llength [$output getITerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
  incr sample_raised
  puts [format "%s; inverters moved %d buffers up to %s, %d clock buffers left without loads taken out, expected worst %.3f ns" $line $best_level [get_full_name $best_pin] [llength $best_chain] $best_worst]
}
