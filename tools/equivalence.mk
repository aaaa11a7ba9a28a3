CHECKS_BUILD ?= build/checks
CHECKS_WORK := $(abspath $(CHECKS_BUILD))
CHECKS_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 1800

# netlists
# The last netlist of the flow: the routed one once the flow writes it, else
# the placed one, which carries the stitched chains.
PLACED_NETLIST = $(CHECKS_WORK)/3_place.v
NETLIST ?= $(firstword $(wildcard $(FLOW_ECO_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.v) $(PLACED_NETLIST))
SYNTHESIS_STAGES ?= $(FLOW_RESULTS)/1_2_stages
EQUIVALENCE_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)
EQUIVALENCE = tclsh $(PROJECT_DIR)/tools/equivalence.tcl -top monywa_cluster \
  -parameters 'NUM_CORES $(FLOW_CORES)' -stages $(SYNTHESIS_STAGES) \
  -libraries '$(EQUIVALENCE_LIBS)' -rtl '$(FLOW_RTL)' \
  -threads $(CHECKS_THREADS) -budget $(EQUIVALENCE_BUDGET)

$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.new > $(@D)/write_netlist.tcl
	$(OPENROAD_EXE) -exit -no_init $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	mv $@.new $@

# The layout's clock gate copies are first proven equal to their originals
# on the netlist's structure and merged into them, since the RTL has no
# partner for a copy (scripts/merge_gate_copies.py); the merged netlist is
# then proven equal to the RTL.
MERGED_NETLIST = $(CHECKS_WORK)/netlist_merged.v

.PHONY: equivalence equivalence-fails
equivalence: $(NETLIST) $(FLOW_PLATFORM)/README
	mkdir -p $(CHECKS_WORK)
	python3 $(PROJECT_DIR)/scripts/merge_gate_copies.py $(NETLIST) $(MERGED_NETLIST)
	$(EQUIVALENCE) -netlist $(MERGED_NETLIST) -work $(CHECKS_WORK)/equivalence

# The bad case is the same netlist with an OR-AND-invert gate turned into an
# AND-OR-invert gate of the same pins: the first one outside the voters of
# triplicated registers that drives a register of the link port's output, so
# that the change reaches a port. The revised netlist has no NAND gate there
# any more (flow_run17), only these and inverters.
# The second bad case is the netlist with the enable of one clock gate copy
# tied high, which the merge must refuse.
equivalence-fails: $(NETLIST) $(FLOW_PLATFORM)/README
	mkdir -p $(CHECKS_WORK)
	tclsh $(PROJECT_DIR)/tests/cases/break_netlist.tcl copy $(NETLIST) $(CHECKS_WORK)/copy_bad.v
	python3 $(PROJECT_DIR)/scripts/merge_gate_copies.py $(CHECKS_WORK)/copy_bad.v $(CHECKS_WORK)/copy_bad_merged.v \
	  > $(CHECKS_WORK)/copy_bad.log 2>&1; status=$$?; cat $(CHECKS_WORK)/copy_bad.log; test $$status -eq 1
	grep -q "^MERGE FAIL" $(CHECKS_WORK)/copy_bad.log
	tclsh $(PROJECT_DIR)/tests/cases/break_netlist.tcl gate $(NETLIST) $(CHECKS_WORK)/equivalence_bad.v sg13g2_o21ai_1 sg13g2_a21oi_1 'u_link_port.output_*'
	python3 $(PROJECT_DIR)/scripts/merge_gate_copies.py $(CHECKS_WORK)/equivalence_bad.v $(CHECKS_WORK)/equivalence_bad_merged.v
	$(EQUIVALENCE) -netlist $(CHECKS_WORK)/equivalence_bad_merged.v -work $(CHECKS_WORK)/equivalence-fails \
	  > $(CHECKS_WORK)/equivalence_bad.log 2>&1; status=$$?; cat $(CHECKS_WORK)/equivalence_bad.log; test $$status -eq 1
	grep -q "Verdict: NOT-EQUIVALENT" $(CHECKS_WORK)/equivalence_bad.log
	@echo "the merge fails on a netlist with one gate copy changed, and the equivalence check on a netlist with one gate changed, as they should"
