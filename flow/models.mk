# Timing models against the block's own timing

MODELS_WORK ?= $(BUILD)/models
MODELS_TABLE ?= $(HANDOFF_DIR)/models_check.tsv
MODELS_THREADS ?= 4
# agreement of model and own slack, in ns
MODELS_TOLERANCE ?= 0.005

# the corners of the models, with the views that make handoff gives each
MODELS_CORNERS := $(MODEL_CORNERS)

# constraints and model of each mode, CORNER standing for the corner
MODELS_MODES := func shift
MODELS_SDC_func := $(HANDOFF_DIR)/model.sdc
MODELS_SDC_shift := $(HANDOFF_DIR)/model_shift.sdc
MODELS_LIB_func := $(HANDOFF_DIR)/$(TOP)_CORNER.lib
MODELS_LIB_shift := $(HANDOFF_DIR)/$(TOP)_shift_CORNER.lib

# Each mode and corner is timed in MODE/CORNER under the work folder.
MODELS_RUNS := $(foreach mode,$(MODELS_MODES),$(addprefix $(mode)/,$(MODELS_CORNERS)))
MODELS_FILES := $(foreach run,$(MODELS_RUNS),$(addprefix $(MODELS_WORK)/$(run)/,own.txt wrapper.sdc model.txt))
run_mode = $(firstword $(subst /, ,$*))
run_corner = $(lastword $(subst /, ,$*))

.PHONY: models-check
.NOTPARALLEL: models-check

# compare every mode and corner and write the table
models-check: $(MODELS_FILES)
	set -o pipefail; $(PYTHON) scripts/check_models.py compare --work $(MODELS_WORK) --top $(TOP) \
	  --modes $(foreach mode,$(MODELS_MODES),$(mode)=$(MODELS_LIB_$(mode))) \
	  --corners $(foreach corner,$(MODELS_CORNERS),$(corner)=$(MODEL_CELL_CORNER_$(corner))) \
	  --cell-library $(PLATFORM_DIR)/lib/sg13g2_stdcell_CORNER.lib --tolerance $(MODELS_TOLERANCE) \
	  --table $(MODELS_TABLE) 2>&1 | tee $(MODELS_WORK)/compare.log

$(MODELS_WORK)/%: THREADS = $(MODELS_THREADS)
$(MODELS_WORK)/%: PNR_LOG = $(basename $@).session.log

# time the routed block, afresh on every call
$(MODELS_WORK)/%/own.txt: FORCE
	@rm -f $@ && mkdir -p $(@D)
	export MODELS_SIDE=own MODELS_MODE=$(run_mode) MODELS_CORNER=$(run_corner) MODELS_WORK=$(@D) \
	  MODELS_SDC=$(MODELS_SDC_$(run_mode)) MODELS_CELL_CORNER=$(MODEL_CELL_CORNER_$(run_corner)) \
	  MODELS_SRAM_CORNER=$(MODEL_SRAM_CORNER_$(run_corner)); \
	  $(PNR) scripts/check_models.tcl 2>&1 | tee $(@D)/own.log; exit $${PIPESTATUS[0]}

# write the wrapper, with the port budgets moved to the model's clock pins
$(MODELS_WORK)/%/wrapper.sdc: $(MODELS_WORK)/%/own.txt
	@rm -f $@
	$(PYTHON) scripts/check_models.py wrapper --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP) --work $(@D)

# time the model in the wrapper
$(MODELS_WORK)/%/model.txt: $(MODELS_WORK)/%/wrapper.sdc
	@rm -f $@
	export MODELS_SIDE=model MODELS_MODE=$(run_mode) MODELS_CORNER=$(run_corner) MODELS_WORK=$(@D) \
	  MODELS_LIB=$(subst CORNER,$(run_corner),$(MODELS_LIB_$(run_mode))); \
	  $(PNR) scripts/check_models.tcl 2>&1 | tee $(@D)/model.log; exit $${PIPESTATUS[0]}
