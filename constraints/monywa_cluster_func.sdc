# clk_core
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_shadow
# The same source as clk_core, arriving 1.2 ns later at the pins.
create_clock -name clk_shadow -period 8.0 -waveform {1.2 5.2} [get_ports clk_shadow]
set_clock_uncertainty -setup 0.24 [get_clocks clk_shadow]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shadow]

# The chip holds clk_shadow to a 50% duty cycle within 1% at the pins, so its
# falling edge, which clocks the error sample, may come 80 ps early or late.
# Every path that the falling edge launches or captures carries that on top
# of the 3% setup uncertainty. Their hold checks fall half a cycle from the
# launching edge, so they keep 50 ps.
set core_clocks [get_clocks {clk_core clk_shadow}]
set_clock_uncertainty -setup 0.32 -from $core_clocks -fall_to [get_clocks clk_shadow]
set_clock_uncertainty -setup 0.32 -fall_from [get_clocks clk_shadow] -to $core_clocks
set_clock_uncertainty -hold 0.05 -from $core_clocks -fall_to [get_clocks clk_shadow]
set_clock_uncertainty -hold 0.05 -fall_from [get_clocks clk_shadow] -to $core_clocks

# The shadow bank of stage_register (shadow_low, shadow_high and the check
# bits shadow_check_low, shadow_check_high, with its clock gate shadow_gate)
# shares its main bank's D input and enable. The history bank (history_low,
# history_check_low and the gates history_gate with their copies) and the
# delayed history enable (delayed_enable0, delayed_enable1) take their
# clk_core terms, the bank enable and the freeze, resume and stopped flags, as
# the shadow bank does, and so does the late injection flag
# shadow_late_hidden. The shadow reset copies of reset_control (shadow_copy0
# to 2) sample the reset pin as the core reset copies do. Each takes at the
# shadow edge 1.2 ns after the next core edge what its main copy takes at that
# core edge, so data launched by clk_core is captured 9.2 ns later. The hold
# check stays on the shadow edge 1.2 ns after launch, which is the real
# requirement. The error sample on the falling edge keeps its single cycle of
# 5.2 ns.
set shadow_copies [get_cells -hierarchical {*.shadow_low* *.shadow_high* *.shadow_check_low* *.shadow_check_high* *.shadow_gate.latch_gate *.history_low* *.history_check_low* *.history_gate.latch_gate* *.delayed_enable* *.shadow_late_hidden* u_reset_control.shadow_copy*}]
set_multicycle_path -setup 2 -from [get_clocks clk_core] -to $shadow_copies

# clk_fabric
# The packet I/O block's own clock, asynchronous to the core clocks. It
# clocks only the two pass-through stages, and no logic path joins it to the
# core clocks, so no clock group is declared: a group would match no path,
# and a crossing added later would then show in timing instead of hiding.
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and slew
# The kit allows 2.5 ns of slew. A limit of 1.0 ns makes repair build the
# reset, enable and scan enable trees of sharp edges.
set link_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set link_outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]
set south_inputs [get_ports {irq_external[*] irq_timer[*] irq_software[*] rst_core_n}]
set fabric_inputs [get_ports {fabric_in[*]}]
set fabric_outputs [get_ports {fabric_out[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set clock_inputs [get_ports {clk_core clk_shadow clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $clock_inputs $scan_inputs $link_inputs $south_inputs $fabric_inputs]
set_load 0.010 [concat $scan_outputs $link_outputs $fabric_outputs]
set_max_transition 1.0 [current_design]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set shadow_clock [at_mean_arrival clk_shadow]
set fabric_clock [at_mean_arrival clk_fabric]

# memory link, north
set_input_delay {*}$core_clock -max 3.2 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 3.2 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# interrupts and reset, south
set_input_delay {*}$core_clock -max 4.4 $south_inputs
set_input_delay {*}$core_clock -min 0.0 $south_inputs

# pass-through, west in and east out
set_input_delay {*}$fabric_clock -max 5.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 4.5 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# scan chains, south
# The chains are idle here, but the kit's scan flops time their scan input
# whatever the scan enable, so each chain's ports keep a budget of half the
# cycle on the chain's own clock edge (chains 0 to 6 on clk_core, 7 to 13 on
# clk_shadow, 14 on the falling edge of clk_shadow, which clocks the error
# sample registers, and 15 on clk_fabric). Chain 14's budget counts from the
# falling edge, since a budget from the rising edge would leave its first and
# last register no time at all.
set core_chains { 0 1 2 3 4 5 6 }
set shadow_chains { 7 8 9 10 11 12 13 }
set shadow_fall_chains { 14 }
set fabric_chains { 15 }
set shadow_fall_clock [concat $shadow_clock -clock_fall]
foreach { clock chains } [list $core_clock $core_chains $shadow_clock $shadow_chains $shadow_fall_clock $shadow_fall_chains $fabric_clock $fabric_chains] {
  set inputs [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
  set outputs [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
  set_input_delay {*}$clock -max 4.0 $inputs
  set_input_delay {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max 4.0 $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}
