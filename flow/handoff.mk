# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
# the routed database that the views come from
VIEWS_SOURCE ?= $(ROUTED)
export HANDOFF_DIR
export ROUTED
export VIEWS_SOURCE

SHIFT_SDC ?= constraints/shift.sdc
MODEL_CORNERS := slow typ fast
MODEL_CELL_CORNER_slow := slow_1p08V_125C
MODEL_SRAM_CORNER_slow := slow_1p08V_125C
MODEL_CELL_CORNER_typ := typ_1p20V_25C
MODEL_SRAM_CORNER_typ := typ_1p20V_25C
MODEL_CELL_CORNER_fast := fast_1p32V_m40C
MODEL_SRAM_CORNER_fast := fast_1p32V_m55C

# func models keep their names, shift models carry the mode
model_files = $(foreach corner,$(MODEL_CORNERS),$(1)/$(TOP)_$(corner).lib $(1)/$(TOP)_shift_$(corner).lib)
MODEL_FILES := $(call model_files,$(HANDOFF_DIR))

# Views of one layout as $(call HANDOFF_RULES,TARGET,FOLDER,LAYOUT,FIRST,CONSTRAINTS), with LAYOUT the
# routed database without its suffix, FIRST the prerequisites to make before the views and CONSTRAINTS
# the folder of the release's func.sdc and shift.sdc, constraints/ where it is empty.
# The layout scripts take the folder and the layout from the environment.
define HANDOFF_RULES
.PHONY: $(1)

$(1): $(4) $(2)/$(TOP).gds $(call model_files,$(2)) $(2)/func.sdc $(2)/shift.sdc $(2)/pin_order.csv
	@ls -l $(2)

$(2)/%: export HANDOFF_DIR := $(2)
$(2)/%: export VIEWS_SOURCE := $(3)
$(2)/%: private PNR_LOG = $(2)/logs/$$(notdir $$(basename $$@)).log

$(2)/$(TOP).lef $(2)/$(TOP).v $(2)/$(TOP).spef &: $(3).odb flow/handoff_views.tcl flow/handoff_abstract.tcl
	@mkdir -p $(2)
	$$(PNR) flow/handoff_views.tcl 2>&1 | tee $(2)/views.log; exit $$$${PIPESTATUS[0]}

# The models are timed without the SDC's driving cells, which would count the driver
# of the clock port into every arc.
$(2)/model.sdc: $(if $(5),$(5)/func.sdc,$$(FUNC_SDC))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(2)/model_shift.sdc: $(if $(5),$(5)/shift.sdc,$$(SHIFT_SDC))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

# one session for each mode and corner
$(2)/$(TOP)_%.lib: $(2)/$(TOP).spef $(2)/model.sdc flow/handoff_model.tcl
	export MODEL_MODE=func MODEL_SDC=$(2)/model.sdc MODEL_CORNER=$$* \
	  MODEL_CELL_CORNER=$$(MODEL_CELL_CORNER_$$*) MODEL_SRAM_CORNER=$$(MODEL_SRAM_CORNER_$$*) MODEL_LIB=$$@; \
	  $$(PNR) flow/handoff_model.tcl 2>&1 | tail -n 3; exit $$$${PIPESTATUS[0]}

$(2)/$(TOP)_shift_%.lib: $(2)/$(TOP).spef $(2)/model_shift.sdc flow/handoff_model.tcl
	export MODEL_MODE=shift MODEL_SDC=$(2)/model_shift.sdc MODEL_CORNER=$$* \
	  MODEL_CELL_CORNER=$$(MODEL_CELL_CORNER_$$*) MODEL_SRAM_CORNER=$$(MODEL_SRAM_CORNER_$$*) MODEL_LIB=$$@; \
	  $$(PNR) flow/handoff_model.tcl 2>&1 | tail -n 3; exit $$$${PIPESTATUS[0]}

$(2)/$(TOP).gds: $(3).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/%.sdc: $(or $(5),constraints)/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/pin_order.csv: $$(PIN_ORDER)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Views of a later release and their checks, as $(call release_views,PREFIX,FOLDER,LAYOUT,FIRST,CONSTRAINTS):
# the targets PREFIXhandoff, PREFIXabstract-check and PREFIXmodels-check, with their files in
# FOLDER/handoff, FOLDER/abstract and FOLDER/models.
release_views = $(eval $(call HANDOFF_RULES,$(1)handoff,$(2)/handoff,$(3),$(4),$(5)))$(eval \
  $(call ABSTRACT_RULES,$(1)abstract-check,$(2)/abstract,$(2)/handoff,$(3)))$(eval \
  $(call MODELS_RULES,$(1)models-check,$(2)/models,$(2)/handoff,$(3)))

# release 1.0
$(eval $(call HANDOFF_RULES,handoff,$(HANDOFF_DIR),$(VIEWS_SOURCE)))

# feed points of the IR analysis, where the chip's TopMetal2 straps cross the block's pins
.PHONY: power-sources
power-sources: $(VIEWS_SOURCE).def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(VIEWS_SOURCE).def signoff/$(TOP).power.toml --pitch 100

# A release's picture of its routed block at 3 um a pixel, as $(call doc_picture,TARGET,LAYOUT,FOLDER,IMAGE):
# LAYOUT.def in FOLDER drawn into doc/images/IMAGE. The README shows the latest release's as routed.png.
define DOC_PICTURE_RULES
.PHONY: $(1)
$(1): $(2).def flow/route_image.tcl
	ROUTE_DIR=$(3) IMAGE_RESOLUTION=3.0 IMAGE_FILE=doc/images/$(4) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/route_image.tcl > $(3)/doc_picture.log 2>&1
endef

doc_picture = $(eval $(call DOC_PICTURE_RULES,$(1),$(2),$(3),$(4)))

$(call doc_picture,doc-picture,$(VIEWS_SOURCE),$(ROUTE_DIR),routed-1.0.png)
