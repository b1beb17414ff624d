MODEL_DIR := build/model
MODEL_THREADS := 3
MODEL_TIMEOUT := 300
MODELS := order_messages order_pipeline

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODELS:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out or a crash fails as well as a found error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "states, " $(MODEL_DIR)/$*.log > $@
