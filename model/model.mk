MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_SOURCE)/../build/model
MODEL_THREADS ?= 3
MODEL_TIME_LIMIT ?= 300

# run name, model, constants
MODEL_RUNS := \
  link_transfer:link:PROGRAMS=0,ERRORS_PER_CORE=1,RESETS=1,STOPS=1,CONFIG_PACKETS=0 \
  link_errors:link:PROGRAMS=0,ERRORS_PER_CORE=2,RESETS=0,STOPS=0,CONFIG_PACKETS=0 \
  link_config:link:PROGRAMS=1,ERRORS_PER_CORE=1,RESETS=1,STOPS=1,CONFIG_PACKETS=2 \
  pipeline:pipeline:LATENCY=1 \
  pipeline_latency:pipeline:LATENCY=3

# seeded faults, each of which must be found
MODEL_FAULT_RUNS := \
  link_fault1:link:PROGRAMS=1,CONFIG_PACKETS=2,FAULT=1 \
  link_fault2:link:PROGRAMS=0,CONFIG_PACKETS=0,FAULT=2 \
  link_fault3:link:PROGRAMS=0,CONFIG_PACKETS=0,FAULT=3 \
  link_fault4:link:PROGRAMS=1,CONFIG_PACKETS=2,FAULT=4 \
  link_fault5:link:PROGRAMS=1,CONFIG_PACKETS=2,FAULT=5 \
  link_fault6:link:PROGRAMS=0,CONFIG_PACKETS=0,FAULT=6 \
  pipeline_fault1:pipeline:FAULT=1 \
  pipeline_fault2:pipeline:FAULT=2 \
  pipeline_fault4:pipeline:FAULT=4 \
  pipeline_fault5:pipeline:FAULT=5 \
  pipeline_fault6:pipeline:FAULT=6 \
  pipeline_fault7:pipeline:FAULT=7 \
  pipeline_fault8:pipeline:FAULT=8 \
  pipeline_fault9:pipeline:FAULT=9 \
  pipeline_fault10:pipeline:FAULT=10 \
  pipeline_fault11:pipeline:FAULT=11 \
  pipeline_fault12:pipeline:FAULT=12 \
  pipeline_fault13:pipeline:FAULT=13 \
  pipeline_fault14:pipeline:FAULT=14 \
  pipeline_fault15:pipeline:FAULT=15

model_name = $(word 1,$(subst :, ,$(1)))
model_source = $(word 2,$(subst :, ,$(1)))
model_constants = $(subst $(comma), ,$(word 3,$(subst :, ,$(1))))
comma := ,

# one run: set the constants, generate the verifier, compile, run under the limit
define model_rule
$(MODEL_BUILD)/$(call model_name,$(1)).result: $(MODEL_SOURCE)/$(call model_source,$(1)).m $(MODEL_SOURCE)/model.mk
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	cp $$< $(MODEL_BUILD)/$(call model_name,$(1)).m
	@for setting in $(call model_constants,$(1)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name : [0-9]*;/  $$$$name : $$$$value;/" $(MODEL_BUILD)/$(call model_name,$(1)).m; \
	  grep -q "^  $$$$name : $$$$value;" $(MODEL_BUILD)/$(call model_name,$(1)).m || { echo "$(call model_name,$(1)): constant $$$$name not set"; exit 1; }; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off \
	  --output $(MODEL_BUILD)/$(call model_name,$(1)).c $(MODEL_BUILD)/$(call model_name,$(1)).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(call model_name,$(1)) $(MODEL_BUILD)/$(call model_name,$(1)).c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(call model_name,$(1)) > $(MODEL_BUILD)/$(call model_name,$(1)).log 2>&1 || status=$$$$?; \
	summary=$$$$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s" $(MODEL_BUILD)/$(call model_name,$(1)).log | tr -s ' \t' ' '); \
	message=$$$$(grep -A2 "error trace for the error" $(MODEL_BUILD)/$(call model_name,$(1)).log | tail -1 | sed 's/.*: //'); \
	if [ $$$$status = 124 ]; then echo "$(call model_name,$(1)): FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ -z "$$$$summary" ]; then echo "$(call model_name,$(1)): FAIL, no summary (exit $$$$status)"; exit 1; fi; \
	if [ "$(2)" = pass ]; then \
	  if [ $$$$status != 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(call model_name,$(1)).log; then \
	    echo "$(call model_name,$(1)): FAIL, $$$$message"; exit 1; fi; \
	  echo "$(call model_name,$(1)) pass$$$$summary" > $$@; \
	else \
	  if [ $$$$status != 1 ] || ! grep -q "1 error(s) found" $(MODEL_BUILD)/$(call model_name,$(1)).log; then \
	    echo "$(call model_name,$(1)): FAIL, seeded fault not found (exit $$$$status)"; exit 1; fi; \
	  echo "$(call model_name,$(1)) found: $$$$message;$$$$summary" > $$@; \
	fi; \
	cat $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(run),pass)))
$(foreach run,$(MODEL_FAULT_RUNS),$(eval $(call model_rule,$(run),fault)))

MODEL_RESULTS := $(foreach run,$(MODEL_RUNS) $(MODEL_FAULT_RUNS),$(MODEL_BUILD)/$(call model_name,$(run)).result)

.PHONY: model
model: $(MODEL_RESULTS)
	@cat $(MODEL_RESULTS) > $(MODEL_BUILD)/summary.txt
	@echo "model results in $(MODEL_BUILD)/summary.txt"
