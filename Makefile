SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/monywa_cluster.toml
BUILD := build

include flow/flow.mk
include scripts/gate.mk scripts/correlation.mk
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
# Each own check must fail on its bad input first, then pass on the design
# unless signoff/pending lists its key with a figure.
ci: ci-function ci-flow ci-early ci-own

ci-function: function

ci-flow: eco placed-report flow-gate-fails flow-gate

ci-early: early

ci-own: check-floorplan-fails check-clock-insertion-fails equivalence-fails four-state-fails scan-shift-fails \
  rc-correlation-fails stage-slack-fails rc-correlation stage-slack
	$(PENDING) floorplan -- $(MAKE) --no-print-directory check-floorplan
	$(PENDING) clock_insertion -- $(MAKE) --no-print-directory check-clock-insertion
	$(PENDING) equivalence -- $(MAKE) --no-print-directory equivalence
	$(PENDING) four_state -- $(MAKE) --no-print-directory four-state
	$(PENDING) scan_shift -- $(MAKE) --no-print-directory scan-shift

# whole sign-off from a clean build, the hand-off views and the own checks
signoff: eco handoff ci-own
	signoff run $(SIGNOFF_CONFIG) -j 6 --record --out $(BUILD)/signoff.full
