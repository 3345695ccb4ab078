# ============================================================================
# model.mk    Murphi protocol models through rumur
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

MODEL_NAMES   := messages pipeline

# ----------------------------------------------------------------------------
# Generate, compile and run
# ----------------------------------------------------------------------------
.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# The message model has a final rule for a finished run, so any state without
# an enabled rule is a deadlock. Every pipeline state can take another cycle,
# so its deadlock check is the starvation bound inside the model.
$(MODEL_BUILD)/messages.c: DEADLOCK := stuck
$(MODEL_BUILD)/pipeline.c: DEADLOCK := off

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/cat_%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the checker exits cleanly within the time limit and
# its summary says that it found no error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	status=0; timeout $(MODEL_TIMEOUT) ./$< > $@.part 2>&1 || status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  grep -v "states explored in" $@.part | tail -40; \
	  echo "model $*: FAIL, see $@.part"; exit 1; \
	fi; \
	mv $@.part $@; \
	echo "model $*: PASS, $$(grep -Eo '[0-9]+ states' $@ | tail -1) in $$((end - start)) s"
