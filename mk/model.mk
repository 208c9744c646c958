# ======================================================================
#  model.mk                  Murphi protocol model runs
# ======================================================================

# The top Makefile includes this file before its first target, so the
# default goal is handed back at the end.
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR     := model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur

# ----------------------------------------------------------------------
#  Runs
# ----------------------------------------------------------------------

# Each run is a model with some constants set (NAME=VALUE). The runs of
# model must pass. The runs of model-faults must each find an error,
# because they hold a seeded fault or a rule that the models rejected.

MODEL_RUNS  := link_messages link_messages_wide \
               decide_pipeline decide_pipeline_banks decide_pipeline_window3

MODEL_FAULT_RUNS := link_sync_rule link_reply_rule \
                    link_seed1 link_seed2 link_seed3 link_seed4 link_seed5 \
                    link_seed6 \
                    pipeline_admission pipeline_victim_hit \
                    pipeline_seed1 pipeline_seed2 pipeline_seed3 pipeline_seed4

model-link_messages:            MODEL_SOURCE := link_messages
model-link_messages_wide:       MODEL_SOURCE := link_messages
model-link_messages_wide:       MODEL_SET    := SEQ_MOD=8 MAX_OUT=4 GRANT=4
model-decide_pipeline:          MODEL_SOURCE := decide_pipeline
model-decide_pipeline_banks:    MODEL_SOURCE := decide_pipeline
model-decide_pipeline_banks:    MODEL_SET    := BANKS=2
model-decide_pipeline_window3:  MODEL_SOURCE := decide_pipeline
model-decide_pipeline_window3:  MODEL_SET    := WINDOW=3 DRAIN_CHECK=false

model-link_sync_rule:           MODEL_SOURCE := link_messages
model-link_sync_rule:           MODEL_SET    := SYNC_FLUSH=false
model-link_reply_rule:          MODEL_SOURCE := link_messages
model-link_reply_rule:          MODEL_SET    := INIT_HOLDOFF=false FRESHNESS=false EPOCH_MOD=4
model-link_seed%:               MODEL_SOURCE := link_messages
model-link_seed1:               MODEL_SET    := SEED=1
model-link_seed2:               MODEL_SET    := SEED=2
model-link_seed3:               MODEL_SET    := SEED=3
model-link_seed4:               MODEL_SET    := SEED=4
model-link_seed5:               MODEL_SET    := SEED=5
model-link_seed6:               MODEL_SET    := SEED=6
model-pipeline_%:               MODEL_SOURCE := decide_pipeline
model-pipeline_admission:       MODEL_SET    := ADMISSION=false
model-pipeline_victim_hit:      MODEL_SET    := VICTIM_HITS=false
model-pipeline_seed1:           MODEL_SET    := SEED=1
model-pipeline_seed2:           MODEL_SET    := SEED=2
model-pipeline_seed3:           MODEL_SET    := SEED=3
model-pipeline_seed4:           MODEL_SET    := SEED=4

MODEL_TARGETS       := $(addprefix model-,$(MODEL_RUNS))
MODEL_FAULT_TARGETS := $(addprefix model-,$(MODEL_FAULT_RUNS))

.PHONY: model model-faults model-tool $(MODEL_TARGETS) $(MODEL_FAULT_TARGETS)

# Runs go one at a time, so the machine sees MODEL_THREADS threads.
.NOTPARALLEL: model model-faults

model: $(MODEL_TARGETS)
	@echo "model: $(words $(MODEL_RUNS)) runs passed"

model-faults: $(MODEL_FAULT_TARGETS)
	@echo "model-faults: $(words $(MODEL_FAULT_RUNS)) runs found their error"

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }

# ----------------------------------------------------------------------
#  Generate, compile and check one run
# ----------------------------------------------------------------------

# Every NAME=VALUE must replace exactly one constant, or the run stops.
define model_build
@mkdir -p $(MODEL_BUILD)
@cp $(MODEL_DIR)/$(MODEL_SOURCE).m $(MODEL_BUILD)/$*.m
@for setting in $(MODEL_SET); do \
  name=$${setting%%=*}; value=$${setting#*=}; \
  test "$$(grep -c "^ *$$name *: " $(MODEL_BUILD)/$*.m)" = 1 \
    || { echo "model $*: no single constant $$name" >&2; exit 1; }; \
  sed -i "s/^\( *$$name *: *\)[^;]*;/\1$$value;/" $(MODEL_BUILD)/$*.m; \
done
$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
endef

$(MODEL_TARGETS): model-%: model-tool
	$(model_build)
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status = 124 ]; then echo "model $*: FAIL, over $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL ($$summary)" >&2; \
	  grep -A2 'error trace for\|^Status' $(MODEL_BUILD)/$*.log | grep -v '^--' >&2; \
	  echo "model $*: trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; fi; \
	echo "model $*: pass, $$summary"

$(MODEL_FAULT_TARGETS): model-%: model-tool
	$(model_build)
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status != 1 ]; then echo "model $*: FAIL, no error found (status $$status)" >&2; exit 1; fi; \
	found=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | sed -n '3s/^[[:space:]]*//p'); \
	echo "model $*: error found as expected: $$found"

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
