# asynchronous reset trees
# Timing-driven placement and repair string buffers one behind another on
# the reset nets, which reach every register, and such chains missed
# recovery by 2 to 4 ns. The buffers between the reset gates and the reset
# pins are taken out, and each reset net gets a tree built by location: its
# loads are halved along the wider side until eight or fewer remain, each
# group gets a buffer at its centre, and so on up to the reset gate.
set block [ord::get_db_block]
set db [ord::get_db]
set buffers {}
set seen {}
set open {}
foreach inst [$block getInsts] {
  foreach pin { RESET_B SET_B } {
    set term [$inst findITerm $pin]
    if { $term ne "NULL" && [$term getNet] ne "NULL" } {
      lappend open [$term getNet]
    }
  }
}
while { [llength $open] } {
  set net [lindex $open end]
  set open [lrange $open 0 end-1]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    set driver [$term getInst]
    if { [string match sg13g2_buf_* [[$driver getMaster] getName]] && ![$driver isDoNotTouch] } {
      lappend buffers [$driver getName]
      lappend open [[$driver findITerm A] getNet]
    }
  }
}
if { [llength $buffers] } {
  remove_buffers [get_cells [lmap name $buffers { string map { [ \\[ ] \\] } $name }]]
}

proc halves { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set middle [expr { [llength $sorted] / 2 }]
  concat [halves [lrange $sorted 0 $middle-1] $limit] [halves [lrange $sorted $middle end] $limit]
}

set made 0
set trees 0
foreach inst [$block getInsts] {
  set term [$inst findITerm RESET_B]
  if { $term eq "NULL" || [$term getNet] eq "NULL" } {
    continue
  }
  set net [$term getNet]
  set loads [lsearch -all -inline -not -exact [lmap load [$net getITerms] { expr { [$load isInputSignal] ? $load : "" } }] ""]
  if { [llength $loads] <= 8 } {
    continue
  }
  incr trees
  set level 0
  while { [llength $loads] > 8 } {
    set items [lmap load $loads { concat [[$load getInst] getLocation] [list $load] }]
    set next {}
    foreach group [halves $items 8] {
      set x [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])) }]
      set cell [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] "reset_tree_$made"]
      set branch [odb::dbNet_create $block "reset_tree_net_$made"]
      incr made
      foreach item $group {
        set load [lindex $item 2]
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }
}
global_connect
puts "reset trees: [llength $buffers] buffers taken out, $made buffers in $trees trees"

# repair
# The scan enable has its own tree from the chain stitch, so the repair
# leaves the nets of ports under case analysis alone and keeps one tree.
repair_design

# setup repair on the placement
# The placement's own repair mends only slew and capacitance, and left cells of
# drive 1 on loaded nets of the worst paths (flow_run10: the instruction tag
# macro's read enable at -0.64 ns, 1.3 ns of it in its first two cells).
# Setup is repaired here to zero slack, with ideal clocks, before detailed
# placement, so that the placed slack is that of a sized design. (The flow's
# margins are not passed to the placement stage.)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
