# A message while the netlist, parasitics and constraints are read is a
# fault, and so is a net that the parasitics leave out.
set mode $::env(MODE)
set corner $::env(CORNER)
set faults {}

proc read_quietly { what script } {
  global faults
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $script } error]
  set text [sta::redirect_string_end]
  if { $failed } {
    lappend faults "$what: $error"
  }
  foreach line [split $text \n] {
    if { [regexp {^(Warning|Error)} $line] } {
      lappend faults "$what: $line"
    }
  }
}

foreach library $::env(LIB_FILES) {
  read_quietly [file tail $library] [list read_liberty $library]
}
read_quietly netlist [list read_verilog $::env(NETLIST)]
read_quietly netlist [list link_design monywa_cluster]
if { [llength $faults] } {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "readback_timing fail $mode $corner: the netlist does not link"
  exit 1
}
read_quietly parasitics [list read_spef $::env(SPEF)]
read_quietly constraints [list read_sdc $::env(SDC)]

# nets without parasitics
# An output that drives nothing has no wire and needs none. A net whose
# parasitics reach only some of its pins is a fault.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  lappend faults "parasitics: no annotation report"
}
set floating 0
set section ""
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
    continue
  }
  set name [string trim $line]
  if { $section eq "" || $name eq "" } {
    continue
  }
  if { [string match */* $name] } {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if { $net eq "" } {
    lappend faults "parasitics: no net for the driver $name"
    continue
  }
  set terminals [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] }]
  if { $section eq "unannotated" && $terminals == 1 } {
    incr floating
  } else {
    lappend faults "parasitics: the net of $name is $section"
  }
}

# the flow's figure
set setup [worst_slack -max]
set hold [worst_slack -min]
set tolerance $::env(SLACK_TOLERANCE)
set flow_text ""
if { [file readable $::env(FLOW_REPORT)] } {
  set channel [open $::env(FLOW_REPORT) r]
  set flow_text [read $channel]
  close $channel
}
if { ![regexp {setup WNS (\S+) ns, TNS (\S+) ns, hold WNS (\S+) ns, TNS (\S+) ns} $flow_text -> flow_setup flow_setup_total flow_hold flow_hold_total] } {
  lappend faults "no worst slack in $::env(FLOW_REPORT)"
  lassign {none none none none} flow_setup flow_setup_total flow_hold flow_hold_total
} else {
  foreach { check slack flow_slack } [list setup $setup $flow_setup hold $hold $flow_hold] {
    if { abs($slack - $flow_slack) > $tolerance } {
      lappend faults [format "%s WNS %.3f ns is more than %s ns from the flow's %s ns" $check $slack $tolerance $flow_slack]
    }
  }
}
puts "readback_timing $mode $corner: $floating outputs drive nothing and have no parasitics"
puts [format "readback_timing %s %s: setup WNS %.3f ns, TNS %.2f ns (flow %s, %s), hold WNS %.3f ns, TNS %.2f ns (flow %s, %s)" \
  $mode $corner $setup [total_negative_slack -max] $flow_setup $flow_setup_total \
  $hold [total_negative_slack -min] $flow_hold $flow_hold_total]

foreach fault $faults {
  puts "  $fault"
}
if { [llength $faults] } {
  puts "readback_timing fail $mode $corner: [llength $faults] faults"
  exit 1
}
puts "readback_timing pass $mode $corner"
