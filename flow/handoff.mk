# hand-off views
# Each corner is written in a session of its own, with one corner loaded.
HANDOFF_BUILD ?= build/handoff
HANDOFF_DIR := $(abspath $(HANDOFF_BUILD))
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECKS ?= build/handoff_checks
HANDOFF_BAD := $(abspath $(HANDOFF_CHECKS))
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_DATABASE = $(FLOW_ECO_RESULTS)/6_final.odb
HANDOFF_COMMIT ?= $(or $(shell git -C $(PROJECT_DIR) describe --always --dirty --abbrev=7 2>/dev/null),unknown)
HANDOFF_VIEWS = monywa_cluster.odb monywa_cluster.def monywa_cluster.gds monywa_cluster.lef monywa_cluster.v \
  $(foreach corner,$(HANDOFF_CORNERS),monywa_cluster_$(corner).lib monywa_cluster_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),monywa_cluster_$(mode).sdc)

handoff_session = PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' HANDOFF_DIR=$(HANDOFF_DIR) DATABASE=$(HANDOFF_DATABASE) \
  FILL_CELLS='$(call config_value,FILL_CELLS)' $(1) \
  $(TIME_STAGE) $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(PROJECT_DIR)/flow/handoff.tcl

# The timing models are made from a copy of the functional constraints
# without the driving cells at the ports.
$(HANDOFF_LOGS)/views.sdc: $(FLOW_SDC)
	mkdir -p $(HANDOFF_LOGS)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/monywa_cluster_%.lib $(HANDOFF_DIR)/monywa_cluster_%.spef: $(HANDOFF_DATABASE) $(PROJECT_DIR)/flow/handoff.tcl $(HANDOFF_LOGS)/views.sdc
	$(call handoff_session,CORNER=$* VIEWS_SDC=$(HANDOFF_LOGS)/views.sdc) > $(HANDOFF_LOGS)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$*.log; exit 1; }

$(HANDOFF_DIR)/monywa_cluster.lef $(HANDOFF_DIR)/monywa_cluster.v &: $(HANDOFF_DIR)/monywa_cluster_typ.lib
	test -s $(HANDOFF_DIR)/monywa_cluster.lef -a -s $(HANDOFF_DIR)/monywa_cluster.v

# Each mode's constraints name the registers nearest the mean clock arrival,
# found with the slow corner's parasitics.
$(HANDOFF_DIR)/monywa_cluster_%.sdc: $(PROJECT_DIR)/constraints/monywa_cluster_%.sdc $(HANDOFF_DIR)/monywa_cluster_slow.spef \
  $(HANDOFF_DATABASE) $(PROJECT_DIR)/flow/handoff.tcl
	$(call handoff_session,CORNER=slow MODE=$* SDC=$< SPEF=$(HANDOFF_DIR)/monywa_cluster_slow.spef) > $(HANDOFF_LOGS)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$*.log; exit 1; }
	grep '^reference pin' $(HANDOFF_LOGS)/$*.log

