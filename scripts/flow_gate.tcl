set database $::env(ODB_FILE)
set failed 0

proc verdict { key ok figure {items {}} } {
  set word [expr { $ok eq "n/a" ? "n/a" : ($ok ? "pass" : "fail") }]
  if { $word eq "fail" } {
    incr ::failed
  }
  puts "$key $word $figure"
  foreach item [lrange $items 0 19] {
    puts "  $item"
  }
  if { [llength $items] > 20 } {
    puts "  and [expr { [llength $items] - 20 }] more"
  }
}

# The stage number leads the flow's database names, and it tells whether the
# clock tree is built and the design routed.
if { ![regexp {^([1-6])_} [file tail $database] -> stage] } {
  puts "flow_gate: cannot tell the flow stage of $database"
  exit 2
}
set clocked [expr { $stage >= 4 }]
set routed [expr { $stage >= 5 }]

# libraries, slow and fast
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# constraints
# Every warning while the constraints are read is a constraint that names
# an object or a clock that isn't there, or that applies to nothing.
set ::clock_tree_built $clocked
if { [catch { with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) } } message] } {
  puts "flow_gate: reading $::env(SDC_FILE) stopped: $message"
  exit 2
}
set unmatched {}
foreach line [split $sdc_log \n] {
  if { [string trim $line] ne "" && ![string match {\[INFO *} $line] } {
    lappend unmatched [string trim $line]
  }
}
verdict flow_unmatched [expr { [llength $unmatched] == 0 }] \
  "[llength $unmatched] warnings from reading [file tail $::env(SDC_FILE)]" $unmatched
if { $clocked } {
  set_propagated_clock [all_clocks]
}

# unconstrained endpoints
# Each check prints a count with the objects below it. Inputs without a
# delay are only listed, because the scan inputs have none in this mode.
proc setup_items { option } {
  with_output_to_variable text { check_setup -verbose $option }
  set count 0
  set names {}
  foreach line [split $text \n] {
    if { [regexp {^Warning: There (?:is|are) ([0-9]+) .+\.$} $line -> number] } {
      incr count $number
    } elseif { [regexp {^\s+(\S.*)$} $line -> name] } {
      lappend names $name
    } elseif { [string trim $line] ne "" } {
      puts "flow_gate: check_setup $option printed a line that is not understood: $line"
      exit 2
    }
  }
  if { $count != [llength $names] } {
    puts "flow_gate: check_setup $option counts $count and lists [llength $names]"
    exit 2
  }
  return $names
}
set endpoints {}
set items {}
set parts {}
foreach { option name } { -unconstrained_endpoints "unconstrained endpoints" -no_clock "unclocked register pins" \
    -no_output_delay "outputs without delay" -generated_clocks "unconnected generated clocks" } {
  set names [setup_items $option]
  foreach item $names {
    dict set endpoints $item 1
  }
  lappend items {*}[lmap item [lrange $names 0 4] { set item "$name: $item" }]
  if { [llength $names] > 5 } {
    lappend items "$name: [expr { [llength $names] - 5 }] more"
  }
  lappend parts "[llength $names] $name"
}
verdict flow_unconstrained [expr { [dict size $endpoints] == 0 }] "[dict size $endpoints] ([join $parts {, }])" $items
set names [setup_items -no_input_delay]
if { [llength $names] } {
  puts "  note: [llength $names] inputs without delay are not counted ([join [lrange $names 0 3] {, }][expr { [llength $names] > 4 ? ", ..." : "" }])"
}

# macros: inside the die, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set micron [expr { double([$tech getDbUnitsPerMicron]) }]
set macros {}
set items {}
foreach instance [$block getInsts] {
  if { ![[$instance getMaster] isBlock] } {
    continue
  }
  lappend macros $instance
  set name [$instance getName]
  set box [$instance getBBox]
  set where [format "(%.3f %.3f)" [expr { [$box xMin] / $micron }] [expr { [$box yMin] / $micron }]]
  if { [$instance getPlacementStatus] ni { PLACED FIRM LOCKED FIXED COVER } } {
    lappend items "$name is not placed"
    continue
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend items "$name at $where reaches outside the die"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $grid > 0 && $value % $grid != 0 } {
      lappend items "$name at $where is off the [expr { $grid / $micron }] um grid"
      break
    }
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [lsearch -exact $macros $first]+1 end] {
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend items "[$first getName] overlaps [$second getName]"
    }
  }
}
if { [llength $macros] == 0 } {
  lappend items "the design has no macros"
}
verdict flow_macros [expr { [llength $items] == 0 }] "[llength $items] faults in [llength $macros] macros" $items

