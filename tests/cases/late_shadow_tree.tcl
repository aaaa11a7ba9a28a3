# A copy of the clock tree's database whose clk_shadow tree starts four
# buffers later, which the clock insertion check must reject.
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

set block [ord::get_db_block]
set box [[lindex [[$block findBTerm clk_shadow] getBPins] 0] getBBox]
set x [expr { [$box xMin] / double([$block getDbUnitsPerMicron]) }]
set y [expr { [[$block getCoreArea] yMax] / double([$block getDbUnitsPerMicron]) - 20.0 }]
for { set index 0 } { $index < 4 } { incr index } {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports clk_shadow]] \
    -location [list $x $y] -buffer_name late_shadow_$index -net_name late_shadow_$index
}
write_db $::env(BAD_DATABASE)