$(HANDOFF_DIR)/monywa_cluster.odb: $(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/monywa_cluster.def: $(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_ECO_RESULTS)/6_final.def $@

# The GDS is the flow's own merge with the kit's cell and macro layouts, the
# one that the sign-off reads.
$(HANDOFF_DIR)/monywa_cluster.gds: $(FLOW_ECO_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# technology set-up
# A stage prediction outside its margin is recorded as it is, and only a
# comparison that cannot run stops the hand-off.
HANDOFF_TECHNOLOGY = $(HANDOFF_DIR)/technology
handoff_tie_cells = $(shell sed -n 's/^export TIE[A-Z]*_CELL_AND_PORT = \([^ ]*\).*/\1/p' $(FLOW_PLATFORM)/config.mk)
handoff_technology_files = make_platform.tcl README cells/dont_use.txt cells/scan_only.txt cells/hold_only.txt cells/clock.txt \
  setRC.tcl make_tracks.tcl sg13g2_tech.lef stage_margins.txt rc_correlation.txt stage_slack.txt

$(HANDOFF_TECHNOLOGY)/INDEX: $(FLOW_PLATFORM)/README $(PROJECT_DIR)/flow/make_platform.tcl $(PROJECT_DIR)/scripts/correlation.mk \
  $(CORR_WORK)/rc_correlation.log $(STAGE_REPORTS)
	rm -rf $(HANDOFF_TECHNOLOGY)
	mkdir -p $(HANDOFF_TECHNOLOGY)/cells
	cp $(PROJECT_DIR)/flow/make_platform.tcl $(FLOW_PLATFORM)/README $(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/make_tracks.tcl \
	  $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_TECHNOLOGY)/
	cp $(FLOW_PLATFORM)/cells/*.txt $(HANDOFF_TECHNOLOGY)/cells/
	{ echo "margins of the stage predictions in ns, as the flow's correlation rules set them"; \
	  echo '$(STAGE_MARGINS)' | sed 's/} \([0-9]\)/}\n\1/g'; } > $(HANDOFF_TECHNOLOGY)/stage_margins.txt
	grep -v '^\[' $(CORR_WORK)/rc_correlation.log | grep -E '^(rc_correlation|all nets|layer|Metal|Via|parasitics)' > $(HANDOFF_TECHNOLOGY)/rc_correlation.txt
	{ grep -h '^stage_slack: ' $(STAGE_REPORTS); $(call stage_compare,$(STAGE_MARGINS)); test $$? -le 1; } > $(HANDOFF_TECHNOLOGY)/stage_slack.txt
	cd $(HANDOFF_TECHNOLOGY) && ls $(handoff_technology_files) > /dev/null
	{ echo "technology set-up of the flow, generated from the installed kit by make_platform.tcl"; \
	  echo; \
	  echo "make_platform.tcl           the generator, as the flow runs it"; \
	  echo "README                      the generator's record of its sources and changes"; \
	  echo "cells/dont_use.txt          cells the flow never places, a comment with the reason above each group"; \
	  echo "cells/scan_only.txt         scan flops, barred in synthesis and put in by the scan swap"; \
	  echo "cells/hold_only.txt         delay cells, barred but for hold repair"; \
	  echo "cells/clock.txt             the only cells allowed on clock nets"; \
	  echo "setRC.tcl                   the layer RC table, per layer and via, and the signal and clock wire values"; \
	  echo "make_tracks.tcl             routing tracks of every layer"; \
	  echo "sg13g2_tech.lef             the flow's technology LEF, whose via rules the DEF names"; \
	  echo "stage_margins.txt           setup and hold margin of each stage's prediction, in ns, as the margins document derives them"; \
	  echo "rc_correlation.txt          the layer table against the extracted routed design"; \
	  echo "stage_slack.txt             each stage's predicted worst slack against the extracted design, and the verdict"; \
	  echo; \
	  echo "The tie cells ($(handoff_tie_cells)) and the fill cells ($(call config_value,FILL_CELLS))"; \
	  echo "are named in the synthesis script and the flow's settings, not in a generated list."; } > $@

# index of the views
$(HANDOFF_DIR)/INDEX: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_TECHNOLOGY)/INDEX
	{ echo "monywa_cluster hand-off, made by make handoff at commit $(HANDOFF_COMMIT)"; \
	  echo "from $(HANDOFF_DATABASE)"; \
	  echo "database modified $$(date -u -r $(HANDOFF_DATABASE) '+%Y-%m-%d %H:%M UTC'), sha256 $$(sha256sum $(HANDOFF_DATABASE) | cut -c1-16)"; \
	  echo; \
	  echo "monywa_cluster.odb          routed database after the ECO, in the place and route tool's own format"; \
	  echo "monywa_cluster.def          the same layout as DEF"; \
	  echo "monywa_cluster.gds          layout merged with the kit's cell and SRAM layouts"; \
	  echo "monywa_cluster.lef          abstract: outline, pins, obstructions on Metal1 to Metal5 and TopMetal1"; \
	  echo "monywa_cluster.v            netlist without fill cells, scan chains stitched"; \
	  echo "monywa_cluster_CORNER.lib   timing model of the functional mode at slow, typ and fast"; \
	  echo "monywa_cluster_CORNER.spef  parasitics by the kit's extraction rules, capacitance scaled by 1.12 (slow) and 0.88 (fast)"; \
	  echo "monywa_cluster_MODE.sdc     constraints of the func and shift modes, port budgets on named registers"; \
	  echo "technology/                 the technology set-up and its correlation record (technology/INDEX)"; \
	  echo "readback.txt                the result of reading each view back"; \
	  echo "logs/                       the sessions that wrote and read the views"; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) | sed 's/^\(.\{16\}\)[^ ]*/\1/'; } > $@

# read-back
# Each view is read once in a fresh session, as the chip would read it, and
# any failed read, or any missing cell, pin, layer or net, fails the target.
# The timing read-back writes its worst slack beside the flow's own figure
# for the same database, which the flow's timing script gives with the
# hand-off parasitics and constraints, and fails where the two differ by more
# than the tolerance. On a port path the two timers take the reference
# register's clock arrival with opposite derates (5% of up to 2.4 ns each way
# at the slow corner), so the tolerance is 0.25 ns. A lost exception or
# clock moves the worst slack by a cycle.
HANDOFF_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
HANDOFF_DIE_SIZE = $(wordlist 3,4,$(call config_value,DIE_AREA))
HANDOFF_SLACK_TOLERANCE = 0.25
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

readback_lef = TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$(1) NETLIST=$(2) DIE_SIZE='$(HANDOFF_DIE_SIZE)' \
  openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/readback_lef.tcl
readback_liberty = CORNER=$(1) LIBERTY=$(2) NETLIST=$(3) sta -exit -no_init -no_splash $(PROJECT_DIR)/scripts/readback_liberty.tcl
readback_gds = klayout -b -r $(PROJECT_DIR)/scripts/readback_gds.py -rd gds=$(1) -rd netlist=$(2) \
  -rd layers=$(HANDOFF_KIT_LAYERS) -rd die='$(HANDOFF_DIE_SIZE)'
readback_def = LEF_FILES='$(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_LEFS)' DEF=$(1) NETLIST=$(2) DIE_SIZE='$(HANDOFF_DIE_SIZE)' \
  FILL_CELLS='$(call config_value,FILL_CELLS)' openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/readback_def.tcl
readback_timing = MODE=$(1) CORNER=$(2) NETLIST=$(3) SDC=$(4) SPEF=$(or $(5),$(HANDOFF_DIR)/monywa_cluster_$(2).spef) \
  LIB_FILES='$(if $(filter slow,$(2)),$(GATE_SLOW_LIBS),$(GATE_FAST_LIBS))' FLOW_REPORT=$(HANDOFF_LOGS)/flow_timing_$(1)_$(2).rpt \
  SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) sta -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(PROJECT_DIR)/scripts/readback_timing.tcl

$(HANDOFF_LOGS)/readback_lef.log: $(HANDOFF_DIR)/monywa_cluster.lef $(HANDOFF_DIR)/monywa_cluster.v $(PROJECT_DIR)/scripts/readback_lef.tcl \
  $(PROJECT_DIR)/scripts/readback_ports.tcl
	$(call readback_lef,$<,$(HANDOFF_DIR)/monywa_cluster.v) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_LOGS)/readback_liberty_%.log: $(HANDOFF_DIR)/monywa_cluster_%.lib $(HANDOFF_DIR)/monywa_cluster.v \
  $(PROJECT_DIR)/scripts/readback_liberty.tcl $(PROJECT_DIR)/scripts/readback_ports.tcl
	$(call readback_liberty,$*,$<,$(HANDOFF_DIR)/monywa_cluster.v) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# The DEF takes the set-up's technology LEF, whose via rules it names. The
