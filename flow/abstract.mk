# Abstract check

ABSTRACT_DIR ?= $(BUILD)/abstract
export ABSTRACT_DIR

.PHONY: abstract-check

# The views are not prerequisites, so that the check never starts the flow: run make handoff first.
# A missing view fails the check.
abstract-check: scripts/check_abstract.py scripts/place_abstract.tcl
	@mkdir -p $(ABSTRACT_DIR)
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --def $(ROUTED).def --gds $(HANDOFF_DIR)/$(TOP).gds --pin-order $(PIN_ORDER) \
	  --technology $(PLATFORM_DIR)/sg13g2.lyt 2>&1 | tee $(ABSTRACT_DIR)/check.log
	export ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef; $(PNR) scripts/place_abstract.tcl 2>&1 \
	  | tee $(ABSTRACT_DIR)/place.log; exit $${PIPESTATUS[0]}
