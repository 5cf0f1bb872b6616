MODEL_DIR := build/murphi
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODELS := learning state_pipeline

# keep the including file's default goal
model_default_goal := $(.DEFAULT_GOAL)

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

.DEFAULT_GOAL := $(model_default_goal)

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

$(MODEL_DIR)/%.c: murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run that errs, misses a cover or passes the time limit leaves no log.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -A 2 "^State Space Explored" $@
