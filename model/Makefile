BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc

MODELS := tile_lock lane_pipeline

.PHONY: model clean

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes is cut down, so the run is bounded and a timeout fails
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "No error found|states, .* rules fired" $@

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
