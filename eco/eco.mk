# ============================================================================
# eco.mk    Release 1.1: the error log patched into release 1.0's layout
# ============================================================================

PATCH_DIR     := $(BUILD)/patch
PATCH_SOURCES := $(PATCH_DIR)/src
PATCH_SIGNOFF := signoff run signoff/atikokan_cat_eco.toml -j $(THREADS)
PATCH_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: patch-sources patch-function

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 1.0's RTL, bench and model stay as they are. The change is a patch
# applied to a copy, so that both releases build from one checkout.
patch-sources:
	rm -rf $(PATCH_SOURCES)
	mkdir -p $(PATCH_SOURCES)
	cp -r rtl tb model $(PATCH_SOURCES)/
	for patch in eco/rtl.patch $(wildcard eco/bench.patch); do \
	    patch --quiet --batch --no-backup-if-mismatch -p1 -d $(PATCH_SOURCES) < $$patch; \
	done

patch-function: patch-sources
	$(PATCH_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/patch-function
