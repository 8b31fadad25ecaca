# Protocol models (rumur), run by make model outside CI

MODEL_DIR := build/model
MODEL_TIME_LIMIT := 300
MODELS := step_protocol core_pipeline

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS) $(addsuffix .c,$(MODELS)))
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

# The verifier exits non-zero on an error, and timeout exits 124 past the limit.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "states, |No error found" $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_DIR)/step_protocol.c: model/step_protocol.m | $(MODEL_DIR)
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

# The pipeline's clock rule is always enabled, so its liveness property stands in for deadlock detection.
$(MODEL_DIR)/core_pipeline.c: model/core_pipeline.m | $(MODEL_DIR)
	rumur --threads 4 --deadlock-detection off --output $@ $<

$(MODEL_DIR):
	mkdir -p $@
