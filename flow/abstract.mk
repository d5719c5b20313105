# Abstract check

ABSTRACT_DIR ?= $(BUILD)/abstract
ABSTRACT_THREADS ?= 4
export ABSTRACT_DIR

.PHONY: abstract-check

abstract-check: THREADS = $(ABSTRACT_THREADS)
abstract-check: PNR_LOG = $(ABSTRACT_DIR)/place.session.log

# The views are not prerequisites, so that the check never starts the flow: run make handoff first.
# A missing view fails the check. Both steps run, so that a fault in the abstract shows in each.
abstract-check: scripts/check_abstract.py scripts/place_abstract.tcl
	@mkdir -p $(ABSTRACT_DIR)
	status=0; \
	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(VIEWS_SOURCE).def \
	  --gds $(HANDOFF_DIR)/$(TOP).gds --pin-order $(PIN_ORDER) --technology $(PLATFORM_DIR)/sg13g2.lyt \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef 2>&1 | tee $(ABSTRACT_DIR)/check.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	export ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef; \
	  $(PNR) scripts/place_abstract.tcl 2>&1 | tee $(ABSTRACT_DIR)/place.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status
