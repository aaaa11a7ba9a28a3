# placed timing at the slow corner
# The constraints carry the 5% derates and the 3% setup uncertainty, and
# wires are estimated from the placement with the layer RC table's values for
# the slow corner, whose capacitance is the sign-off's maximum.
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
read_sdc $::env(PROJECT_SDC)
# the layer table, or the flow's own parasitics file where the tool settings
# name one (LAYER_PARASITICS_FILE), as every stage of the flow reads it
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
estimate_parasitics -placement

puts "worst setup slack [format %.3f [worst_slack -max]] ns"
puts "total negative setup slack [format %.3f [total_negative_slack -max]] ns"
puts "worst hold slack [format %.3f [worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