# supply pins
set pins 0
set items {}
foreach instance [$block getInsts] {
  foreach terminal [$instance getITerms] {
    set type [[$terminal getMTerm] getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    incr pins
    set net [$terminal getNet]
    if { $net eq "NULL" || $net eq "" } {
      lappend items "[$instance getName]/[[$terminal getMTerm] getName] is on no net"
    } elseif { [$net getSigType] ne $type } {
      lappend items "[$instance getName]/[[$terminal getMTerm] getName] ($type) is on [$net getName] ([$net getSigType])"
    }
  }
}
verdict flow_supply [expr { [llength $items] == 0 && $pins > 0 }] "[llength $items] of $pins supply pins unconnected" $items

# unrouted signal nets
set unrouted {}
if { $routed } {
  set nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    incr nets
    if { [$net getWire] eq "NULL" || [$net getWire] eq "" } {
      lappend unrouted [$net getName]
    }
  }
  verdict flow_unrouted [expr { [llength $unrouted] == 0 }] "[llength $unrouted] of $nets signal nets without wire" $unrouted
} else {
  verdict flow_unrouted n/a "[file tail $database] is not routed"
}

# router violations
set report [expr { [info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "" }]
if { $report eq "" && $routed } {
  puts "flow_gate: no router report is given for [file tail $database]"
  exit 2
}
if { $report eq "" } {
  verdict flow_drc n/a "[file tail $database] is not routed"
} elseif { ![file readable $report] } {
  puts "flow_gate: the router report $report is missing"
  exit 2
} else {
  set channel [open $report r]
  set kinds {}
  set count 0
  foreach line [split [read $channel] \n] {
    if { [regexp {^violation type: (.+)$} $line -> kind] } {
      incr count
      dict incr kinds [string trim $kind]
    } elseif { [string trim $line] ne "" && ![regexp {^\s} $line] } {
      puts "flow_gate: $report has a line that is not understood: $line"
      exit 2
    }
  }
  close $channel
  set items [lmap { kind number } $kinds { set kind "$number $kind" }]
  verdict flow_drc [expr { $count == 0 }] "$count violations in [file tail $report]" $items
}

# parasitics
# Routed wires are extracted with the set-up's rules at nominal, and each
# corner reads them with the capacitance that the sign-off gives it. Earlier
# wires are estimated from the placement with the layer table's values for
# each corner. Extraction refuses a net without wire, so a design with
# unrouted nets is timed on estimates and says so.
set estimated [expr { !$routed }]
if { $routed && [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
  if { [llength $unrouted] == 0 } {
    puts "flow_gate: the routed wires could not be extracted, so slack is not judged: $message"
    exit 2
  }
  puts "flow_gate: extraction stopped at the unrouted nets ($message), so slack is estimated from the placement"
  set estimated 1
}
if { $estimated } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  write_spef $::env(SPEF_FILE)
  source [file join [file dirname [info script]] parasitic_corners.tcl]
  if { [catch { read_parasitic_corners $::env(SPEF_FILE) } message] } {
    puts "flow_gate: the extracted wires could not be read at the corners, so slack is not judged: $message"
    exit 2
  }
}

# slack at both corners
foreach { key side } { flow_setup_slack -max flow_hold_slack -min } {
  set parts {}
  set ok 1
  foreach corner { slow fast } {
    set worst [worst_slack $side -corner $corner]
    set total [total_negative_slack $side -corner $corner]
    if { abs($worst) > 1e6 } {
      puts "flow_gate: no path is timed at the $corner corner"
      exit 2
    }
    if { $worst < 0 } {
      set ok 0
    }
    lappend parts [format "%s WNS %.3f ns TNS %.2f ns" $corner $worst $total]
  }
  verdict $key $ok "[join $parts {, }][expr { $estimated ? ", wires estimated from the placement" : "" }]"
}

puts "flow_gate: [file tail $database], $failed keys failed"
exit [expr { $failed > 0 }]
