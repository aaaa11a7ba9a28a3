CORR_BUILD ?= build/corr
CORR_WORK := $(abspath $(CORR_BUILD))
CORR_THREADS ?= 4

# routed designs
# The RC correlation reads the design of record, the final design after the
# ECO, from the DEF that the sign-off reads. The stage predictions are held
# against the routed design that the stages led to, before the ECO changes
# its netlist.
CORR_ROUTED = $(FLOW_ECO_RESULTS)/6_final.odb
CORR_DEF = $(FLOW_ECO_RESULTS)/6_final.def
STAGE_ROUTED = $(FLOW_RESULTS)/6_final.odb
STAGE_DEF = $(FLOW_RESULTS)/6_final.def
CORR_TABLE = $(FLOW_PLATFORM)/setRC.tcl
CORR_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)

# parasitic corners
# The sign-off extracts once at nominal and scales every capacitance by 1.12
# at its slow corner and by 0.88 at its fast corner (the capacitance unit of
# its parasitics files). Its own files are read where a sign-off run has
# extracted the design of record since the flow wrote it. Otherwise openroad
# extracts with the set-up's rules, which gives the sign-off's nominal file,
# and the corners are scaled from it the same way.
CORR_SCALES = slow 1.12 fast 0.88
corr_latest = $(firstword $(shell ls -t $(PROJECT_DIR)/build/signoff.*/parasitics/$(1)*.spef \
  $(FLOW_WORK)/signoff.*/parasitics/$(1)*.spef 2>/dev/null))
corr_newer = $(if $(1),$(shell test '$(1)' -nt $(CORR_DEF) && echo '$(1)'))
CORR_SIGNOFF_SLOW := $(call corr_newer,$(call corr_latest,slow))
CORR_SIGNOFF_FAST := $(call corr_newer,$(call corr_latest,fast))
ifneq ($(and $(CORR_SIGNOFF_SLOW),$(CORR_SIGNOFF_FAST)),)
CORR_SLOW_SPEF = $(CORR_SIGNOFF_SLOW)
CORR_FAST_SPEF = $(CORR_SIGNOFF_FAST)
else
CORR_SLOW_SPEF = $(CORR_WORK)/routed_slow.spef
CORR_FAST_SPEF = $(CORR_WORK)/routed_fast.spef
endif
STAGE_SLOW_SPEF = $(CORR_WORK)/stage_routed_slow.spef
STAGE_FAST_SPEF = $(CORR_WORK)/stage_routed_fast.spef

rc_env = LEF_FILES='$(CORR_LEFS)' RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules CORNER_SCALES='$(CORR_SCALES)'
rc_extract = env $(rc_env) DEF_FILE=$(1) EXTRACTED_SPEF=$(2) EXTRACT_ONLY=1 \
  openroad -exit -no_init -threads $(CORR_THREADS) $(PROJECT_DIR)/scripts/rc_correlation.tcl

$(CORR_WORK)/routed.spef: $(CORR_ROUTED) $(PROJECT_DIR)/scripts/rc_correlation.tcl
	mkdir -p $(CORR_WORK)
	test -f $(CORR_DEF) || { echo "the flow has written no $(CORR_DEF)"; exit 1; }
	$(call rc_extract,$(CORR_DEF),$@) > $(CORR_WORK)/routed_extraction.log 2>&1 || { tail -20 $(CORR_WORK)/routed_extraction.log; exit 1; }

$(CORR_WORK)/stage_routed.spef: $(STAGE_ROUTED) $(PROJECT_DIR)/scripts/rc_correlation.tcl
	mkdir -p $(CORR_WORK)
	test -f $(STAGE_DEF) || { echo "the flow has written no $(STAGE_DEF)"; exit 1; }
	$(call rc_extract,$(STAGE_DEF),$@) > $(CORR_WORK)/stage_extraction.log 2>&1 || { tail -20 $(CORR_WORK)/stage_extraction.log; exit 1; }

$(CORR_WORK)/routed_%.spef: $(CORR_WORK)/routed.spef
	test -s $@

$(CORR_WORK)/stage_routed_%.spef: $(CORR_WORK)/stage_routed.spef
	test -s $@