# kit's own technology LEF names them otherwise.
$(HANDOFF_LOGS)/readback_def.log: $(HANDOFF_DIR)/monywa_cluster.def $(HANDOFF_DIR)/monywa_cluster.v $(PROJECT_DIR)/scripts/readback_def.tcl
	$(call readback_def,$<,$(HANDOFF_DIR)/monywa_cluster.v) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_LOGS)/readback_gds.log: $(HANDOFF_DIR)/monywa_cluster.gds $(HANDOFF_DIR)/monywa_cluster.v $(PROJECT_DIR)/scripts/readback_gds.py
	$(call readback_gds,$<,$(HANDOFF_DIR)/monywa_cluster.v) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_LOGS)/flow_timing_%.rpt: $(HANDOFF_DATABASE) $(PROJECT_DIR)/flow/report_timing.tcl $(HANDOFF_DIR)/monywa_cluster_slow.spef \
  $(HANDOFF_DIR)/monywa_cluster_fast.spef $(HANDOFF_DIR)/monywa_cluster_func.sdc $(HANDOFF_DIR)/monywa_cluster_shift.sdc
	PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' PROJECT_SDC=$(HANDOFF_DIR)/monywa_cluster_$(call mode_of,$*).sdc \
	  DATABASE=$(HANDOFF_DATABASE) PARASITICS=$(HANDOFF_DIR)/monywa_cluster_$(call corner_of,$*).spef CORNER=$(call corner_of,$*) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(PROJECT_DIR)/flow/report_timing.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_LOGS)/readback_timing_%.log: $(HANDOFF_LOGS)/flow_timing_%.rpt $(HANDOFF_DIR)/monywa_cluster.v $(HANDOFF_DIR)/monywa_cluster_func.sdc \
  $(HANDOFF_DIR)/monywa_cluster_shift.sdc $(PROJECT_DIR)/scripts/readback_timing.tcl
	$(call readback_timing,$(call mode_of,$*),$(call corner_of,$*),$(HANDOFF_DIR)/monywa_cluster.v,$(HANDOFF_DIR)/monywa_cluster_$(call mode_of,$*).sdc) \
	  > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

