SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/monywa_cluster.toml
BUILD := build

include flow/flow.mk
include scripts/gate.mk scripts/correlation.mk
include flow/handoff.mk
include tools/installed.mk tools/equivalence.mk tools/simulation.mk
-include model/model.mk

.PHONY: all bench function ci ci-function ci-flow ci-early ci-own signoff
all: eco

# bench on the RTL, as the sign-off command runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff.bench

# bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff.function

# continuous integration
# The function checks and the flow run side by side, then the checks of the
# layout run side by side. Each own check must fail on its bad input, and
# pass on the design unless signoff/pending lists its key with a figure.
CI_JOBS ?= 4
.PHONY: ci-layout own-floorplan own-clock-insertion own-equivalence own-four-state own-scan-shift

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-function ci-layout

ci-function: function

ci-flow: eco placed-report flow-gate-fails flow-gate

ci-layout: ci-flow
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-early ci-own

ci-early: early

ci-own: own-floorplan own-clock-insertion own-equivalence own-four-state own-scan-shift \
  rc-correlation-fails stage-slack-fails rc-correlation stage-slack

own-floorplan: check-floorplan-fails
	$(PENDING) floorplan -- $(MAKE) --no-print-directory check-floorplan

own-clock-insertion: check-clock-insertion-fails
	$(PENDING) clock_insertion -- $(MAKE) --no-print-directory check-clock-insertion

own-equivalence: equivalence-fails
	$(PENDING) equivalence -- $(MAKE) --no-print-directory equivalence

own-four-state: four-state-fails
	$(PENDING) four_state -- $(MAKE) --no-print-directory four-state

own-scan-shift: scan-shift-fails
	$(PENDING) scan_shift -- $(MAKE) --no-print-directory scan-shift

# whole sign-off from a clean build, the hand-off views and the own checks
# Once the flow has written the layout, the three run side by side.
SIGNOFF_JOBS ?= 8
.PHONY: signoff-run

signoff: eco
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-run handoff ci-own

signoff-run: eco
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff.full
