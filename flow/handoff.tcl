# hand-off views of the final design at one corner
# Each corner is written in a session of its own, since with several corners
# loaded a timing model takes the slow corner's clock to output. The
# constraints are read without their driving cells, which would otherwise be
# counted into every arc of the model.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set corner_files {
  slow { sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C }
  typ { sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C }
  fast { sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C }
}
lassign [dict get $corner_files $corner] cells macro_corner
read_liberty $platform/lib/$cells.lib
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/${macro}_$macro_corner.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# parasitics and timing model
# Extracted wires reach the timer only through the parasitics file, which is
# read back before the model is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/monywa_cluster_$corner.spef
read_spef $out/monywa_cluster_$corner.spef
write_timing_model -library_name monywa_cluster_$corner $out/monywa_cluster_$corner.lib

# outline, pins and netlist, once
if { $corner eq "typ" } {
  write_abstract_lef -bloat_occupied_layers $out/monywa_cluster.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $out/monywa_cluster.v
}