.SECONDARY: $(foreach run,$(HANDOFF_TIMING),$(HANDOFF_LOGS)/flow_timing_$(run).rpt)

HANDOFF_READBACKS = $(HANDOFF_LOGS)/readback_lef.log $(HANDOFF_LOGS)/readback_def.log $(HANDOFF_LOGS)/readback_gds.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/readback_liberty_$(corner).log) \
  $(foreach run,$(HANDOFF_TIMING),$(HANDOFF_LOGS)/readback_timing_$(run).log)

# The read-backs run on the views once each has failed on its bad view.
$(HANDOFF_DIR)/readback.txt: $(HANDOFF_READBACKS)
	{ grep -h '^readback_' $(HANDOFF_READBACKS); echo; echo "on copies of the views with one fault each:"; \
	  cd $(HANDOFF_BAD) && grep '^readback_.* fail' $(addsuffix .log,$(handoff_bad_views)); } > $@
	cat $@

$(HANDOFF_READBACKS): | $(HANDOFF_BAD)/readback_fails.log

# Each read-back must fail on a view with one fault: a LEF without a pin, a
# timing model without a pin, a GDS without a port's label and with an empty
# cell, a DEF and a netlist each with a cell that no library holds,
# parasitics without a net, and constraints that name a port that the
# netlist lacks.
BREAK_VIEW = tclsh $(PROJECT_DIR)/tests/cases/break_views.tcl
handoff_bad_views = lef liberty gds def netlist parasitics constraints

