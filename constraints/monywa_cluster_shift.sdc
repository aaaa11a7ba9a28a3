# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_shadow
# The tester drives it from the same source, still 1.2 ns behind clk_core.
create_clock -name clk_shadow -period 40.0 -waveform {1.2 21.2} [get_ports clk_shadow]
set_clock_uncertainty -setup 1.20 [get_clocks clk_shadow]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shadow]

# The kit's scan flops check their D input whatever the scan enable, so the
# functional paths into the shadow copies (shadow_low, shadow_high, the shadow
# reset copies shadow_copy0 to 2) and their banks' clock gates (shadow_gate)
# are timed in shift too. They take the functional relation: a shadow copy
# captures 41.2 ns after the core edge that launched its data, and its hold
# check stays on the shadow edge 1.2 ns after launch.
set shadow_copies [get_cells -hierarchical {*.shadow_low* *.upper_bits.shadow_high* *.upper_bits.shadow_gate.latch_gate u_reset_control.shadow_copy*}]
set_multicycle_path -setup 2 -from [get_clocks clk_core] -to $shadow_copies

# A history copy (history_low, history_high, check_low, check_high) reaches a
# shadow copy only through the restore input, which selects it only while the
# history copy is not clocked (the assertion history_stable_while_selected of
# stage_register, checked in every testbench run). Its hold check into the
# shadow copies is false in shift as well.
set history_copies [get_cells -hierarchical {*.history_low* *.upper_bits.history_high* *.check_low* *.check_high*}]
set_false_path -hold -from $history_copies -to $shadow_copies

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
set core_chains { 0 1 2 3 4 5 6 7 8 9 10 }
set shadow_chains { 11 12 13 14 }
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
# Chains 0 to 10 run on clk_core, 11 to 14 on clk_shadow (14 on its falling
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
