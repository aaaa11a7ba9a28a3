PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= build/flow
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_THREADS ?= 8
FLOW_CORES ?= 2
export PROJECT_DIR FLOW_WORK

include $(PROJECT_DIR)/tools/tools.mk

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/monywa_cluster/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/monywa_cluster/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/monywa_cluster/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_PLATFORM = $(FLOW_WORK)/platform
FLOW_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLOW_SDC = $(PROJECT_DIR)/constraints/monywa_cluster_func.sdc
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) NUM_CORES_PARAMETER=$(FLOW_CORES)

# RTL files as the design description lists them
FLOW_RTL = $(if $(wildcard $(PROJECT_DIR)/design.json), \
  $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)), \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# stage inputs
# A stage runs again when the content of one of its inputs changes. Each
# stage's inputs and settings are summed into a file that is rewritten only
# when the sums differ, and the stage depends on that file, so a stage whose
# result comes out the same leaves the next one alone.
flow_config = awk -v parts='$(1)' 'BEGIN { split(parts, list, " "); for (i in list) wanted[list[i]] = 1 } \
  /^\# [a-z][a-z ]*$$/ { part = substr($$0, 3); gsub(/ /, "_", part) } part in wanted' $(PROJECT_DIR)/flow/config.mk

platform_inputs = $(PROJECT_DIR)/flow/make_platform.tcl \
  $(shell find $(FLOW_HOME)/platforms/ihp-sg13g2 -type f | sort) \
  $(foreach macro,$(FLOW_MACROS),$(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/*/$(macro)*)))
synth_inputs = $(FLOW_STAMPS)/platform.sum $(FLOW_RTL) $(FLOW_SDC) $(SYNTHESIS_SCRIPT) $(PROJECT_DIR)/tools/tools.mk
synth_settings = cores $(FLOW_CORES)
synth_config = design libraries
floorplan_inputs = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_SDC) $(FLOW_STAMPS)/platform.sum \
  $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl scan_swap.tcl pins.tcl macros.tcl regions.tcl pdn.tcl global_route.tcl)
floorplan_config = design libraries floorplan
place_inputs = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(LAYER_PARASITICS_FILE) \
  $(addprefix $(PROJECT_DIR)/flow/,global_place_post.tcl sram_capture.tcl scan_stitch.tcl scan_enable.tcl resize.tcl keep_in_halves.tcl)
place_config = design libraries placement
cts_inputs = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) $(PROJECT_DIR)/flow/cts.tcl $(LAYER_PARASITICS_FILE) \
  $(PROJECT_DIR)/flow/shadow_hold.tcl $(PROJECT_DIR)/flow/scan_enable.tcl
cts_config = design libraries clock_tree margins
route_inputs = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(PROJECT_DIR)/flow/global_route.tcl $(LAYER_PARASITICS_FILE) \
  $(PROJECT_DIR)/flow/macro_diodes.tcl
route_config = design libraries margins routing
final_inputs = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
final_config = design libraries routing
eco_scripts = $(FLOW_SDC) $(PROJECT_DIR)/flow/eco.tcl \
  $(PROJECT_DIR)/flow/sample_skew.tcl $(PROJECT_DIR)/flow/delay_move.tcl $(PROJECT_DIR)/flow/setup_swap.tcl $(PROJECT_DIR)/flow/setup_resize.tcl $(PROJECT_DIR)/flow/hold_swap.tcl \
  $(PROJECT_DIR)/flow/setup_upsize.tcl $(PROJECT_DIR)/flow/hold_slower.tcl $(PROJECT_DIR)/flow/hold_pin_delay.tcl \
  $(PROJECT_DIR)/flow/shadow_hold.tcl $(PROJECT_DIR)/flow/slide_room.tcl $(PROJECT_DIR)/scripts/parasitic_corners.tcl
eco_inputs = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(eco_scripts)
eco_config = design libraries margins routing eco
eco_parasitics_inputs = $(FLOW_WORK)/results/ihp-sg13g2/monywa_cluster/eco_pass2/6_final.def $(PROJECT_DIR)/signoff/monywa_cluster.toml
eco_last_inputs = $(FLOW_STAMPS)/eco_parasitics.sum $(FLOW_WORK)/results/ihp-sg13g2/monywa_cluster/eco_pass2/6_final.def $(eco_scripts)
eco_last_config = $(eco_config)

# The sums are written under a name of the shell's own, so that checks that
# run side by side and each look at the stamps do not write one file.
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $($*_inputs) | sed 's|  $(PROJECT_DIR)/|  |'; \
	  $(if $($*_config),$(call flow_config,$($*_config));) \
	  echo '$($*_settings)'; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$* inputs changed"; fi

.PHONY: FORCE
FORCE:

# technology set-up
$(FLOW_PLATFORM)/README: $(FLOW_STAMPS)/platform.sum
	tclsh $(PROJECT_DIR)/flow/make_platform.tcl $(FLOW_PLATFORM)

# synthesis
$(FLOW_STAMPS)/synth.sum: $(FLOW_PLATFORM)/README

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
	  DESIGN_NAME=monywa_cluster NUM_CORES=$(FLOW_THREADS) MACROS='$(FLOW_MACROS)' \
	  VERILOG_FILES='$(FLOW_RTL)' TOP_PARAMETERS='NUM_CORES $(FLOW_CORES)' \
	  SDC_FILE=$(FLOW_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS) > $(FLOW_LOGS)/1_1_synthesis.log 2>&1 || { tail -40 $(FLOW_LOGS)/1_1_synthesis.log; exit 1; }
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# cells by unit, from a synthesis that keeps every module
$(FLOW_WORK)/units/synth_units.txt: $(FLOW_STAMPS)/synth.sum
	mkdir -p $(FLOW_WORK)/units
	PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(FLOW_WORK)/units REPORTS_DIR=$(FLOW_WORK)/units \
	  DESIGN_NAME=monywa_cluster NUM_CORES=$(FLOW_THREADS) MACROS='$(FLOW_MACROS)' \
	  VERILOG_FILES='$(FLOW_RTL)' TOP_PARAMETERS='NUM_CORES $(FLOW_CORES)' SYNTH_UNITS=1 \
	  SDC_FILE=$(FLOW_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS) > $(FLOW_WORK)/units/synthesis.log 2>&1 || { tail -40 $(FLOW_WORK)/units/synthesis.log; exit 1; }

.PHONY: synth-units
synth-units: $(FLOW_WORK)/units/synth_units.txt

# floorplan: outline, scan swap, pins, macros, keep-outs, regions, rows, grid
$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# placement, then the placed database as DEF
$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sum
	$(ORFS) do-place

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/3_6_write_def.log 2>&1

# placed timing at the slow corner, and a picture
$(FLOW_REPORTS)/3_placed_timing.rpt: $(FLOW_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/report_placed.tcl $(FLOW_SDC)
	PLATFORM_DIR=$(FLOW_PLATFORM) RESULTS_DIR=$(FLOW_RESULTS) MACROS='$(FLOW_MACROS)' PROJECT_SDC=$(FLOW_SDC) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/report_placed.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

# The picture is cut to 800 pixels and 64 colours, small enough for the
# run records.
$(FLOW_WORK)/placed.png: $(FLOW_RESULTS)/3_place.def $(PROJECT_DIR)/flow/save_image.tcl
	PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' DEF_FILE=$< IMAGE_FILE=$(FLOW_WORK)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(PROJECT_DIR)/flow/save_image.tcl > $(FLOW_LOGS)/3_7_image.log 2>&1
	convert $(FLOW_WORK)/placed_full.png -resize 800x -colors 64 PNG8:$@

# clock tree, with timing repair behind it
$(FLOW_STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(ORFS) do-cts

# global and detailed routing, antenna repair and fill cells
$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sum
	$(ORFS) do-route

# routed database, DEF, netlist and parasitics
$(FLOW_STAMPS)/final.sum: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sum
	$(ORFS) do-final

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# ECO on the routed database
# The last setup, hold and slew misses are repaired on the routed database,
# and the result is routed again and written as the final design of its own
# variant. It runs after every routing, also when there is nothing to
# repair.
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/monywa_cluster/eco
FLOW_ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/monywa_cluster/eco
FLOW_ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/monywa_cluster/eco
config_value = $(shell sed -n 's/^export $(1) = //p' $(PROJECT_DIR)/flow/config.mk)
TIME_STAGE = time -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

$(FLOW_STAMPS)/eco.sum: $(FLOW_RESULTS)/6_final.odb

# The ECO runs three times. Its repairs are judged on the parasitics that it
# read before them, and the nets that it changes keep their old wires until
# it routes them again, so the second pass reads the first pass's routed
# result extracted afresh and mends what the first left (flow_run38: hold
# -0.139 ns after one pass, -0.104 ns after the second, at a counter's check
# bit whose delay cell the first pass had taken out for setup on its
# estimate). The first two passes extract the routed design with the kit's
# rules. The third reads the sign-off's own parasitics of the second pass's
# result, which the sign-off command extracts from that design's DEF, so
# that its last moves aim at the figures that the sign-off judges: on
# flow_run56 the ECO's own extraction read setup at -0.34 ns where the
# sign-off read -0.23 ns.
eco_pass = PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' PROJECT_SDC=$(FLOW_SDC) \
  ROUTED_DB=$(1) ECO_DB=$(2) ECO_SPEF=$(4) ECO_REPORT=$(3) REPORTS_DIR=$(FLOW_ECO_REPORTS) \
  $(foreach name,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ECO_HOLD_MARGIN FILL_CELLS,$(name)='$(call config_value,$(name))') \
  $(TIME_STAGE) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/eco.tcl \
  > $(FLOW_ECO_LOGS)/$(3).log 2>&1 || { tail -30 $(FLOW_ECO_LOGS)/$(3).log; exit 1; }

# The second pass's result is also written as DEF, under the name that the
# sign-off's configuration reads from the folder given as its layout. The
# sign-off's extraction runs again only when that DEF's content changes,
# and the third pass when the DEF, the extraction or the scripts change.
FLOW_ECO_PASS2 = $(FLOW_WORK)/results/ihp-sg13g2/monywa_cluster/eco_pass2
$(FLOW_ECO_PASS2)/6_final.def: $(FLOW_STAMPS)/eco.sum $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FLOW_ECO_RESULTS) $(FLOW_ECO_LOGS) $(FLOW_ECO_REPORTS) $(@D)
	$(call eco_pass,$(FLOW_RESULTS)/6_final.odb,$(FLOW_ECO_RESULTS)/6_0_pass1.odb,6_0_eco_pass1,)
	$(call eco_pass,$(FLOW_ECO_RESULTS)/6_0_pass1.odb,$(FLOW_ECO_RESULTS)/6_0_pass2.odb,6_0_eco_pass2,)
	ODB_FILE=$(FLOW_ECO_RESULTS)/6_0_pass2.odb DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_ECO_LOGS)/6_0_pass2_def.log 2>&1

$(FLOW_STAMPS)/eco_parasitics.sum: $(FLOW_ECO_PASS2)/6_final.def

FLOW_ECO_SPEF = $(FLOW_WORK)/signoff.parasitics/parasitics/slow_1p08V_125C.spef
$(FLOW_ECO_SPEF): $(FLOW_STAMPS)/eco_parasitics.sum
	cd $(PROJECT_DIR) && signoff run signoff/monywa_cluster.toml --only parasitics -D layout=$(FLOW_ECO_PASS2) \
	  --out $(FLOW_WORK)/signoff.parasitics > $(FLOW_ECO_LOGS)/6_0_parasitics.log 2>&1 || { tail -20 $(FLOW_ECO_LOGS)/6_0_parasitics.log; exit 1; }
	test -s $@

$(FLOW_STAMPS)/eco_last.sum: $(FLOW_ECO_SPEF)

$(FLOW_ECO_RESULTS)/6_1_fill.odb: $(FLOW_STAMPS)/eco_last.sum
	$(call eco_pass,$(FLOW_ECO_RESULTS)/6_0_pass2.odb,$@,6_0_eco,$(FLOW_ECO_SPEF))
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO_RESULTS)/5_route.sdc

$(FLOW_ECO_RESULTS)/6_final.odb: $(FLOW_ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# the shadow phase: mean insertion delays of clk_core and clk_shadow within
# 0.1 ns at the slow and the fast corner, on the clock tree's database
INSERTION_LIMIT ?= 0.1
clock_insertion = PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' PROJECT_SDC=$(FLOW_SDC) \
  DATABASE=$(1) CORNER=$(2) INSERTION_LIMIT=$(3) \
  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/scripts/clock_insertion.tcl

.PHONY: check-clock-insertion check-clock-insertion-fails
check-clock-insertion: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_insertion,$<,slow,$(INSERTION_LIMIT)) > $(FLOW_REPORTS)/clock_insertion_slow.rpt 2>&1 || { grep "clock insertion" $(FLOW_REPORTS)/clock_insertion_slow.rpt; exit 1; }
	$(call clock_insertion,$<,fast,$(INSERTION_LIMIT)) > $(FLOW_REPORTS)/clock_insertion_fast.rpt 2>&1 || { grep "clock insertion" $(FLOW_REPORTS)/clock_insertion_fast.rpt; exit 1; }
	grep -h "clock insertion" $(FLOW_REPORTS)/clock_insertion_slow.rpt $(FLOW_REPORTS)/clock_insertion_fast.rpt

# The bad case is a copy of the tree with four more buffers at the root of
# clk_shadow, about 0.5 ns at the slow corner, and the check must fail on it.
check-clock-insertion-fails: $(FLOW_RESULTS)/4_cts.odb
	mkdir -p $(FLOW_WORK)/checks
	PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' PROJECT_SDC=$(FLOW_SDC) DATABASE=$< BAD_DATABASE=$(FLOW_WORK)/checks/cts_late_shadow.odb \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_DIR)/tests/cases/late_shadow_tree.tcl > $(FLOW_WORK)/checks/late_shadow_tree.log 2>&1
	$(call clock_insertion,$(FLOW_WORK)/checks/cts_late_shadow.odb,slow,$(INSERTION_LIMIT)) > $(FLOW_WORK)/checks/clock_insertion_bad.log 2>&1; test $$? -eq 1
	grep -q "clock insertion: FAIL" $(FLOW_WORK)/checks/clock_insertion_bad.log
	@echo "the clock insertion check fails on a tree with a late clk_shadow root as it should"

# timing of the routed design before and after the ECO, one corner a session
.PHONY: route-timing eco-timing
stage_timing = $(foreach corner,slow fast,PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' PROJECT_SDC=$(FLOW_SDC) \
  DATABASE=$(1) PARASITICS=extraction CORNER=$(corner) \
  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_DIR)/flow/report_timing.tcl > $(2)_$(corner).rpt 2>&1 \
  || { tail -20 $(2)_$(corner).rpt; exit 1; };) grep -h WNS $(2)_slow.rpt $(2)_fast.rpt

route-timing: $(FLOW_RESULTS)/6_final.odb
	$(call stage_timing,$<,$(FLOW_REPORTS)/6_final_timing)

eco-timing: $(FLOW_ECO_RESULTS)/6_final.odb
	$(call stage_timing,$<,$(FLOW_WORK)/reports/ihp-sg13g2/monywa_cluster/eco/6_final_timing)

.PHONY: platform synth floorplan place placed-report early cts route final gds eco
platform: $(FLOW_PLATFORM)/README
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.def
placed-report: $(FLOW_REPORTS)/3_placed_timing.rpt $(FLOW_WORK)/placed.png

# picture of the final design
$(FLOW_WORK)/routed.png: $(FLOW_ECO_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/save_image.tcl
	PLATFORM_DIR=$(FLOW_PLATFORM) MACROS='$(FLOW_MACROS)' DEF_FILE=$(FLOW_ECO_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_WORK)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(PROJECT_DIR)/flow/save_image.tcl > $(FLOW_WORK)/logs/ihp-sg13g2/monywa_cluster/eco/6_2_image.log 2>&1
	convert $(FLOW_WORK)/routed_full.png -resize 800x -colors 64 PNG8:$@

.PHONY: routed-picture
routed-picture: $(FLOW_WORK)/routed.png
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
eco: $(FLOW_ECO_RESULTS)/6_final.gds

# constraints and taps before routing, on the placed design
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(PROJECT_DIR)/signoff/monywa_cluster.toml --early $< --out $(FLOW_WORK)/signoff.early

# standard-cell density by region and by bin, at placement, after the tree
# stage and after the ECO, for the plan's placement utilization bound
.PHONY: density
density_map = REACH='$(call config_value,CORE_REGION_REACH)' DATABASE=$(1) $(OPENROAD_EXE) -exit -no_init $(PROJECT_DIR)/scripts/density_map.tcl > $(2) 2>&1 || { tail -5 $(2); exit 1; }
density: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_ECO_RESULTS)/6_final.odb
	$(call density_map,$(FLOW_RESULTS)/3_place.odb,$(FLOW_REPORTS)/density_placed.rpt)
	$(call density_map,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_REPORTS)/density_cts.rpt)
	$(call density_map,$(FLOW_ECO_RESULTS)/6_final.odb,$(FLOW_WORK)/reports/ihp-sg13g2/monywa_cluster/eco/density_final.rpt)
	grep -h "^database\|^region" $(FLOW_REPORTS)/density_placed.rpt $(FLOW_REPORTS)/density_cts.rpt \
	  $(FLOW_WORK)/reports/ihp-sg13g2/monywa_cluster/eco/density_final.rpt

# the project's floorplan and scan check, and its check on a bad input
.PHONY: check-floorplan check-floorplan-fails
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)

check-floorplan: $(FLOW_RESULTS)/3_place.def
	tclsh $(PROJECT_DIR)/scripts/check_floorplan.tcl $< $(PROJECT_DIR)/flow/config.mk $(FLOW_LEFS)

# The bad case has a tag macro turned the wrong way, a link pin on the south
# edge and a register left without scan, and each must be named.
check-floorplan-fails: $(FLOW_PLATFORM)/README
	tclsh $(PROJECT_DIR)/scripts/check_floorplan.tcl $(PROJECT_DIR)/tests/cases/floorplan_bad.def \
	  $(PROJECT_DIR)/flow/config.mk $(FLOW_LEFS) > $(FLOW_WORK)/floorplan_bad.log; test $$? -eq 1
	grep -q "u_core0.u_icache.u_tag_ram.u_macro is turned N, not W" $(FLOW_WORK)/floorplan_bad.log
	grep -q "port mem_req_valid .* is not on the north side" $(FLOW_WORK)/floorplan_bad.log
	grep -q "sg13g2_dfrbpq_1) is a register without scan" $(FLOW_WORK)/floorplan_bad.log
	@echo "the floorplan check fails on tests/cases/floorplan_bad.def as it should"