# layer RC table against extraction
# Each corner of the table is judged against the parasitics of that corner.
rc_correlation = env $(rc_env) LIBERTY_FILE=$(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  DEF_FILE=$(CORR_DEF) RC_TABLE=$(1) SPEF_FILES="$(2)" \
  openroad -exit -no_init -threads $(CORR_THREADS) $(PROJECT_DIR)/scripts/rc_correlation.tcl

$(CORR_WORK)/rc_correlation.log: $(CORR_ROUTED) $(CORR_TABLE) $(CORR_SLOW_SPEF) $(CORR_FAST_SPEF) $(PROJECT_DIR)/scripts/rc_correlation.tcl
	mkdir -p $(CORR_WORK)
	$(call rc_correlation,$(CORR_TABLE),slow=$(CORR_SLOW_SPEF) fast=$(CORR_FAST_SPEF)) > $@.new 2>&1; \
	  test $$? -le 1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

.PHONY: rc-correlation rc-correlation-fails
rc-correlation: $(CORR_WORK)/rc_correlation.log
	$(PENDING) rc_correlation -- grep -v '^\[' $<

# The good case is a table of the values that extraction gave, and it must
# pass. The bad case is that table with the capacitance of the layer that
# carries most wire raised by 10%, and that layer alone must fail. Both read
# the parasitics of the run above.
rc-correlation-fails: $(CORR_WORK)/rc_correlation.log
	corner=$$(sed -n 's/^extracted_rc \([a-z]*\) .*/\1/p' $< | head -1); \
	spef=$$(sed -n "s/^parasitics of $$corner: //p" $<); \
	layer=$$(awk '$$3 == "um" && $$2 > most { most = $$2; layer = $$1 } END { print layer }' $<); \
	test -n "$$corner" -a -n "$$spef" -a -n "$$layer" || { echo "no extracted values in $<"; exit 1; }; \
	sed -n "s/^extracted_rc $$corner //p" $< > $(CORR_WORK)/table_extracted.tcl; \
	awk -v layer=$$layer '$$3 == layer { $$7 = sprintf("%.5E", $$7 * 1.10) } { print }' \
	  $(CORR_WORK)/table_extracted.tcl > $(CORR_WORK)/table_raised.tcl; \
	$(call rc_correlation,$(CORR_WORK)/table_extracted.tcl,$$corner=$$spef) > $(CORR_WORK)/rc_correlation_good.log 2>&1; \
	test $$? -eq 0 || { tail -5 $(CORR_WORK)/rc_correlation_good.log; exit 1; }; \
	$(call rc_correlation,$(CORR_WORK)/table_raised.tcl,$$corner=$$spef) > $(CORR_WORK)/rc_correlation_bad.log 2>&1; \
	test $$? -eq 1 || { tail -5 $(CORR_WORK)/rc_correlation_bad.log; exit 1; }; \
	grep -h '^rc_correlation ' $(CORR_WORK)/rc_correlation_good.log $(CORR_WORK)/rc_correlation_bad.log; \
	grep -q '^rc_correlation pass ' $(CORR_WORK)/rc_correlation_good.log && \
	grep -Eq "^rc_correlation fail 1 of .* $$corner $$layer R [0-9.]+ C 0\.9[01][0-9]" $(CORR_WORK)/rc_correlation_bad.log
	@echo "the RC correlation passes a table of the extracted values and fails it with one layer 10% off, as it should"

# stage predictions
# Each stage's database is timed as that stage saw it, with the wire
# estimates that the flow's stages use (the tool settings' layer parasitics
# file where they name one, else the layer table) at the table's slow and
# fast values, and the routed one with its parasitics at the sign-off's
# corners.
STAGE_ESTIMATES = $(or $(LAYER_PARASITICS_FILE),$(CORR_TABLE))
stage_time = env SLOW_LIB_FILES='$(GATE_SLOW_LIBS)' FAST_LIB_FILES='$(GATE_FAST_LIBS)' SDC_FILE=$(FLOW_SDC) \
  PLATFORM_DIR=$(FLOW_PLATFORM) RC_TABLE=$(STAGE_ESTIMATES) SLOW_SPEF=$(STAGE_SLOW_SPEF) FAST_SPEF=$(STAGE_FAST_SPEF) ODB_FILE=$(1) \
  $(OPENROAD_EXE) -exit -no_init -threads $(CORR_THREADS) $(PROJECT_DIR)/scripts/stage_slack.tcl \
  > $(2).new 2>&1 || { tail -20 $(2).new; exit 1; }; mv $(2).new $(2)

$(CORR_WORK)/stage_3_place.rpt: $(FLOW_RESULTS)/3_place.odb $(PROJECT_DIR)/scripts/stage_slack.tcl $(CORR_TABLE) $(STAGE_ESTIMATES) $(FLOW_SDC)
	mkdir -p $(CORR_WORK)
	$(call stage_time,$<,$@)

$(CORR_WORK)/stage_4_cts.rpt: $(FLOW_RESULTS)/4_cts.odb $(PROJECT_DIR)/scripts/stage_slack.tcl $(CORR_TABLE) $(STAGE_ESTIMATES) $(FLOW_SDC)
	mkdir -p $(CORR_WORK)
	$(call stage_time,$<,$@)

# The global routes are written by the routing stage.
$(CORR_WORK)/stage_5_1_grt.rpt: $(FLOW_RESULTS)/5_route.odb $(PROJECT_DIR)/scripts/stage_slack.tcl $(CORR_TABLE) $(STAGE_ESTIMATES) $(FLOW_SDC)
	mkdir -p $(CORR_WORK)
	$(call stage_time,$(FLOW_RESULTS)/5_1_grt.odb,$@)

$(CORR_WORK)/stage_6_final.rpt: $(STAGE_ROUTED) $(STAGE_SLOW_SPEF) $(STAGE_FAST_SPEF) $(PROJECT_DIR)/scripts/stage_slack.tcl $(FLOW_SDC)
	mkdir -p $(CORR_WORK)
	$(call stage_time,$<,$@)

# Setup and hold margins of each stage in ns, as the margins document
# derives them, hold for the slow and the fast corner. Placement predicts no
# hold, since hold repair follows the tree.
STAGE_MARGINS = 3_place { setup 1.10 hold { slow - fast - } } 4_cts { setup 0.45 hold { slow 0.26 fast 0.16 } } \
  5_1_grt { setup 0.45 hold { slow 0.26 fast 0.16 } }
STAGE_REPORTS = $(foreach stage,3_place 4_cts 5_1_grt 6_final,$(CORR_WORK)/stage_$(stage).rpt)
stage_compare = env STAGE_REPORTS='$(STAGE_REPORTS)' FINAL_STAGE=6_final STAGE_MARGINS='$(1)' \
  tclsh $(PROJECT_DIR)/scripts/stage_slack.tcl

.PHONY: stage-slack stage-slack-fails
stage-slack: $(STAGE_REPORTS)
	grep -h '^stage_slack: ' $(STAGE_REPORTS)
	$(PENDING) stage_slack -- $(call stage_compare,$(STAGE_MARGINS))

# The bad case has every margin at zero, and must fail. Margins for a stage
# without a report must stop the comparison.
STAGE_MARGINS_ZERO = 3_place { setup 0 hold - } 4_cts { setup 0 hold 0 } 5_1_grt { setup 0 hold 0 }

stage-slack-fails: $(STAGE_REPORTS)
	$(call stage_compare,$(STAGE_MARGINS_ZERO)) > $(CORR_WORK)/stage_slack_bad.log 2>&1; \
	  test $$? -eq 1 || { cat $(CORR_WORK)/stage_slack_bad.log; exit 1; }
	grep '^stage_slack fail ' $(CORR_WORK)/stage_slack_bad.log
	$(call stage_compare,$(STAGE_MARGINS) 2_floorplan { setup 1.10 hold - }) > $(CORR_WORK)/stage_slack_missing.log 2>&1; \
	  test $$? -eq 2 || { cat $(CORR_WORK)/stage_slack_missing.log; exit 1; }
	grep -q '^stage_slack: no report of stage 2_floorplan' $(CORR_WORK)/stage_slack_missing.log
	@echo "the stage slack comparison fails at zero margins and stops without a stage's report, as it should"
