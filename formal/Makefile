# ============================================================================
# Makefile : Murphi models of the metadata cache
# ============================================================================

BUILD   ?= ../build/formal
RUMUR   ?= rumur
CC      := gcc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300

MODELS  := metadata_channel cache_pipeline

# The pipeline model has an idle cycle in every state, so progress is checked
# by its drain assertion instead of the stuttering detector.
RUMUR_FLAGS_metadata_channel :=
RUMUR_FLAGS_cache_pipeline   := --deadlock-detection off

.PHONY: model clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	@grep "rules fired" $@ | tail -1

clean:
	rm -rf $(BUILD)
