set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# chain plan
# Each chain shifts on one clock and one edge. The error sample registers take
# the falling edge of clk_shadow and have a chain of their own, and so does
# the pass-through. The history copies are on clk_shadow, so the two rising
# edges have about as many registers each and share the other 14 chains
# evenly.
set plan {
  {clk_core rising} {0 1 2 3 4 5 6}
  {clk_shadow rising} {7 8 9 10 11 12 13}
  {clk_shadow falling} {14}
  {clk_fabric rising} {15}
}
set shared_domains { {clk_core rising} {clk_shadow rising} }
set chain_count 16
set asynchronous_groups {
  {clk_core clk_shadow}
  {clk_fabric}
}
set scan_out_buffer sg13g2_buf_2

proc driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Buffers and inverters pass a clock, and a clock gate passes its CLK input.
# Anything else on a clock path stops the stitch, since its domain is unknown.
proc clock_source { term } {
  set edge rising
  set net [$term getNet]
  while { 1 } {
    if { $net eq "NULL" } {
      error "[[$term getInst] getName]/[[$term getMTerm] getName] has no clock"
    }
    set port [$net get1stBTerm]
    if { $port ne "NULL" } {
      return [list [$port getName] $edge]
    }
    set source [driver $net]
    if { $source eq "NULL" } {
      error "clock net [$net getName] has no driver"
    }
    set cell [[[$source getInst] getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate)} $cell] } {
      set net [[[$source getInst] findITerm A] getNet]
    } elseif { [regexp {^sg13g2_inv_} $cell] } {
      set edge [expr { $edge eq "rising" ? "falling" : "rising" }]
      set net [[[$source getInst] findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $cell] } {
      set net [[[$source getInst] findITerm CLK] getNet]
    } else {
      error "clock net [$net getName] is driven by $cell [[$source getInst] getName]"
    }
  }
}

