# hand-off views of the final design
# A session writes either the views of one corner (CORNER alone) or the
# constraints of one mode (MODE, at the slow corner). Each corner is written
# in a session of its own, since with several corners loaded a timing model
# takes the slow corner's clock to output.
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set corner $::env(CORNER)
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

# views of one corner
# The kit gives one set of extraction rules, at nominal. Each corner's
# parasitics scale every capacitance through the file's capacitance unit, as
# the sign-off's corners do, by 1.12 at the slow corner and 0.88 at the fast
# one. Extracted wires reach the timer only through the file, which is read
# back before the model is written. The constraints are read without their
# driving cells, which would otherwise be counted into every arc.
if { ![info exists ::env(MODE)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out/monywa_cluster_$corner.spef
  write_spef $spef.nominal
  set capacitance_scale [dict get { slow 1.12 typ 1.0 fast 0.88 } $corner]
  set nominal [open $spef.nominal r]
  set scaled [open $spef w]
  set unit_found 0
  while { !$unit_found && [gets $nominal line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> count unit] } {
      set line "*C_UNIT [expr { $count * $capacitance_scale }] $unit"
      set unit_found 1
    }
    puts $scaled $line
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  file delete $spef.nominal
  if { !$unit_found } {
    error "the extracted parasitics give no capacitance unit"
  }
  read_spef $spef
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name monywa_cluster_$corner $out/monywa_cluster_$corner.lib

  if { $corner eq "typ" } {
    write_abstract_lef -bloat_occupied_layers $out/monywa_cluster.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $out/monywa_cluster.v
  }
} else {

  # constraints of one mode
  # The committed constraints count each port budget from the register
  # whose clock arrival lies nearest the clock's mean, found on the layout
  # by the sign-off's helper. The hand-off copy names that register's clock
  # pin, as found at the slow corner with the extracted wires, so that it
  # reads in any timer without the helper.
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set channel [open $::env(SDC) r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set resolved {}
  set clocks {}
  foreach line $lines {
    if { [regexp {^source \S+/sdc\.tcl$} $line] } {
      continue
    }
    if { [regexp {^set (\S+) \[at_mean_arrival (\S+)\]$} $line -> name clock] } {
      set words [at_mean_arrival $clock]
      if { [lindex $words 2] ne "-reference_pin" } {
        error "no register found for $clock: $words"
      }
      set pin [get_full_name [lindex $words 3]]
      set line "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      lappend clocks "$clock $pin"
    }
    lappend resolved $line
  }
  if { [llength $clocks] == 0 || [regexp {mean_arrival|sdc\.tcl} [join $resolved \n]] } {
    error "$::env(SDC): the mean clock arrival is left unresolved"
  }

  # the routed block's trees
  lappend resolved "" "# The clock trees are built, so every clock is propagated." "set_propagated_clock \[all_clocks\]"

  set channel [open $out/monywa_cluster_$::env(MODE).sdc w]
  puts $channel [join $resolved \n]
  close $channel
  foreach clock $clocks {
    puts "reference pin: $clock"
  }
}
