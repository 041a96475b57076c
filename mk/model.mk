# ============================================================================
# model.mk : Murphi models of the slice protocol, run by rumur
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Runs pin two threads, so the state counts repeat exactly.
MODEL_THREADS := 2

.PHONY: model

# ----------------------------------------------------------------------------
# One run: name, model, sed edits of its constants, expected message
# ----------------------------------------------------------------------------

# An empty expected message means the run must end with no error and every
# cover hit.  Otherwise the run must fail with a message that matches it (an
# extended regular expression), which shows the checks catch a known broken
# design.  Two threads may reach either of two errors first.  A time-out
# fails either way.
define model_run
	@mkdir -p $(MODEL_DIR)
	@sed $(3) model/$(2).m > $(MODEL_DIR)/$(1).m
	@$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m > $(MODEL_DIR)/$(1).rumur.log
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z '$(4)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log \
	     || grep -q 'not hit' $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1) FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo "model: $(1) pass, $$states, $$seconds s"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qE '$(4)' $(MODEL_DIR)/$(1).log; then \
	    echo 'model: $(1) FAIL, expected: $(4)'"; see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo 'model: $(1) caught: $(4)'", $$states, $$seconds s"; \
	fi
endef

PIPELINE_TWO_BUCKETS := -e 's/^  BUCKET_COUNT : 1;/  BUCKET_COUNT : 2;/'
PROTOCOL_TWO_BUCKETS := -e 's/^  BUCKET_COUNT  : 1;/  BUCKET_COUNT  : 2;/' \
                        -e 's/^  KEY_LIMIT     : 4;/  KEY_LIMIT     : 3;/'
# Threshold 1 is the case that needs the demotion rule, since there a
# demotion that promoted would install its key again without end.  One copy
# per entry is enough, because every count saturates at the threshold.
THRESHOLD_ONE := -e 's/^  THRESHOLD\( *\): 2;/  THRESHOLD\1: 1;/' \
                 -e 's/^  MAX_COPIES\( *\): 2;/  MAX_COPIES\1: 1;/'
# The design's ends field holds up to 7.  Two batches fill the model's field
# only when it is cut to 1, the case in which a marker cannot join the entry
# ahead of it.
ENDS_ONE := -e 's/^  ENDS_MAX     : 2;/  ENDS_MAX     : 1;/'
pipeline_variant = -e 's/^  VARIANT      : 0;/  VARIANT      : $(1);/'
protocol_variant = -e 's/^  VARIANT       : 0;/  VARIANT       : $(1);/'

# ----------------------------------------------------------------------------
# Runs, one after another to hold two threads
# ----------------------------------------------------------------------------

model:
	$(call model_run,ddu_pipeline,ddu_pipeline,-e '',)
	$(call model_run,ddu_pipeline_b2,ddu_pipeline,$(PIPELINE_TWO_BUCKETS),)
	$(call model_run,ddu_protocol,ddu_protocol,-e '',)
	$(call model_run,ddu_protocol_b2,ddu_protocol,$(PROTOCOL_TWO_BUCKETS),)
	$(call model_run,ddu_pipeline_t1,ddu_pipeline,$(THRESHOLD_ONE),)
	$(call model_run,ddu_pipeline_e1,ddu_pipeline,$(ENDS_ONE),)
	$(call model_run,ddu_protocol_t1,ddu_protocol,$(THRESHOLD_ONE),)

	$(call model_run,ddu_pipeline_v1_b2,ddu_pipeline,$(call pipeline_variant,1) $(PIPELINE_TWO_BUCKETS),two writes to one bucket started from the same old word)
	$(call model_run,ddu_pipeline_v2,ddu_pipeline,$(call pipeline_variant,2),key left again after leaving as new|key left as new after leaving as overflow)
	$(call model_run,ddu_pipeline_v3,ddu_pipeline,$(call pipeline_variant,3),invariant "no merged count lost" failed)
	$(call model_run,ddu_pipeline_v4,ddu_pipeline,$(call pipeline_variant,4),invariant "slot count below the threshold unless its promotion was deferred" failed)
	$(call model_run,ddu_pipeline_v5,ddu_pipeline,$(call pipeline_variant,5),invariant "count 0 marks a front-table key" failed)
	$(call model_run,ddu_pipeline_v6_b2,ddu_pipeline,$(call pipeline_variant,6) $(PIPELINE_TWO_BUCKETS),deadlock)
	$(call model_run,ddu_pipeline_v8_t1,ddu_pipeline,$(call pipeline_variant,8) $(THRESHOLD_ONE),liveness property "every key and batch end leaves" violated)
	$(call model_run,ddu_pipeline_v9,ddu_pipeline,$(call pipeline_variant,9),key missing from the batch in which it arrived)
	$(call model_run,ddu_pipeline_v10,ddu_pipeline,$(call pipeline_variant,10),batch end on a demotion without an output credit)
	$(call model_run,ddu_pipeline_v11,ddu_pipeline,$(call pipeline_variant,11),key missing from the batch in which it arrived|result after the end of its batch)

	$(call model_run,ddu_protocol_v1_b2,ddu_protocol,$(call protocol_variant,1) $(PROTOCOL_TWO_BUCKETS),two writes to one bucket started from the same old word)
	$(call model_run,ddu_protocol_v2,ddu_protocol,$(call protocol_variant,2),key left again after leaving as new|key left as new after leaving as overflow)
	$(call model_run,ddu_protocol_v3,ddu_protocol,$(call protocol_variant,3),invariant "no merged count lost" failed)
	$(call model_run,ddu_protocol_v7,ddu_protocol,$(call protocol_variant,7),key left again after leaving as new|two writes to one bucket started from the same old word)
	$(call model_run,ddu_protocol_v8_t1,ddu_protocol,$(call protocol_variant,8) $(THRESHOLD_ONE),liveness property "every key and batch end leaves" violated)
	$(call model_run,ddu_protocol_v9,ddu_protocol,$(call protocol_variant,9),key missing from the batch in which it arrived)
	$(call model_run,ddu_protocol_v10,ddu_protocol,$(call protocol_variant,10),batch end on a demotion without an output credit)
