set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set tree_fanout 8

proc cell_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

# scan enable tree
# The chain stitch builds the tree after global placement, and the clock tree
# stage builds it again on the final places of its loads, since the tree
# builder moves clock gates (on flow_run15's netlist one ended 650 um from
# its group, 0.59 ns of slew at the slow corner once routed). The buffers and
# inverters on the net go, and pins that took the inverted enable get one
# inverter and a tree of their own. The port drives a buffer of drive 16 at
# its pin, and that buffer the tree. The pins are halved along the wider side
# until a group has at most tree_fanout pins and spans at most tree_span, each
# group gets a buffer at its center, and so on level by level. A group of one
# goes up a level unbuffered. In flow_run15 the five top buffers hung on the
# port's net over 3.8 mm of wire, 1.8 ns of slew at the slow corner.
set port [$block findBTerm scan_en]
set root [$port getNet]
set loads {0 {} 1 {}}
set old_cells {}
set pending [list [list $root 0]]
while { [llength $pending] } {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf_|dlygate)} $cell] } {
      set output [[$inst findITerm X] getNet]
      set polarity $inverted
    } elseif { [regexp {^sg13g2_inv_} $cell] } {
      set output [[$inst findITerm Y] getNet]
      set polarity [expr { !$inverted }]
    } else {
      dict lappend loads $inverted $term
      continue
    }
    lappend old_cells $inst
    if { $output ne "NULL" } {
      lappend pending [list $output $polarity]
    }
  }
}
foreach inst $old_cells {
  $inst setDoNotTouch 0
}
foreach term [concat {*}[dict values $loads]] {
  $term disconnect
}
foreach inst $old_cells {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if { $output ne "NULL" && $output ne $root } {
    odb::dbNet_destroy $output
  }
}

set tree_span [expr { 600 * $micron }]
set slew_target 0.45

proc span { points } {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }
}

# Halves are cut in proportion to the groups that each will hold, so that
# most groups are full.
proc split_groups { points fanout limit } {
  set count [llength $points]
  if { $count == 1 || ($count <= $fanout && [span $points] <= $limit) } {
    return [list $points]
  }
  set groups [expr { max(2, ($count + $fanout - 1) / $fanout) }]
  set lower [expr { max(1, $count * ($groups / 2) / $groups) }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]
  return [concat \
    [split_groups [lrange $points 0 [expr { $lower - 1 }]] $fanout $limit] \
    [split_groups [lrange $points $lower end] $fanout $limit]]
}

proc tree_cell { wire } {
  if { $wire < 200 } {
    return sg13g2_buf_4
  } elseif { $wire < 500 } {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

# Where every group of a level would hold one member, the members are paired
# instead, so that each level comes nearer the root.
proc buffer_tree { root root_location terms prefix fanout limit } {
  set block [$root getBlock]
  set db [ord::get_db]
  set level 0
  set made {}
  set points [lmap term $terms { list $term {*}[cell_center [$term getInst]] }]
  while { [llength $points] > $fanout || ([llength $points] > 1 && [span [concat $points [list [list {} {*}$root_location]]]] > $limit) } {
    set groups [split_groups $points $fanout $limit]
    if { [llength $groups] == [llength $points] } {
      set groups [split_groups $points 2 [expr { 1 << 62 }]]
    }
    set next_points {}
    set group_index 0
    foreach group $groups {
      if { [llength $group] == 1 } {
        lappend next_points [lindex $group 0]
        continue
      }
      set x [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group] }]
      set wire [expr { [span [concat $group [list [list {} $x $y]]]] / double([$block getDbUnitsPerMicron]) }]
      set name "${prefix}_${level}_$group_index"
      set buffer [odb::dbInst_create $block [$db findMaster [tree_cell $wire]] "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      foreach point $group {
        [lindex $point 0] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend made $buffer
      lappend next_points [list [$buffer findITerm A] $x $y]
      incr group_index
    }
    set points $next_points
    incr level
  }
  foreach point $points {
    [lindex $point 0] connect $root
  }
  return [list $made $level]
}

# The port buffer stands at the pin, inside the core.
set core [$block getCoreArea]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $micron) }]
set port_y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $micron) }]
set port_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] scan_enable_port_buffer]
set tree_root [odb::dbNet_create $block scan_enable]
[$port_buffer findITerm A] connect $root
[$port_buffer findITerm X] connect $tree_root
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
set tree_cells [list $port_buffer]

set inverted_loads [dict get $loads 1]
set inverted_summary ""
if { [llength $inverted_loads] } {
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] scan_enable_inverter]
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm Y] connect $inverted_net
  set inverter_location [cell_center [[lindex $inverted_loads 0] getInst]]
  $inverter setLocation {*}$inverter_location
  $inverter setPlacementStatus PLACED
  lappend tree_cells $inverter
  dict lappend loads 0 [$inverter findITerm A]
  lassign [buffer_tree $inverted_net $inverter_location $inverted_loads scan_enable_inverted $tree_fanout $tree_span] made levels
  lappend tree_cells {*}$made
  set inverted_summary ", [llength $inverted_loads] inverted pins through one inverter and [llength $made] buffers in $levels levels"
}
lassign [buffer_tree $tree_root [list $port_x $port_y] [dict get $loads 0] scan_enable $tree_fanout $tree_span] made levels
lappend tree_cells {*}$made

# sizing
# Repair leaves the tree alone, since scan_en is under case analysis, so the
# tree is sized here: a buffer whose net has a pin over the slew target at
# the slow corner gets the next drive, with the case analysis lifted while the
# slews are read. The target leaves room for routing, which gave up to 1.7
# times the placed estimate on the tree's nets in flow_run15.
set tree_nets [concat [list $tree_root] [lmap inst [lrange $tree_cells 1 end] { [$inst getFirstOutput] getNet }]]
set sizes { sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16 }
unset_case_analysis [get_ports scan_en]
set worst_slew 0.0
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set resized 0
  set worst_slew 0.0
  foreach net $tree_nets {
    set slew 0.0
    foreach term [$net getITerms] {
      if { [$term isInputSignal] } {
        set pin_slew [get_property [sta::db_to_sta_pin $term] slew_max]
        if { [string is double -strict $pin_slew] } {
          set slew [expr { max($slew, $pin_slew) }]
        }
      }
    }
    set worst_slew [expr { max($worst_slew, $slew) }]
    set driver [[net_driver $net] getInst]
    set cell [[$driver getMaster] getName]
    if { $slew > $slew_target && [dict exists $sizes $cell] } {
      $driver swapMaster [$db findMaster [dict get $sizes $cell]]
      incr resized
    }
  }
  if { $resized == 0 } {
    break
  }
}
set_case_analysis 0 [get_ports scan_en]
if { $worst_slew > $slew_target } {
  puts "scan enable: a net of the tree keeps [format %.3f $worst_slew] ns of slew, over the target of $slew_target ns"
}
foreach inst $tree_cells {
  set_dont_touch [sta::db_to_sta_inst $inst]
}
set tree_summary [format "scan enable: %d pins through %d buffers in %d levels behind the port buffer, worst slew %.3f ns estimated at the slow corner%s" \
  [llength [dict get $loads 0]] [llength $made] $levels $worst_slew $inverted_summary]
