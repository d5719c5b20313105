# Layout flow

PLACE_DIR := $(BUILD)/place
PNR_THREADS := 8

export TOP
export PLACE_DIR
export PNR_THREADS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export NETLIST ?= $(BUILD)/synth/$(TOP).v
export FUNC_SDC ?= constraints/func.sdc

# floorplan
export FLOORPLAN_UTILIZATION := 52
export FLOORPLAN_TOLERANCE := 3
export FLOORPLAN_ASPECT := 1.6
export FLOORPLAN_CELL_GROWTH := 1.12
export FLOORPLAN_MARGIN := 10
export MACRO_HALO := 20
export MACRO_CHANNEL := 80
export ROUTING_LAYERS := Metal1-TopMetal1
export PIN_ORDER := flow/pin_order.csv

# global placement and scan
export GPL_DENSITY := 0.62
export SCAN_CHAINS := 8

# placement
export PLACE_SETUP_MARGIN := 0.05
export PLACE_SLACK_TARGET := -0.43

FLOORPLAN_SETTINGS := FLOORPLAN_UTILIZATION FLOORPLAN_TOLERANCE FLOORPLAN_ASPECT \
  FLOORPLAN_CELL_GROWTH FLOORPLAN_MARGIN MACRO_HALO MACRO_CHANNEL ROUTING_LAYERS
GPL_SETTINGS := GPL_DENSITY SCAN_CHAINS
PLACE_SETTINGS := PLACE_SETUP_MARGIN PLACE_SLACK_TARGET

FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) $(PIN_ORDER) flow/load.tcl flow/floorplan.tcl \
  flow/macros.tcl flow/power.tcl flow/pins.py flow/scan_swap.tcl
GPL_INPUTS := $(FUNC_SDC) flow/load.tcl flow/gpl.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(FUNC_SDC) flow/load.tcl flow/place.tcl flow/image.tcl

PLACED := $(PLACE_DIR)/$(TOP).placed
PNR = $(or $(PNR_RUN),$(error PNR_RUN is not set: the tools' make include gives it))

.PHONY: floorplan gpl place gpl-check place-check FORCE

floorplan: $(PLACE_DIR)/floorplan.odb
gpl: $(PLACE_DIR)/gpl.odb
place: $(PLACED).def $(PLACED).png

# Each stage reruns when the hash of its inputs, its settings and the stage before changes.
# The hash file is rewritten only then, so its date tells make what the content says.
$(PLACE_DIR)/floorplan.hash: $(NETLIST) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOORPLAN_INPUTS); $(foreach v,$(FLOORPLAN_SETTINGS),echo "$(v)=$($(v))";) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PLACE_DIR)/gpl.hash: $(PLACE_DIR)/floorplan.hash FORCE
	@{ sha256sum $(GPL_INPUTS) $<; $(foreach v,$(GPL_SETTINGS),echo "$(v)=$($(v))";) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PLACE_DIR)/place.hash: $(PLACE_DIR)/gpl.hash FORCE
	@{ sha256sum $(PLACE_INPUTS) $<; $(foreach v,$(PLACE_SETTINGS),echo "$(v)=$($(v))";) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PLACE_DIR)/floorplan.odb $(PLACE_DIR)/floorplan.def &: $(PLACE_DIR)/floorplan.hash
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(PLACE_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

$(PLACE_DIR)/gpl.odb $(PLACE_DIR)/gpl.def $(PLACE_DIR)/chains.txt &: $(PLACE_DIR)/gpl.hash $(PLACE_DIR)/floorplan.odb
	$(PNR) flow/gpl.tcl 2>&1 | tee $(PLACE_DIR)/gpl.log; exit $${PIPESTATUS[0]}

$(PLACED).odb $(PLACED).def $(PLACED).v &: $(PLACE_DIR)/place.hash $(PLACE_DIR)/gpl.odb
	$(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log; exit $${PIPESTATUS[0]}

# picture of the placed design
$(PLACED).png: $(PLACED).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl 2>&1 | tee $(PLACE_DIR)/image.log; exit $${PIPESTATUS[0]}

# CI: through global placement, then the constraint, macro and grid checks
gpl-check: $(PLACE_DIR)/gpl.odb
	$(PNR) flow/gpl_check.tcl 2>&1 | tee $(PLACE_DIR)/gpl_check.log; exit $${PIPESTATUS[0]}

# placed design against the floorplan rules
place-check: $(PLACED).def
	$(PYTHON) scripts/check_floorplan.py $(PLACED).def flow/flow.mk

FORCE:
