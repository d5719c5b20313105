# Masks of release 1.2

MASKS_DIGESTS := eco/metalfix/release-1.2.masks
MASKS_GDS ?= $(TAPEOUT_RESULT).gds
MASKS_DIR ?= $(BUILD)/masks
MASKS_THREADS ?= 4

.PHONY: masks-digest masks-check masks-selftest

# digests of the shipped release 1.2 GDS, written once from the release build of 1.2
masks-digest: scripts/gds_masks.py
	$(KLAYOUT_PYTHON) scripts/gds_masks.py digest $(MASKS_GDS) --out $(MASKS_DIGESTS) --threads $(MASKS_THREADS)

# rebuilt release 1.2 GDS against the shipped masks, layer by layer
masks-check: scripts/gds_masks.py
	@mkdir -p $(MASKS_DIR)
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/gds_masks.py check $(MASKS_GDS) --digests $(MASKS_DIGESTS) \
	  --threads $(MASKS_THREADS) 2>&1 | tee $(MASKS_DIR)/check.log

# The copy moves one Metal2 wire of the top cell by 5 nm. The check must fail on that layer and no other,
# so the selftest also fails when the rebuilt GDS differs from the masks on any other layer.
MASKS_MOVED_LAYER := 10/0

masks-selftest: scripts/gds_masks.py scripts/gds_move_shape.py
	@mkdir -p $(MASKS_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_move_shape.py $(MASKS_GDS) $(MASKS_DIR)/moved.gds --layer $(MASKS_MOVED_LAYER)
	$(KLAYOUT_PYTHON) scripts/gds_masks.py check $(MASKS_DIR)/moved.gds --digests $(MASKS_DIGESTS) \
	  --threads $(MASKS_THREADS) 2>&1 | tee $(MASKS_DIR)/selftest.log; status=$${PIPESTATUS[0]}; \
	  test $$status = 1 || { echo "masks-selftest: FAIL the check exited with $$status, not 1"; exit 1; }
	@grep -Eq "FAIL .* differ in 1 of [0-9]+ layers: [^ ]+ $(MASKS_MOVED_LAYER)$$" $(MASKS_DIR)/selftest.log \
	  || { echo "masks-selftest: FAIL the check did not name $(MASKS_MOVED_LAYER) alone"; exit 1; }
	@echo "masks-selftest: PASS the check failed on the moved $(MASKS_MOVED_LAYER) shape alone"
