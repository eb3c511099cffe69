MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 4 --set-capacity 2000000000 --pack-state off
MODEL_CC := cc -std=c11 -O2 -mcx16

MODEL_LOGS := \
	$(MODEL_DIR)/ordering_messages.log \
	$(MODEL_DIR)/ordering_pipeline.log \
	$(MODEL_DIR)/pipeline_no_bypass.log \
	$(MODEL_DIR)/pipeline_no_rank_bypass.log

.PHONY: model
.NOTPARALLEL: model
model: $(MODEL_LOGS)
	grep -H 'states,' $(MODEL_LOGS)

# variants that must give a counterexample
$(MODEL_DIR)/pipeline_no_bypass.m: model/ordering_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  OLDER_BYPASS : true;/  OLDER_BYPASS : false;/' -e 's/^  RANK_BYPASS : true;/  RANK_BYPASS : false;/' $< > $@
	grep -q '^  OLDER_BYPASS : false;' $@
	grep -q '^  RANK_BYPASS : false;' $@

$(MODEL_DIR)/pipeline_no_rank_bypass.m: model/ordering_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  RANK_BYPASS : true;/  RANK_BYPASS : false;/' $< > $@
	grep -q '^  OLDER_BYPASS : true;' $@
	grep -q '^  RANK_BYPASS : false;' $@

# verifiers
$(MODEL_DIR)/ordering_%.c: model/ordering_%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

# one thread, so that the counterexample is the same on every run
$(MODEL_DIR)/pipeline_%.c: $(MODEL_DIR)/pipeline_%.m
	rumur $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# runs
$(MODEL_DIR)/ordering_%.log: $(MODEL_DIR)/ordering_%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1
	grep -q 'No error found' $@.run
	mv $@.run $@

# The verifier exits with 1 when it reports an error, so any other code
# (time-out, crash) fails here before the trace is read.
$(MODEL_DIR)/pipeline_no_bypass.log: $(MODEL_DIR)/pipeline_no_bypass.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; test $$? -eq 1
	grep -q 'invariant "older bounded by posted count" failed' $@.run
	mv $@.run $@

$(MODEL_DIR)/pipeline_no_rank_bypass.log: $(MODEL_DIR)/pipeline_no_rank_bypass.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; test $$? -eq 1
	grep -q 'non-posted header passes a posted header' $@.run
	mv $@.run $@

.SECONDARY: $(MODEL_LOGS:.log=.c) $(MODEL_LOGS:.log=.verifier) $(MODEL_DIR)/pipeline_no_bypass.m $(MODEL_DIR)/pipeline_no_rank_bypass.m
