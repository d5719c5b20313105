# Fill check

FILL_DIR := $(BUILD)/fill
ROUTED ?= $(BUILD)/route/$(TOP)
FILL_SOURCE ?= $(ROUTED).gds
FILL_THREADS ?= 4
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: fill fill-check

fill: $(FILL_DIR)/$(TOP).gds

# write a copy of the routed GDS with the kit's fill in its top cell
$(FILL_DIR)/$(TOP).gds: $(FILL_SOURCE) scripts/fill_gds.py
	@mkdir -p $(@D)
	$(FILL_PYTHON) scripts/fill_gds.py $(FILL_SOURCE) $@ --top $(TOP) --threads $(FILL_THREADS) 2>&1 | tee $(FILL_DIR)/fill.log; exit $${PIPESTATUS[0]}

# The sign-off run compares the GDS with build/route, which must hold the layout that FILL_SOURCE came from.
fill-check: $(FILL_DIR)/$(TOP).gds
	signoff run signoff/$(TOP)_fill.toml --only drc -j $(FILL_THREADS) --out $(BUILD)/signoff/fill

# The same for a later release, as $(call release_decks,PREFIX,NAME,FOLDER,LAYOUT): PREFIXdrc runs the
# kit's deck with its extra rules on LAYOUT.gds, and PREFIXfill-check the density rules on a filled copy
# in FOLDER/fill, each with the configuration signoff/$(TOP)_NAME_drc.toml or _fill.toml.
define DECKS_RULES
.PHONY: $(1)drc $(1)fill $(1)fill-check

$(1)drc: $(4).gds
	signoff run signoff/$(TOP)_$(2)_drc.toml --only drc -j $(FILL_THREADS) --out $(BUILD)/signoff/$(1)drc

$(1)fill: $(3)/fill/$(TOP).gds

$(3)/fill/$(TOP).gds: $(4).gds scripts/fill_gds.py
	@mkdir -p $$(@D)
	$(FILL_PYTHON) scripts/fill_gds.py $(4).gds $$@ --top $(TOP) --threads $(FILL_THREADS) 2>&1 \
	  | tee $(3)/fill/fill.log; exit $$$${PIPESTATUS[0]}

$(1)fill-check: $(3)/fill/$(TOP).gds
	signoff run signoff/$(TOP)_$(2)_fill.toml --only drc -j $(FILL_THREADS) --out $(BUILD)/signoff/$(1)fill
endef

release_decks = $(eval $(call DECKS_RULES,$(1),$(2),$(3),$(4)))