$(HANDOFF_BAD)/readback_fails.log: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_LOGS)/flow_timing_func_slow.rpt \
  $(PROJECT_DIR)/tests/cases/break_views.tcl $(PROJECT_DIR)/tests/cases/break_gds.py \
  $(addprefix $(PROJECT_DIR)/scripts/,readback_lef.tcl readback_def.tcl readback_liberty.tcl readback_gds.py readback_timing.tcl readback_ports.tcl)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(BREAK_VIEW) lef_pin $(HANDOFF_DIR)/monywa_cluster.lef $(HANDOFF_BAD)/monywa_cluster.lef mem_req_valid
	$(call readback_lef,$(HANDOFF_BAD)/monywa_cluster.lef,$(HANDOFF_DIR)/monywa_cluster.v) > $(HANDOFF_BAD)/lef.log 2>&1; test $$? -eq 1
	grep -q '^  port mem_req_valid has no pin' $(HANDOFF_BAD)/lef.log
	$(BREAK_VIEW) liberty_pin $(HANDOFF_DIR)/monywa_cluster_fast.lib $(HANDOFF_BAD)/monywa_cluster_fast.lib mem_rsp_valid
	$(call readback_liberty,fast,$(HANDOFF_BAD)/monywa_cluster_fast.lib,$(HANDOFF_DIR)/monywa_cluster.v) > $(HANDOFF_BAD)/liberty.log 2>&1; test $$? -eq 1
	grep -q '^  port mem_rsp_valid has no pin' $(HANDOFF_BAD)/liberty.log
	klayout -b -r $(PROJECT_DIR)/tests/cases/break_gds.py -rd gds=$(HANDOFF_DIR)/monywa_cluster.gds -rd output=$(HANDOFF_BAD)/monywa_cluster.gds \
	  -rd label=clk_core -rd cell=sg13g2_buf_1
	$(call readback_gds,$(HANDOFF_BAD)/monywa_cluster.gds,$(HANDOFF_DIR)/monywa_cluster.v) > $(HANDOFF_BAD)/gds.log 2>&1; test $$? -eq 1
	grep -q '^  port clk_core has no label' $(HANDOFF_BAD)/gds.log
	grep -q '^  cell sg13g2_buf_1 of the netlist has an empty layout' $(HANDOFF_BAD)/gds.log
	$(BREAK_VIEW) def_cell $(HANDOFF_DIR)/monywa_cluster.def $(HANDOFF_BAD)/monywa_cluster.def sg13g2_nand2_1
	$(call readback_def,$(HANDOFF_BAD)/monywa_cluster.def,$(HANDOFF_DIR)/monywa_cluster.v) > $(HANDOFF_BAD)/def.log 2>&1; test $$? -eq 1
	grep -q 'unknown library cell referenced (sg13g2_nand2_1_missing)' $(HANDOFF_BAD)/def.log
	$(BREAK_VIEW) netlist_cell $(HANDOFF_DIR)/monywa_cluster.v $(HANDOFF_BAD)/monywa_cluster.v sg13g2_nand2_1
	$(call readback_timing,func,slow,$(HANDOFF_BAD)/monywa_cluster.v,$(HANDOFF_DIR)/monywa_cluster_func.sdc) > $(HANDOFF_BAD)/netlist.log 2>&1; test $$? -eq 1
	grep -q 'readback_timing fail func slow: the netlist does not link' $(HANDOFF_BAD)/netlist.log
	$(BREAK_VIEW) spef_net $(HANDOFF_DIR)/monywa_cluster_slow.spef $(HANDOFF_BAD)/monywa_cluster_slow.spef
	$(call readback_timing,func,slow,$(HANDOFF_DIR)/monywa_cluster.v,$(HANDOFF_DIR)/monywa_cluster_func.sdc,$(HANDOFF_BAD)/monywa_cluster_slow.spef) \
	  > $(HANDOFF_BAD)/parasitics.log 2>&1; test $$? -eq 1
	grep -q '^  parasitics: the net of .* is unannotated' $(HANDOFF_BAD)/parasitics.log
	$(BREAK_VIEW) sdc_port $(HANDOFF_DIR)/monywa_cluster_func.sdc $(HANDOFF_BAD)/monywa_cluster_func.sdc mem_req_valid
	$(call readback_timing,func,slow,$(HANDOFF_DIR)/monywa_cluster.v,$(HANDOFF_BAD)/monywa_cluster_func.sdc) > $(HANDOFF_BAD)/constraints.log 2>&1; test $$? -eq 1
	grep -q "^  constraints: Warning.*mem_req_valid_missing' not found" $(HANDOFF_BAD)/constraints.log
	cd $(HANDOFF_BAD) && grep -h '^  \|^readback_' $(addsuffix .log,$(handoff_bad_views)) > $@.new
	echo "each read-back fails on a view with one fault, as it should" >> $@.new
	mv $@.new $@
	cat $@

.PHONY: handoff handoff-readback handoff-readback-fails
handoff: $(HANDOFF_DIR)/INDEX $(HANDOFF_DIR)/readback.txt

handoff-readback: $(HANDOFF_DIR)/readback.txt

handoff-readback-fails: $(HANDOFF_BAD)/readback_fails.log