# A register is reset when a reset or set pin is driven by logic, not a tie.
proc has_reset { inst } {
  foreach pin { RESET_B SET_B } {
    set term [$inst findITerm $pin]
    if { $term eq "NULL" || [$term getNet] eq "NULL" } {
      continue
    }
    set source [driver [$term getNet]]
    if { $source ne "NULL" && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc group_of { clock groups } {
  foreach group $groups {
    if { $clock in $group } {
      return $group
    }
  }
  error "clock $clock is in no group"
}

# registers
set domains {}
set register_clock {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL" } {
    continue
  }
  if { [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL" } {
    lappend unscanned "[$inst getName] ([$master getName])"
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  dict lappend domains $domain $inst
  dict set register_clock $inst [lindex $domain 0]
}
if { [llength $unscanned] } {
  error "[llength $unscanned] registers have no scan input, such as [lindex $unscanned 0]"
}
set unplaced [lsearch -all -inline -not [lmap inst [dict keys $register_clock] { $inst isPlaced }] 1]
if { [llength $unplaced] } {
  error "[llength $unplaced] registers have no place yet, and the chains follow the placement"
}
dict for { domain registers } $domains {
  if { ![dict exists $plan $domain] } {
    error "[llength $registers] registers on $domain have no chain, such as [[lindex $registers 0] getName]"
  }
}

# chain split
# The constraints and the shift bench name each chain's clock, so the plan is
# fixed. A netlist whose register counts call for another split, one that
# would shorten the longest chain by more than a tenth, stops here.
set shared_chains 0
set planned_longest 0
foreach domain $shared_domains {
  if { ![dict exists $domains $domain] } {
    error "no register on $domain, which has chains [dict get $plan $domain]"
  }
  set chain_list [dict get $plan $domain]
  incr shared_chains [llength $chain_list]
  set length [expr { ([llength [dict get $domains $domain]] + [llength $chain_list] - 1) / [llength $chain_list] }]
  set planned_longest [expr { max($planned_longest, $length) }]
}
lassign [lmap domain $shared_domains { llength [dict get $domains $domain] }] first_count second_count
set balanced_longest $planned_longest
for { set first 1 } { $first < $shared_chains } { incr first } {
  set second [expr { $shared_chains - $first }]
  set longest [expr { max(($first_count + $first - 1) / $first, ($second_count + $second - 1) / $second) }]
  if { $longest < $balanced_longest } {
    set balanced_longest $longest
    set balanced_split [list $first $second]
  }
}
puts "scan: [lindex $shared_domains 0 0] $first_count and [lindex $shared_domains 1 0] $second_count registers, longest chain $planned_longest, $balanced_longest at best"
if { $planned_longest > 1.1 * $balanced_longest } {
  error "the chain plan gives chains of up to $planned_longest registers where a split of $balanced_split chains gives $balanced_longest"
}

# The first stage of a synchronizer takes its data straight from a register of
# an asynchronous clock, and a chain must not end on one.
proc first_stage { inst register_clock groups } {
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    set source [driver $net]
    if { $source eq "NULL" } {
      return 0
    }
    set other [$source getInst]
    if { [dict exists $register_clock $other] } {
      set other_group [group_of [dict get $register_clock $other] $groups]
      return [expr { $other_group ne [group_of [dict get $register_clock $inst] $groups] }]
    }
    if { ![regexp {^sg13g2_(buf|inv)_} [[$other getMaster] getName]] } {
      return 0
    }
    set net [[$other findITerm A] getNet]
  }
  return 0
}

# order by location
# A serpentine runs north through the western half of a chain's registers and
# back south through the eastern half, so that both of its ends lie near the
# scan pins on the south edge. Rows are as high as makes the wire shortest
# for the registers' density.
proc serpentine { points upward } {
  if { [llength $points] < 2 } {
    return $points
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr { max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom) }]
  set row_height [expr { max(1.0, sqrt(3.0 * $width * $height / [llength $points])) }]
  set rows {}
  foreach point $points {
    set row [expr { int(([lindex $point 2] - $bottom) / $row_height) }]
    dict lappend rows $row $point
  }
  set order {}
  set indices [lsort -integer [dict keys $rows]]
  if { !$upward } {
    set indices [lreverse $indices]
  }
  set eastward 1
  foreach row $indices {
    set members [lsort -real -index 1 [dict get $rows $row]]
    if { !$eastward } {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set eastward [expr { !$eastward }]
  }
  return $order
}

# Reversing a stretch of up to window registers wherever that shortens the
# chain takes out most of the serpentine's zigzags.
proc untangle { points window } {
  set count [llength $points]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set gained 0
    for { set i 0 } { $i < $count - 3 } { incr i } {
      lassign [lindex $points $i] - x1 y1
      lassign [lindex $points [expr { $i + 1 }]] - x2 y2
      set last [expr { min($count - 2, $i + $window) }]
      for { set j [expr { $i + 2 }] } { $j <= $last } { incr j } {
        lassign [lindex $points $j] - x3 y3
        lassign [lindex $points [expr { $j + 1 }]] - x4 y4
        set before [expr { abs($x1 - $x2) + abs($y1 - $y2) + abs($x3 - $x4) + abs($y3 - $y4) }]
        set after [expr { abs($x1 - $x3) + abs($y1 - $y3) + abs($x2 - $x4) + abs($y2 - $y4) }]
        if { $after < $before } {
          set points [lreplace $points [expr { $i + 1 }] $j {*}[lreverse [lrange $points [expr { $i + 1 }] $j]]]
          lassign [lindex $points [expr { $i + 1 }]] - x2 y2
          set gained 1
        }
      }
    }
    if { !$gained } {
      break
    }
  }
  return $points
}

set chains {}
dict for { domain chain_list } $plan {
  if { ![dict exists $domains $domain] } {
    error "chains $chain_list on $domain have no registers"
  }
  set points [lmap inst [dict get $domains $domain] { list $inst {*}[center $inst] }]
  set points [lsort -real -index 1 $points]
  set total [llength $points]
  set count [llength $chain_list]
  if { $total < 2 * $count } {
    error "$total registers on $domain are too few for $count chains"
  }
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * $total / $count }]
    set last [expr { ($index + 1) * $total / $count - 1 }]
    set members [lrange $points $first $last]
    set half [expr { [llength $members] / 2 }]
    set order [untangle [concat \
      [serpentine [lrange $members 0 [expr { $half - 1 }]] 1] \
      [serpentine [lrange $members $half end] 0]] 24]
    dict set chains [lindex $chain_list $index] [list $domain [lmap point $order { lindex $point 0 }]]
  }
}

