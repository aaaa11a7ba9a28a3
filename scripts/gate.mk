GATE_BUILD ?= build/gate
GATE_WORK := $(abspath $(GATE_BUILD))
GATE_THREADS ?= 4
GATE_KEYS = flow_unconstrained flow_unmatched flow_macros flow_supply flow_unrouted flow_drc flow_setup_slack flow_hold_slack
PENDING = tclsh $(PROJECT_DIR)/scripts/pending.tcl $(PROJECT_DIR)/signoff/pending

# The gate follows the last stage that CI builds, and judges the latest
# database that the flow has written.
GATE_AFTER ?= $(FLOW_ECO_RESULTS)/6_final.gds
GATE_STAGES = 6_final 5_route 4_cts 3_place

# both corners, macros included
GATE_SLOW_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)
GATE_FAST_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lib/$(macro)_fast_1p32V_m55C.lib)
GATE_ENV = PLATFORM_DIR=$(FLOW_PLATFORM) SLOW_LIB_FILES='$(GATE_SLOW_LIBS)' FAST_LIB_FILES='$(GATE_FAST_LIBS)' \
  RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules SPEF_FILE=$(GATE_WORK)/flow_gate.spef
GATE_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(GATE_THREADS) $(PROJECT_DIR)/scripts/flow_gate.tcl

.PHONY: flow-gate flow-gate-fails
flow-gate: $(GATE_AFTER)
	mkdir -p $(GATE_WORK)
	if [ -f $(FLOW_ECO_RESULTS)/6_final.odb ]; then \
	  database=$(FLOW_ECO_RESULTS)/6_final.odb; report=$(FLOW_WORK)/reports/ihp-sg13g2/monywa_cluster/eco/6_0_eco_drc.rpt; \
	else \
	  for stage in $(GATE_STAGES); do test -f $(FLOW_RESULTS)/$$stage.odb && break; done; \
	  test -f $(FLOW_RESULTS)/$$stage.odb || { echo "the flow has written no database from placement on"; exit 1; }; \
	  database=$(FLOW_RESULTS)/$$stage.odb; \
	  case $$stage in 5_*|6_*) report=$(FLOW_REPORTS)/5_route_drc.rpt ;; *) report= ;; esac; \
	fi; \
	set -o pipefail; \
	$(PENDING) $(GATE_KEYS) -- env $(GATE_ENV) ODB_FILE=$$database SDC_FILE=$(FLOW_SDC) DRC_REPORT=$$report \
	  $(GATE_RUN) | tee $(GATE_WORK)/flow_gate.log

# The bad case is the placed database with the east macro half beyond the
# die, the west macro off the grid and one cell's power pin on no net, timed
# without the clk_fabric clock, with one router violation. Each must be named.
# The wrapper must then pass on a pending list of the failing keys, and fail
# on that list with a row for a key that passes, on an empty list, and on a
# gate that cannot read its router report.
flow-gate-fails: $(GATE_AFTER)
	mkdir -p $(GATE_WORK)
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb BROKEN_ODB_FILE=$(GATE_WORK)/3_place_broken.odb \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_DIR)/tests/cases/break_database.tcl > $(GATE_WORK)/break_database.log 2>&1 \
	  || { tail -20 $(GATE_WORK)/break_database.log; exit 1; }
	test $$(grep -c '^create_clock -name clk_fabric ' $(FLOW_SDC)) -eq 1
	sed '/^create_clock -name clk_fabric /d' $(FLOW_SDC) > $(GATE_WORK)/func_bad.sdc
	printf 'violation type: Short\n\tsrcs: net:first net:second\n\tbbox = (10.0, 10.0) - (10.2, 10.4) on Layer Metal2\n' \
	  > $(GATE_WORK)/route_drc_bad.rpt
	env $(GATE_ENV) ODB_FILE=$(GATE_WORK)/3_place_broken.odb SDC_FILE=$(GATE_WORK)/func_bad.sdc DRC_REPORT=$(GATE_WORK)/route_drc_bad.rpt \
	  $(GATE_RUN) > $(GATE_WORK)/flow_gate_bad.log 2>&1; status=$$?; grep -E '^(flow_|  )' $(GATE_WORK)/flow_gate_bad.log; test $$status -eq 1
	grep -q '^flow_macros fail 2 faults' $(GATE_WORK)/flow_gate_bad.log
	grep -q 'instruction_cache.tag_macro.macro at .* reaches outside the die' $(GATE_WORK)/flow_gate_bad.log
	grep -q 'data_cache.tag_macro.macro at .* is off the' $(GATE_WORK)/flow_gate_bad.log
	grep -q '^flow_supply fail 1 of ' $(GATE_WORK)/flow_gate_bad.log
	grep -q '^flow_unmatched fail' $(GATE_WORK)/flow_gate_bad.log
	grep -Eq '^flow_unconstrained fail [0-9]+ \([0-9]+ unconstrained endpoints, [1-9][0-9]* unclocked register pins' $(GATE_WORK)/flow_gate_bad.log
	grep -q '^flow_drc fail 1 violations' $(GATE_WORK)/flow_gate_bad.log
	awk '$$2 == "fail" { print $$1, "deliberate fault" }' $(GATE_WORK)/flow_gate_bad.log > $(GATE_WORK)/pending_listed
	{ cat $(GATE_WORK)/pending_listed; echo 'flow_unrouted deliberate row of a key that passes'; } > $(GATE_WORK)/pending_stale
	: > $(GATE_WORK)/pending_empty
	tclsh $(PROJECT_DIR)/scripts/pending.tcl $(GATE_WORK)/pending_listed $(GATE_KEYS) -- cat $(GATE_WORK)/flow_gate_bad.log \
	  > $(GATE_WORK)/pending_listed.log
	grep -q '^pending: flow_macros fails as listed: flow_macros deliberate fault' $(GATE_WORK)/pending_listed.log
	tclsh $(PROJECT_DIR)/scripts/pending.tcl $(GATE_WORK)/pending_stale $(GATE_KEYS) -- cat $(GATE_WORK)/flow_gate_bad.log \
	  > $(GATE_WORK)/pending_stale.log; test $$? -eq 1
	grep -q '^pending: flow_unrouted has nothing to judge, so its row must be removed' $(GATE_WORK)/pending_stale.log
	tclsh $(PROJECT_DIR)/scripts/pending.tcl $(GATE_WORK)/pending_empty $(GATE_KEYS) -- cat $(GATE_WORK)/flow_gate_bad.log \
	  > $(GATE_WORK)/pending_empty.log; test $$? -eq 1
	grep -q '^pending: flow_supply fails and .* does not list it' $(GATE_WORK)/pending_empty.log
	tclsh $(PROJECT_DIR)/scripts/pending.tcl $(GATE_WORK)/pending_listed $(GATE_KEYS) -- \
	  env $(GATE_ENV) ODB_FILE=$(GATE_WORK)/3_place_broken.odb SDC_FILE=$(FLOW_SDC) DRC_REPORT=$(GATE_WORK)/route_drc_missing.rpt \
	  $(GATE_RUN) > $(GATE_WORK)/pending_missing.log; test $$? -eq 1
	grep -q '^pending: the check ended with status 2 and no verdict for flow_drc, flow_setup_slack, flow_hold_slack' $(GATE_WORK)/pending_missing.log
	@echo "the flow gate fails on a broken placed database and constraints, and the pending list covers only its failing keys, as it should"
