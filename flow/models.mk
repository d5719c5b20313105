# Timing models against the block's own timing

MODELS_WORK ?= $(BUILD)/models
MODELS_THREADS ?= 4
# agreement of model and own slack, in ns
MODELS_TOLERANCE ?= 0.005

# the corners of the models, with the views that make handoff gives each
MODELS_CORNERS := $(MODEL_CORNERS)

# constraints and model of each mode in a hand-off folder, CORNER standing for the corner
MODELS_MODES := func shift
MODELS_SDC_func = $(1)/model.sdc
MODELS_SDC_shift = $(1)/model_shift.sdc
MODELS_LIB_func = $(1)/$(TOP)_CORNER.lib
MODELS_LIB_shift = $(1)/$(TOP)_shift_CORNER.lib

# Each mode and corner is timed in MODE/CORNER under the work folder.
MODELS_RUNS := $(foreach mode,$(MODELS_MODES),$(addprefix $(mode)/,$(MODELS_CORNERS)))
run_mode = $(firstword $(subst /, ,$*))
run_corner = $(lastword $(subst /, ,$*))

# Check the views of one layout as $(call MODELS_RULES,TARGET,WORK,VIEWS,LAYOUT), with VIEWS the
# hand-off folder and LAYOUT the routed database without its suffix.
define MODELS_RULES
.PHONY: $(1)
.NOTPARALLEL: $(1)

# compare every mode and corner and write the table
$(1): $(foreach run,$(MODELS_RUNS),$(addprefix $(2)/$(run)/,own.txt wrapper.sdc model.txt))
	set -o pipefail; $$(PYTHON) scripts/check_models.py compare --work $(2) --top $$(TOP) \
	  --modes $$(foreach mode,$$(MODELS_MODES),$$(mode)=$$(call MODELS_LIB_$$(mode),$(3))) \
	  --corners $$(foreach corner,$$(MODELS_CORNERS),$$(corner)=$$(MODEL_CELL_CORNER_$$(corner))) \
	  --cell-library $$(PLATFORM_DIR)/lib/sg13g2_stdcell_CORNER.lib --tolerance $$(MODELS_TOLERANCE) \
	  --table $(3)/models_check.tsv 2>&1 | tee $(2)/compare.log

$(2)/%: THREADS = $$(MODELS_THREADS)
$(2)/%: PNR_LOG = $$(basename $$@).session.log
$(2)/%: export HANDOFF_DIR := $(3)
$(2)/%: export VIEWS_SOURCE := $(4)

# time the routed block, afresh on every call
$(2)/%/own.txt: FORCE
	@rm -f $$@ && mkdir -p $$(@D)
	export MODELS_SIDE=own MODELS_MODE=$$(run_mode) MODELS_CORNER=$$(run_corner) MODELS_WORK=$$(@D) \
	  MODELS_SDC=$$(call MODELS_SDC_$$(run_mode),$(3)) MODELS_CELL_CORNER=$$(MODEL_CELL_CORNER_$$(run_corner)) \
	  MODELS_SRAM_CORNER=$$(MODEL_SRAM_CORNER_$$(run_corner)); \
	  $$(PNR) scripts/check_models.tcl 2>&1 | tee $$(@D)/own.log; exit $$$${PIPESTATUS[0]}

# write the wrapper, with the port budgets moved to the model's clock pins
$(2)/%/wrapper.sdc: $(2)/%/own.txt
	@rm -f $$@
	$$(PYTHON) scripts/check_models.py wrapper --netlist $(3)/$$(TOP).v --top $$(TOP) --work $$(@D)

# time the model in the wrapper
$(2)/%/model.txt: $(2)/%/wrapper.sdc
	@rm -f $$@
	export MODELS_SIDE=model MODELS_MODE=$$(run_mode) MODELS_CORNER=$$(run_corner) MODELS_WORK=$$(@D) \
	  MODELS_LIB=$$(subst CORNER,$$(run_corner),$$(call MODELS_LIB_$$(run_mode),$(3))); \
	  $$(PNR) scripts/check_models.tcl 2>&1 | tee $$(@D)/model.log; exit $$$${PIPESTATUS[0]}
endef

# release 1.0
$(eval $(call MODELS_RULES,models-check,$(MODELS_WORK),$(HANDOFF_DIR),$(VIEWS_SOURCE)))
