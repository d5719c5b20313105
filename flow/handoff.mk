# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
ROUTED ?= $(BUILD)/route/$(TOP)
export HANDOFF_DIR
export ROUTED

.PHONY: handoff

handoff: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_typ.lib \
  $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc $(HANDOFF_DIR)/pin_order.csv
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef &: $(ROUTED).odb flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(PNR) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_DIR)/views.log; exit $${PIPESTATUS[0]}

# The models are timed without the SDC's driving cells, which would count the driver
# of the clock port into every arc.
$(HANDOFF_DIR)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP)_slow.lib: export MODEL_CORNER = slow
$(HANDOFF_DIR)/$(TOP)_slow.lib: export MODEL_CELL_CORNER = slow_1p08V_125C
$(HANDOFF_DIR)/$(TOP)_slow.lib: export MODEL_SRAM_CORNER = slow_1p08V_125C
$(HANDOFF_DIR)/$(TOP)_typ.lib: export MODEL_CORNER = typ
$(HANDOFF_DIR)/$(TOP)_typ.lib: export MODEL_CELL_CORNER = typ_1p20V_25C
$(HANDOFF_DIR)/$(TOP)_typ.lib: export MODEL_SRAM_CORNER = typ_1p20V_25C
$(HANDOFF_DIR)/$(TOP)_fast.lib: export MODEL_CORNER = fast
$(HANDOFF_DIR)/$(TOP)_fast.lib: export MODEL_CELL_CORNER = fast_1p32V_m40C
$(HANDOFF_DIR)/$(TOP)_fast.lib: export MODEL_SRAM_CORNER = fast_1p32V_m55C

$(HANDOFF_DIR)/$(TOP)_%.lib: export MODEL_SDC = $(HANDOFF_DIR)/model.sdc

# one session for each corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/model.sdc flow/handoff_model.tcl
	$(PNR) flow/handoff_model.tcl 2>&1 | tail -n 3; exit $${PIPESTATUS[0]}

$(HANDOFF_DIR)/$(TOP).gds: $(ROUTED).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.csv: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

# feed points of the IR analysis, where the chip's TopMetal2 straps cross the block's pins
.PHONY: power-sources
power-sources: $(ROUTED).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(ROUTED).def signoff/$(TOP).power.toml --pitch 100

# the README's picture of the routed block, 3 um a pixel
.PHONY: doc-picture
doc-picture: $(ROUTED).def flow/route_image.tcl
	IMAGE_RESOLUTION=3.0 IMAGE_FILE=doc/images/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/route_image.tcl > $(BUILD)/doc_picture.log 2>&1