# chain ends
# The last register is the nearest one to the end that is no first stage of a
# synchronizer and, among the last end_window, has a reset where one has, so
# that scan_out is known after a reset in functional mode.
set end_window 64
foreach chain [dict keys $chains] {
  lassign [dict get $chains $chain] domain registers
  set end -1
  set fallback -1
  for { set index [expr { [llength $registers] - 1 }] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $registers $index]
    if { [first_stage $inst $register_clock $asynchronous_groups] } {
      continue
    }
    if { $fallback < 0 } {
      set fallback $index
    }
    if { $index < [llength $registers] - $end_window } {
      break
    }
    if { [has_reset $inst] } {
      set end $index
      break
    }
  }
  if { $end < 0 } {
    set end $fallback
  }
  if { $end < 0 } {
    error "chain $chain has only first stages of synchronizers"
  }
  set inst [lindex $registers $end]
  set registers [linsert [lreplace $registers $end $end] end $inst]
  dict set chains $chain [list $domain $registers]
}

# stitch
proc reconnect { term net } {
  if { [$term getNet] ne "NULL" } {
    $term disconnect
  }
  $term connect $net
}

proc output_net { inst } {
  set term [$inst findITerm Q]
  if { [$term getNet] eq "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $term connect $net
  }
  return [$term getNet]
}

# The scan output ports are tied low until now, maybe behind a port buffer.
# Tie and buffers go, and a buffer from the last register drives the port.
proc free_output { port } {
  set port_net [$port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create [$port getBlock] [$port getName]]
    $port connect $port_net
    return $port_net
  }
  set net $port_net
  while { $net ne "NULL" } {
    set source [driver $net]
    if { $source eq "NULL" } {
      break
    }
    if { [$net getITermCount] > 1 } {
      error "[$port getName] shares net [$net getName] with other pins"
    }
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    if { [string match sg13g2_tie* $cell] } {
      set input NULL
    } elseif { [regexp {^sg13g2_buf_} $cell] } {
      set input [[$inst findITerm A] getNet]
    } else {
      error "[$port getName] is driven by $cell [$inst getName], so it seems stitched already"
    }
    odb::dbInst_destroy $inst
    if { $net ne $port_net } {
      odb::dbNet_destroy $net
    }
    set net $input
  }
  return $port_net
}

# An input may have a port buffer, whose output then feeds the chain.
proc port_net { port } {
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [$port getBlock] [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm X] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create [$port getBlock] "[$port getName]_buffered"]
      [$buffer findITerm X] connect $net
    }
  }
  return $net
}

set report_lines {}
set register_lines {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { ![dict exists $chains $chain] } {
    error "chain $chain is in no domain of the plan"
  }
  lassign [dict get $chains $chain] domain registers
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if { $input_port eq "NULL" || $output_port eq "NULL" } {
    error "no scan ports for chain $chain"
  }

  # port buffer
  set input_buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm A] connect [port_net $input_port]
  [$input_buffer findITerm X] connect $buffered
  $input_buffer setLocation {*}[center [lindex $registers 0]]
  $input_buffer setPlacementStatus PLACED

  set previous $buffered
  set wire 0
  set position [center [lindex $registers 0]]
  foreach inst $registers {
    reconnect [$inst findITerm SCD] $previous
    set previous [output_net $inst]
    set next [center $inst]
    set wire [expr { $wire + abs([lindex $next 0] - [lindex $position 0]) + abs([lindex $next 1] - [lindex $position 1]) }]
    set position $next
  }

  set last [lindex $registers end]
  set port_side [free_output $output_port]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_side
  $buffer setLocation {*}[center $last]
  $buffer setPlacementStatus PLACED

  lappend report_lines [format "chain %2d  %-10s %-7s  length %5d  wire %9.1f um  end %s%s" \
    $chain {*}$domain [llength $registers] [expr { double($wire) / $micron }] [$last getName] \
    [expr { [has_reset $last] ? "" : " (no reset)" }]]
  set slot 0
  foreach inst $registers {
    lappend register_lines "$chain $slot [$inst getName]"
    incr slot
  }
}

source $::env(PROJECT_DIR)/flow/scan_enable.tcl

# chain list
if { [info exists ::env(SCAN_CHAIN_REPORT)] } {
  set report_name $::env(SCAN_CHAIN_REPORT)
} else {
  set report_name $::env(REPORTS_DIR)/scan_chains.rpt
}
set channel [open $report_name w]
puts $channel [join $report_lines \n]
puts $channel $tree_summary
puts $channel ""
puts $channel "chain position register"
puts $channel [join $register_lines \n]
close $channel
puts [join $report_lines \n]
puts "scan: [llength [dict keys $register_clock]] registers on $chain_count chains"
puts $tree_summary
