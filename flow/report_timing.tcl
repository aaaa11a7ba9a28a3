# timing of one stage's database at one corner
# Wires are estimated from the placement or the global routes, extracted, or
# taken from a parasitics file, as the stage allows. The session's corner
# carries its name, so that estimates take the layer RC table's values for
# it. Extracted wires reach the timer only through a parasitics file, so they
# are written and read back, and on the way every capacitance is scaled as
# the sign-off scales its nominal extraction at this corner.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_files {
  slow { sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12 }
  fast { sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88 }
}
lassign [dict get $corner_files $corner] cells macro_corner capacitance_scale
define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
foreach macro $::env(MACROS) {
  read_liberty -corner $corner $platform/lib/${macro}_$macro_corner.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}

proc scale_capacitance { spef scale } {
  set input [open $spef r]
  set output [open $spef.scaled w]
  set found 0
  while { [gets $input line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> count unit] } {
      puts $output "*C_UNIT [expr { $count * $scale }] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if { !$found } {
    error "$spef gives no capacitance unit"
  }
  file rename -force $spef.scaled $spef
}

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(DATABASE)] timing_$corner.spef]
    write_spef $spef
    scale_capacitance $spef $capacitance_scale
    read_spef $spef
    file delete $spef
  }
  default { read_spef $::env(PARASITICS) }
}

puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
