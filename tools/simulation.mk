KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO_MODELS = $(sort $(wildcard $(PROJECT_DIR)/tb/macro_models/*.v))
SIMULATION_CELLS = $(CHECKS_WORK)/cells/sg13g2_stdcell.v
SIMULATE = poppy sim -nospecify --timescale 1ns/10ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  $(KIT_CELL_MODELS)/sg13g2_udp.v $(SIMULATION_CELLS) $(MACRO_MODELS)

# cell models
# A run-time copy of the kit's models gives each register output 0.1 ns.
# Without delays a register behind a deeper clock path (a clock gate, later
# the tree) would take the new value of the register before it.
$(SIMULATION_CELLS): $(KIT_CELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed 's/^\(\s*\)buf (\(Q\|Q_N\), \(int_fwire_IQN\?\));/\1buf #0.1 (\2, \3);/' $< > $@.new
	test $$(grep -c 'buf #0.1 (Q' $@.new) -ge 14
	mv $@.new $@

# four-state check from reset
# It runs on the synthesized netlist, or on the RTL with FOUR_STATE_ON=rtl.
# The bad case leaves the three copies of core 0's cache enable register
# without reset, so that the register stays unknown and so does the
# configuration read of it, if not the core behind it.
FOUR_STATE_ON ?= netlist
FOUR_STATE_SEED ?= 1
SYNTHESIZED_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
FOUR_STATE_DESIGN = $(if $(filter rtl,$(FOUR_STATE_ON)),$(FLOW_RTL),$(SYNTHESIZED_NETLIST))
FOUR_STATE_BENCH = $(PROJECT_DIR)/tests/cases/four_state_tb.sv

# The SRAM arrays are never reset and hold some value from power-up on, so
# their models run in two states from random contents. In four states a word
# read from an array is unknown in both copies of the protected register that
# takes it, and the comparator's XOR of two equal unknowns reads unknown,
# which no chip shows: the core then freezes on every cycle.
FOUR_STATE_MACROS = --two-state=random:$(FOUR_STATE_SEED) \
  $(foreach macro,$(FLOW_MACROS),--two-state-module $(macro))

.PHONY: four-state four-state-fails scan-shift scan-shift-fails
four-state: $(SIMULATION_CELLS) $(if $(filter rtl,$(FOUR_STATE_ON)),,$(FLOW_RESULTS)/1_synth.odb)
	$(SIMULATE) $(FOUR_STATE_MACROS) $(FOUR_STATE_DESIGN) $(FOUR_STATE_BENCH) --top four_state_tb \
	  > $(CHECKS_WORK)/four_state.log 2>&1; status=$$?; grep -v warning $(CHECKS_WORK)/four_state.log | tail -12; test $$status -eq 0
	grep -q "^FOUR-STATE PASS" $(CHECKS_WORK)/four_state.log

four-state-fails: $(SIMULATION_CELLS) $(FLOW_RESULTS)/1_synth.odb
	tclsh $(PROJECT_DIR)/tests/cases/break_netlist.tcl reset $(SYNTHESIZED_NETLIST) $(CHECKS_WORK)/four_state_bad.v \
	  'u_cluster_link.g_core_state\[0\].u_cache_enable.copy*'
	$(SIMULATE) $(FOUR_STATE_MACROS) $(CHECKS_WORK)/four_state_bad.v $(FOUR_STATE_BENCH) --top four_state_tb \
	  > $(CHECKS_WORK)/four_state_bad.log 2>&1; test $$? -eq 1
	grep -Eq "control output unknown|unknown while mem_req_valid is high" $(CHECKS_WORK)/four_state_bad.log
	grep -q "^FOUR-STATE FAIL" $(CHECKS_WORK)/four_state_bad.log
	@echo "the four-state check fails on a netlist with a register left without reset, as it should"

# shift through every chain
# The chain list comes from the stitch after global placement, and the bad
# case cuts chain 5 in its middle.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAIN_LIST = $(FLOW_REPORTS)/scan_chains.rpt
SCAN_BENCH = $(PROJECT_DIR)/tests/cases/scan_shift_tb.sv

$(SCAN_CHAIN_LIST): $(FLOW_RESULTS)/3_place.odb
	@test -f $@ || { echo "$@ is missing: the stitch after global placement did not run"; exit 1; }

$(CHECKS_WORK)/scan_chains.f: $(SCAN_CHAIN_LIST)
	mkdir -p $(@D)
	awk '/^chain +[0-9]+ / { printf "+chain_length_%d=%d\n", $$2, $$6 }' $< > $@.new
	test $$(wc -l < $@.new) -eq 16
	mv $@.new $@

scan-shift: $(SIMULATION_CELLS) $(SCAN_NETLIST) $(CHECKS_WORK)/scan_chains.f
	$(SIMULATE) $(SCAN_NETLIST) $(SCAN_BENCH) --top scan_shift_tb -f $(CHECKS_WORK)/scan_chains.f \
	  > $(CHECKS_WORK)/scan_shift.log 2>&1; status=$$?; grep -v warning $(CHECKS_WORK)/scan_shift.log | tail -20; test $$status -eq 0
	grep -q "^SCAN SHIFT PASS" $(CHECKS_WORK)/scan_shift.log

scan-shift-fails: $(SIMULATION_CELLS) $(SCAN_NETLIST) $(CHECKS_WORK)/scan_chains.f
	tclsh $(PROJECT_DIR)/tests/cases/break_netlist.tcl cut $(SCAN_NETLIST) $(CHECKS_WORK)/scan_shift_bad.v $(SCAN_CHAIN_LIST) 5
	$(SIMULATE) $(CHECKS_WORK)/scan_shift_bad.v $(SCAN_BENCH) --top scan_shift_tb -f $(CHECKS_WORK)/scan_chains.f \
	  > $(CHECKS_WORK)/scan_shift_bad.log 2>&1; test $$? -eq 1
	grep -q "^chain  5 .* failed" $(CHECKS_WORK)/scan_shift_bad.log
	test $$(grep -c "^chain .* passed" $(CHECKS_WORK)/scan_shift_bad.log) -eq 15
	grep -q "^SCAN SHIFT FAIL" $(CHECKS_WORK)/scan_shift_bad.log
	@echo "the shift simulation fails on a netlist with chain 5 cut, as it should"
