# ============================================================================
# model.mk  Murphi models of the messages, pipeline and barriers
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_NAMES   := messages pipeline barrier
MODEL_THREADS := 4
MODEL_LIMIT   := 300

RUMUR_FLAGS   := --threads $(MODEL_THREADS)
MODEL_CFLAGS  := -O2 -mcx16

# The barrier model has no liveness property. The checker's deadlock
# detection stands for it and fails on a state whose every rule leaves it
# unchanged.
DEADLOCK_messages := off
DEADLOCK_pipeline := off
DEADLOCK_barrier  := stuttering

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout stops it at the limit.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	grep -E 'states, .* rules fired' $@
