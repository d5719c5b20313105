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
