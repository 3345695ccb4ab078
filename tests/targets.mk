# ============================================================================
# targets.mk    Target checks and scan shift on the saved databases
# ============================================================================

TARGET_CHECKS := tests/targets/check_targets.py
SCAN_ODB      ?= $(BUILD)/flow/round.odb

.PHONY: targets-place targets-final scan-shift

targets-place:
	$(PYTHON) $(TARGET_CHECKS) --stage place \
	    --odb $(BUILD)/flow/placed.odb --floorplan $(BUILD)/flow/floorplan.odb \
	    --work $(BUILD)/checks/targets-place

# The macro power is read from the sign-off run, which must come first. Both
# checks run, so that one miss does not hide the other.
targets-final:
	status=0; \
	$(PYTHON) $(TARGET_CHECKS) --stage final \
	    --odb $(BUILD)/flow/round.odb --floorplan $(BUILD)/flow/floorplan.odb \
	    --spef $(BUILD)/signoff/atikokan_cat/parasitics \
	    --work $(BUILD)/checks/targets-final || status=1; \
	$(PYTHON) tests/targets/check_macro_power.py $(BUILD)/signoff/atikokan_cat/power/instances.tsv || status=1; \
	exit $$status

scan-shift:
	$(PYTHON) tests/scan/scan_shift.py --odb $(SCAN_ODB) --chains $(BUILD)/flow/scan_chains_cts.json \
	    --kit $(BUILD)/kit/asap7 --work $(BUILD)/checks/scan --threads $(THREADS)
