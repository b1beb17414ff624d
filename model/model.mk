MODEL_DIR := build/model
MODEL_THREADS := 3
MODEL_TIMEOUT := 300
MODELS := order_messages order_pipeline order_pipeline_one_way order_pipeline_one_entry

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODELS:%=$(MODEL_DIR)/%.pass)

# with one way a held read has a read behind it, and with one entry admission
# decides, which three reads at two ways and two entries never reach
$(MODEL_DIR)/order_pipeline_one_way.m: model/order_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  WAYS: 2;$$/  WAYS: 1;/' $< > $@
	grep -q '^  WAYS: 1;$$' $@

$(MODEL_DIR)/order_pipeline_one_entry.m: model/order_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  ENTRIES: 2;$$/  ENTRIES: 1;/' $< > $@
	grep -q '^  ENTRIES: 1;$$' $@

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out or a crash fails as well as a found error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "states, " $(MODEL_DIR)/$*.log > $@
