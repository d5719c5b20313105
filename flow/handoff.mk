# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
# the routed database that the views come from
VIEWS_SOURCE ?= $(ROUTED)
export HANDOFF_DIR
export ROUTED
export VIEWS_SOURCE

.PHONY: handoff

SHIFT_SDC ?= constraints/shift.sdc
MODEL_CORNERS := slow typ fast
MODEL_CELL_CORNER_slow := slow_1p08V_125C
MODEL_SRAM_CORNER_slow := slow_1p08V_125C
MODEL_CELL_CORNER_typ := typ_1p20V_25C
MODEL_SRAM_CORNER_typ := typ_1p20V_25C
MODEL_CELL_CORNER_fast := fast_1p32V_m40C
MODEL_SRAM_CORNER_fast := fast_1p32V_m55C

# func models keep their names, shift models carry the mode
MODEL_FILES := $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib \
  $(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)

handoff: $(HANDOFF_DIR)/$(TOP).gds $(MODEL_FILES) $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc \
  $(HANDOFF_DIR)/pin_order.csv
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/%: private PNR_LOG = $(HANDOFF_DIR)/logs/$(notdir $(basename $@)).log

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef &: $(VIEWS_SOURCE).odb flow/handoff_views.tcl \
  flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(PNR) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_DIR)/views.log; exit $${PIPESTATUS[0]}

# The models are timed without the SDC's driving cells, which would count the driver
# of the clock port into every arc.
$(HANDOFF_DIR)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/model_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one session for each mode and corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/model.sdc flow/handoff_model.tcl
	export MODEL_MODE=func MODEL_SDC=$(HANDOFF_DIR)/model.sdc MODEL_CORNER=$* \
	  MODEL_CELL_CORNER=$(MODEL_CELL_CORNER_$*) MODEL_SRAM_CORNER=$(MODEL_SRAM_CORNER_$*) MODEL_LIB=$@; \
	  $(PNR) flow/handoff_model.tcl 2>&1 | tail -n 3; exit $${PIPESTATUS[0]}

$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/model_shift.sdc flow/handoff_model.tcl
	export MODEL_MODE=shift MODEL_SDC=$(HANDOFF_DIR)/model_shift.sdc MODEL_CORNER=$* \
	  MODEL_CELL_CORNER=$(MODEL_CELL_CORNER_$*) MODEL_SRAM_CORNER=$(MODEL_SRAM_CORNER_$*) MODEL_LIB=$@; \
	  $(PNR) flow/handoff_model.tcl 2>&1 | tail -n 3; exit $${PIPESTATUS[0]}

$(HANDOFF_DIR)/$(TOP).gds: $(VIEWS_SOURCE).gds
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
power-sources: $(VIEWS_SOURCE).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(VIEWS_SOURCE).def signoff/$(TOP).power.toml --pitch 100

# the README's picture of the routed block, 3 um a pixel
.PHONY: doc-picture
doc-picture: $(VIEWS_SOURCE).def flow/route_image.tcl
	IMAGE_RESOLUTION=3.0 IMAGE_FILE=doc/images/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/route_image.tcl > $(BUILD)/doc_picture.log 2>&1
