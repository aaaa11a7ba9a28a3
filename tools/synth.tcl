set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_NAME)
file mkdir $results $reports

proc cell_list { name } {
  set channel [open $name r]
  set cells {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if { $line ne "" && ![string match #* $line] } {
      lappend cells $line
    }
  }
  close $channel
  return $cells
}

set_thread_count $::env(NUM_CORES)

# libraries
# The slow corner's Liberty sets the time unit, so it comes first and the
# macros last. Scan flops and delay cells are barred here: the swap after the
# floorplan places the first, and only hold repair may place the second.
set macros $::env(MACROS)
set dont_use [concat \
  [cell_list $platform/cells/dont_use.txt] \
  [cell_list $platform/cells/hold_only.txt] \
  [cell_list $platform/cells/scan_only.txt]]
read_liberty -dont_use $dont_use \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  {*}[lmap macro $macros { string cat $platform/lib/${macro}_slow_1p08V_125C.lib }]
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef {*}[lmap macro $macros { string cat $platform/lef/$macro.lef }]
flow_source $platform/setRC.tcl
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers
# Shadow, history and triplicated copies are equal to each other from reset
# on, so every register is kept as written and stores its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_core_n

# design
# Each core stays a module of its own, so that every cell of a core, gates
# too, is named by the core's path and the floorplan can fence it. A count of
# cells by unit keeps every module instead, and its netlist is not used.
set units [expr { [info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) }]
if { $units } {
  set_keep_hierarchy -all
} else {
  set_keep_hierarchy core
}
set parameters {}
if { [info exists ::env(TOP_PARAMETERS)] } {
  foreach { name value } $::env(TOP_PARAMETERS) {
    lappend parameters -parameter $name=$value
  }
}
read_rtl -top $top {*}$parameters {*}$::env(VERILOG_FILES)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# room for what the layout loses
# gatesyn keeps no margin of its own and sized flow_run18's netlist to meet
# 8.0 ns with 0.004 ns to spare, on a clock tree of 0.7 ns where the layout
# builds 1.7 ns. The late derate of synthesis is therefore 5% over the
# layout's. The error sample's two loops run between a falling and a rising
# edge, and there the layout lost more (flow_run18, routed, slow corner):
# the sample registers clock 0.25 ns after the registers that they stop,
# the derate counts on both whole trees, and the sample's fanout to about a
# hundred enables is buffered in layout only. Those paths therefore get
# 0.28 ns of uncertainty more in synthesis than in the constraints; with
# 0.4 ns more, synthesis missed its clock by 0.12 ns on a core_link slot
# gate and would have aimed the whole clock at what it could reach.
# Synthesis only: the layout and the sign-off time the constraints as
# written.
set_timing_derate -late 1.10
set core_clocks [get_clocks {clk_core clk_shadow}]
set_clock_uncertainty -setup 0.60 -from $core_clocks -fall_to [get_clocks clk_shadow]
set_clock_uncertainty -setup 0.60 -fall_from [get_clocks clk_shadow] -to $core_clocks
# The plan's budget for the shadow check bits (Timing budgets) asks 0.3 ns of
# setup slack on the main copies of the slowest fields, so that the encoder
# and the hold padding in front of the check bits fit; the rising-edge paths
# of the two core clocks get it as uncertainty here.
set_clock_uncertainty -setup 0.54 -rise_from $core_clocks -rise_to $core_clocks

# clock gates
# The wrappers' gates stay where the RTL put them, also those whose enable is
# constant, since each bank of a stage has its own gate and scan enable.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if { [llength $gates] } {
  set_dont_touch $gates
}

synthesize -effort high -stages $results/1_2_stages

write_netlist -flat -paths $results/1_2_yosys.v
write_register_record -flat $reports/synth_registers.tsv
report_cell_usage -flat > $reports/synth_stat.txt
if { $units } {
  report_cell_usage > $reports/synth_units.txt
}
report_design_area >> $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
