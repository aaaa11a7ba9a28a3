# placement regions dissolved
# The cores' regions keep each core's cells in its half during global
# placement. The place and route tool keeps every cell outside a region's
# group out of the region as well, so that repair, reset tree, scan enable
# and clock tree buffers all went to the strip between the halves, up to a
# millimetre from their loads. Once the cores' cells are placed the regions
# have done their work, and they go before any buffer is added.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM capture registers against the macros' pins, then the clock gates and
# the chains by location, so that both follow the registers' final places.
source $::env(PROJECT_DIR)/flow/sram_capture.tcl

# register-file row gates, core_link request slot gates and history gates split
# The enable of a register-file row gate is timed against the gate's own
# clock pin, which is earlier than its registers' by the tree below the gate,
# and the writes loop from the error sample has no time to spare. A gate of
# more than eight registers got a buffer behind it and a level of leaf
# buffers below that (flow_run15), two levels, and so does a gate whose
# registers lie far apart. The core_link request slot gates, which the
# sample stops as well, clocked 0.35 ns before the row gates' copies and
# missed by more (flow_run19). Such a gate, and each history gate alike, is
# copied here, after the SRAM capture registers have moved, so that each copy
# clocks at most eight registers within 200 um, which the tree serves with at
# most one buffer. The copies share the gate's clock, enable and scan enable,
# and stand at the center of their registers.
set gate_limit 8
set gate_span [expr { 200 * [$block getDbUnitsPerMicron] }]

proc location_groups { points limit span } {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span) } {
    return [list $points]
  }
  set groups [expr { max(2, ([llength $points] + $limit - 1) / $limit) }]
  set lower [expr { max(1, [llength $points] * ($groups / 2) / $groups) }]
  set points [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $points]
  concat [location_groups [lrange $points 0 [expr { $lower - 1 }]] $limit $span] \
    [location_groups [lrange $points $lower end] $limit $span]
}

set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  set name [string map { \\ {} } [$inst getName]]
  if { ![regexp {\.register_file\.row.*\.gate\.latch_gate$|\.link\.request_slot.*\.gate\.latch_gate$|\.history_gate\.latch_gate$} $name] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if { $output eq "NULL" } {
    continue
  }
  set points {}
  foreach term [$output getITerms] {
    if { [$term isInputSignal] } {
      lassign [[$term getInst] getLocation] x y
      lappend points [list $term $x $y]
    }
  }
  set groups [location_groups $points $gate_limit $gate_span]
  if { [llength $groups] == 1 } {
    continue
  }
  set part 0
  foreach group $groups {
    set x [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group] }]
    if { $part == 0 } {
      $inst setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part"]
      set net [odb::dbNet_create $block "[$output getName]_part$part"]
      foreach pin { CLK GATE SCE } {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
    incr part
  }
  incr split_gates
}
puts "clock gates: $split_gates register-file row, request slot and history gates split, $gate_copies copies added"

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
