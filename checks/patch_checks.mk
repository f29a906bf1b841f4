# METAL-ONLY REVISION
# The release's routed layout against the patched one. Neither file is
# built from here.
PATCH_FINAL_DIR ?= $(BUILD)/patch/flow/final
BASE_FINAL_DIR ?= $(BUILD)/flow/final

.PHONY: check-mask-layers check-held-wiring plant-gds_base_layer plant-held_net_moved

# MASK LAYERS
# Every layer of the two GDS files, flattened and hashed. Only M1, V1 and
# the layers above may differ, and those that do are the revision's masks.
MASK_BASE_GDS ?= $(BASE_FINAL_DIR)/$(TOP).gds
MASK_PATCHED_GDS ?= $(PATCH_FINAL_DIR)/$(TOP).gds
MASK_DIR := $(CHECKS_OUT)/mask-layers
MASK_REPORT := $(MASK_DIR)/mask_layers.rpt
MASK_LIST := $(MASK_DIR)/masks.txt

check-mask-layers: checks/mask_layers.py
	$(call require,$(MASK_BASE_GDS) $(MASK_PATCHED_GDS) $(GDS_LAYERS))
	@rm -f $(MASK_REPORT) $(MASK_LIST)
	@mkdir -p $(MASK_DIR)
	@echo "mask layers: $(MASK_BASE_GDS) against $(MASK_PATCHED_GDS), report in $(MASK_REPORT)"
	@$(GDS_PYTHON) checks/mask_layers.py $(MASK_BASE_GDS) $(MASK_PATCHED_GDS) $(MASK_REPORT) $(MASK_LIST) \
		--lyt $(GDS_LAYERS) > $(MASK_DIR)/mask_layers.log 2>&1; status=$$?; \
	if [ -r $(MASK_REPORT) ]; then sed -n '/^SUMMARY$$/,$$p' $(MASK_REPORT); else tail -n 20 $(MASK_DIR)/mask_layers.log; fi; \
	if [ $$status -ne 0 ] || ! grep -q "^pass " $(MASK_REPORT) 2>/dev/null; then echo "$@: FAIL" >&2; exit 1; fi

# HELD WIRING
# Nets whose connections did not change must keep their routing exactly.
HELD_BASE_DEF ?= $(BASE_FINAL_DIR)/$(TOP).def
HELD_PATCHED_DEF ?= $(PATCH_FINAL_DIR)/$(TOP).def
HELD_DIR := $(CHECKS_OUT)/held-wiring
HELD_REPORT := $(HELD_DIR)/held_wiring.rpt

check-held-wiring: checks/held_wiring.py
	$(call require,$(HELD_BASE_DEF) $(HELD_PATCHED_DEF))
	@rm -f $(HELD_REPORT)
	@mkdir -p $(HELD_DIR)
	@echo "held wiring: $(HELD_BASE_DEF) against $(HELD_PATCHED_DEF), report in $(HELD_REPORT)"
	@python3 checks/held_wiring.py $(HELD_BASE_DEF) $(HELD_PATCHED_DEF) $(HELD_REPORT) \
		> $(HELD_DIR)/held_wiring.log 2>&1; status=$$?; \
	if [ -r $(HELD_REPORT) ]; then sed -n '/^SUMMARY$$/,$$p' $(HELD_REPORT); else tail -n 20 $(HELD_DIR)/held_wiring.log; fi; \
	if [ $$status -ne 0 ] || ! grep -q "^pass " $(HELD_REPORT) 2>/dev/null; then echo "$@: FAIL" >&2; exit 1; fi

# FAULTS
# Each writes the patched file from the base with one fault in it, so it
# runs only in the copy of the project and its build that the sign-off
# command makes for the fault.
plant-gds_base_layer: tests/faults/gds_base_layer.py
	$(call require,$(MASK_BASE_GDS))
	$(GDS_PYTHON) tests/faults/gds_base_layer.py $(MASK_BASE_GDS) $(MASK_PATCHED_GDS)

plant-held_net_moved: tests/faults/held_net_moved.py
	$(call require,$(HELD_BASE_DEF))
	python3 tests/faults/held_net_moved.py $(HELD_BASE_DEF) $(HELD_PATCHED_DEF)
