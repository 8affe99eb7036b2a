# Protocol models, run by make model outside CI. Included by the root
# Makefile, or run alone as make -f model/model.mk model.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
MODEL_BUILD := $(BUILD)/model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_SET_BYTES ?= 4000000000
MODEL_SECONDS ?= 300

# One run: name, model, constants changed (NAME=VALUE, no spaces), and
# either pass or a word of the error that the run must report. A run that
# must fail shows that the check it names can fail.
define model_run
.PHONY: model-$(1)
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $(MODEL_BUILD)/$(1).m || { echo "FAIL model-$(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --set-capacity $(MODEL_SET_BYTES) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' $(MODEL_BUILD)/$(1).log | tail -1); \
	found=$$$$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|liveness .* violated|read of undefined|out of range' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$$$status = 124 ]; then \
	  echo "FAIL model-$(1): no result within $(MODEL_SECONDS) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$$$status = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "PASS model-$(1): $$$$states states in $$$$seconds s"; \
	  else \
	    echo "FAIL model-$(1): $$$$found (see $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	elif [ $$$$status != 0 ] && echo "$$$$found" | grep -q '$(4)'; then \
	  echo "PASS model-$(1): counterexample as expected after $$$$states states in $$$$seconds s: $$$$found"; \
	else \
	  echo "FAIL model-$(1): expected an error with '$(4)', got status $$$$status $$$$found"; exit 1; \
	fi
MODEL_RUNS += model-$(1)
endef

# Message model, and the faults that it must find without rules 7 and 8 and
# without the quiet time after a mesh reset
$(eval $(call model_run,messages,messages,,pass))
$(eval $(call model_run,messages-without-demotion,messages,DEMOTE_OVERTAKEN_MISSES=false CHECK_ORDER=false,ownership))
$(eval $(call model_run,messages-without-rule-7,messages,LOCAL_BROADCAST_ACTS=false CHECK_ORDER=false,ownership))
$(eval $(call model_run,messages-without-quiet-time,messages,QUIET_AFTER_RESET=false,ownership))

# Pipeline model, its count path, and each stated compare or bypass removed
$(eval $(call model_run,pipeline,pipeline,,pass))
$(eval $(call model_run,pipeline-counts,pipeline,COUNT_PATH=true,pass))
PIPELINE_SWITCHES := SEARCH_BYPASS ARRIVAL_HISTORY BUFFER_COMPARE GRANT_COMPARE RAW_INPUT_COMPARE \
  LOCAL_BROADCAST_ACTS SNOOP_BEFORE_ALLOCATION MARKS_AT_DECISION_EDGE
$(foreach switch,$(PIPELINE_SWITCHES),$(eval $(call model_run,pipeline-without-$(switch),pipeline,$(switch)=false,order)))
# The lane cycle of a demotion in the grant register is never needed, which
# this run shows. It is left out of make model for its length.
$(eval $(call model_run,pipeline-without-DEMOTION_ON_LANE,pipeline,DEMOTION_ON_LANE=false,pass))
MODEL_RUNS := $(filter-out model-pipeline-without-DEMOTION_ON_LANE,$(MODEL_RUNS))

COUNT_SWITCHES := PENDING_FILL_CHECK PENDING_AFTER_WRITE UPDATE_FORWARDING
$(foreach switch,$(COUNT_SWITCHES),$(eval $(call model_run,pipeline-counts-without-$(switch),pipeline,COUNT_PATH=true $(switch)=false,count)))

# Directed runs against the demotion windows: a snoop from another cluster,
# or the miss of another local core, in cycle m + offset of a direct miss in m
SNOOP_OFFSETS := -3 -2 -1 +0 +1 +2 +3 +4 +5 +6
BROADCAST_OFFSETS := -7 -6 -5 -4 -3 -2 -1 +0 +1 +2
$(foreach offset,$(SNOOP_OFFSETS),$(eval $(call model_run,pipeline-snoop-m$(offset),pipeline,DIRECTED=1 OFFSET=$(offset:+%=%) TABLE_ENTRIES=2,pass)))
$(foreach offset,$(BROADCAST_OFFSETS),$(eval $(call model_run,pipeline-broadcast-m$(offset),pipeline,DIRECTED=2 OFFSET=$(offset:+%=%) TABLE_ENTRIES=2,pass)))

# One run at a time, since each takes MODEL_THREADS cores
.PHONY: model
model:
	@$(MAKE) --no-print-directory -j1 -k -f $(firstword $(MAKEFILE_LIST)) $(MODEL_RUNS)
