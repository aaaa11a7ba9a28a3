# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_shadow
# The tester drives it from the same source, still 1.2 ns behind clk_core.
create_clock -name clk_shadow -period 40.0 -waveform {1.2 21.2} [get_ports clk_shadow]
set_clock_uncertainty -setup 1.20 [get_clocks clk_shadow]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shadow]

# The tester holds clk_shadow to a 50% duty cycle within 1%, as the chip does
# in the functional mode, so its falling edge may move by 0.4 ns at 25 MHz.
# Every path that the falling edge launches or captures carries that on top
# of the 3% setup uncertainty, and its hold check keeps 50 ps.
set core_clocks [get_clocks {clk_core clk_shadow}]
set_clock_uncertainty -setup 1.60 -from $core_clocks -fall_to [get_clocks clk_shadow]
set_clock_uncertainty -setup 1.60 -fall_from [get_clocks clk_shadow] -to $core_clocks
set_clock_uncertainty -hold 0.05 -from $core_clocks -fall_to [get_clocks clk_shadow]
set_clock_uncertainty -hold 0.05 -fall_from [get_clocks clk_shadow] -to $core_clocks

# The kit's scan flops check their D input whatever the scan enable, so the
# functional paths into the shadow bank (shadow_low, shadow_high,
# shadow_check_low, shadow_check_high and its gate shadow_gate), the history
# bank (history_low, history_check_low and the gates history_gate), the
# delayed history enable (delayed_enable0, delayed_enable1), the late
# injection flag shadow_late_hidden and the shadow reset copies shadow_copy0
# to 2 are timed in shift too. They take the functional relation: each
# captures 41.2 ns after the core edge that launched its data, and its hold
# check stays on the shadow edge 1.2 ns after launch.
set shadow_copies [get_cells -hierarchical {*.shadow_low* *.shadow_high* *.shadow_check_low* *.shadow_check_high* *.shadow_gate.latch_gate *.history_low* *.history_check_low* *.history_gate.latch_gate* *.delayed_enable* *.shadow_late_hidden* u_reset_control.shadow_copy*}]
set_multicycle_path -setup 2 -from [get_clocks clk_core] -to $shadow_copies

# clk_fabric
# Its chain holds only the pass-through registers, and no path joins it to
# the core clocks in shift either, so no clock group is declared.
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 1.20 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The chains shift with scan_en high.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_core_n]

# drivers, loads and slew
# The kit allows 2.5 ns of slew, and 1.0 ns is kept as in the functional mode.
set core_chains { 0 1 2 3 4 5 6 }
set shadow_chains { 7 8 9 10 11 12 13 14 }
set fabric_chains { 15 }
set clock_inputs [get_ports {clk_core clk_shadow clk_fabric}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set link_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set link_outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]
set south_inputs [get_ports {irq_external[*] irq_timer[*] irq_software[*]}]
set fabric_inputs [get_ports {fabric_in[*]}]
set fabric_outputs [get_ports {fabric_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $clock_inputs $scan_inputs $link_inputs $south_inputs $fabric_inputs]
set_load 0.010 [concat $scan_outputs $link_outputs $fabric_outputs]
set_max_transition 1.0 [current_design]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set shadow_clock [at_mean_arrival clk_shadow]
set fabric_clock [at_mean_arrival clk_fabric]

# scan chains, south
# Chains 0 to 6 run on clk_core, 7 to 14 on clk_shadow (14 on its falling
# edge) and 15 on clk_fabric, and each chain's ports are timed on its clock.
foreach { clock chains } [list $core_clock $core_chains $shadow_clock $shadow_chains $fabric_clock $fabric_chains] {
  set inputs [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
  set outputs [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
  set_input_delay {*}$clock -max 10.0 $inputs
  set_input_delay {*}$clock -min 0.0 $inputs
  set_output_delay {*}$clock -max 10.0 $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

# functional ports
# They carry nothing while the chains shift, but the registers behind them
# are still timed, so they keep their functional budgets on the shift clocks.
set_input_delay {*}$core_clock -max 3.2 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 3.2 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs
set_input_delay {*}$core_clock -max 4.4 $south_inputs
set_input_delay {*}$core_clock -min 0.0 $south_inputs
set_input_delay {*}$fabric_clock -max 5.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 4.5 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs
