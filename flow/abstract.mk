# Abstract check

ABSTRACT_DIR ?= $(BUILD)/abstract
ABSTRACT_THREADS ?= 4
export ABSTRACT_DIR

# Check the abstract of one layout as $(call ABSTRACT_RULES,TARGET,FOLDER,VIEWS,LAYOUT), with VIEWS
# the hand-off folder and LAYOUT the routed database without its suffix.
# The views are not prerequisites, so that the check never starts the flow: make the views first.
# A missing view fails the check. Both steps run, so that a fault in the abstract shows in each.
define ABSTRACT_RULES
.PHONY: $(1)

$(1): THREADS = $$(ABSTRACT_THREADS)
$(1): PNR_LOG = $(2)/place.session.log
$(1): export ABSTRACT_DIR := $(2)
$(1): export HANDOFF_DIR := $(3)
$(1): export VIEWS_SOURCE := $(4)

$(1): scripts/check_abstract.py scripts/place_abstract.tcl
	@mkdir -p $(2)
	status=0; \
	$$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(3)/$$(TOP).lef --def $(4).def \
	  --gds $(3)/$$(TOP).gds --pin-order $$(PIN_ORDER) --technology $$(PLATFORM_DIR)/sg13g2.lyt \
	  --tech-lef $$(PLATFORM_DIR)/lef/sg13g2_tech.lef 2>&1 | tee $(2)/check.log; \
	  [ $$$${PIPESTATUS[0]} -eq 0 ] || status=1; \
	export ABSTRACT_LEF=$(3)/$$(TOP).lef; \
	  $$(PNR) scripts/place_abstract.tcl 2>&1 | tee $(2)/place.log; \
	  [ $$$${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$$$status
endef

# release 1.0
$(eval $(call ABSTRACT_RULES,abstract-check,$(ABSTRACT_DIR),$(HANDOFF_DIR),$(VIEWS_SOURCE)))
