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
export FLOW_SDC ?= constraints/flow.sdc

# floorplan
export FLOORPLAN_UTILIZATION := 52
export FLOORPLAN_TOLERANCE := 3
export CORE_WIDTH := 2480.64
export CORE_HEIGHT := 1553.58
export FLOORPLAN_MARGIN := 10
export MACRO_HALO := 20
export MACRO_CHANNEL := 80
export SOUTH_STRIP := 60
export ROUTING_LAYERS := Metal1-TopMetal1
export PIN_ORDER := flow/pin_order.csv

# global placement and scan
export GPL_DENSITY := 0.62
export SCAN_CHAINS := 8

# placement
export PLACE_SETUP_MARGIN := 0.05
export PLACE_SLACK_TARGET := -0.43

# clock trees
export CTS_CLOCK_GATE := sg13g2_slgcp_1
export CTS_TRUNK_CELL := sg13g2_buf_16
export CTS_TRUNK_SPACING := 700
export CTS_TRUNK_LAYERS := Metal5-TopMetal1
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_MAX_SKEW := 0.3
export CTS_SETUP_MARGIN := 0.1
# One hold margin for every endpoint, sized for the SRAM inputs, which extraction takes up to 0.06 ns
# of hold from. The margin on the SRAM inputs alone, as a clock uncertainty on their clock pins, took
# 888 hold buffers against 677 on the same tree (run route-07), so the shift paths keep it too.
export CTS_HOLD_MARGIN := 0.1
export CTS_SRAM_LEAD := 0.1
export CTS_SRAM_DELAY_CELL := sg13g2_buf_2

# layout tool hooks
export PNR_CTS_HOOK ?= tools/pnr_cts.tcl
export PNR_ROUTE_HOOK ?= tools/pnr_route.tcl

# routing
export ROUTE_CLOCK_LAYERS := Metal3-TopMetal1
export ROUTE_LAYER_ADJUSTMENT := Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
export ROUTE_SETUP_MARGIN := 0.05
export ROUTE_SLEW_MARGIN := 20
export ROUTE_CAP_MARGIN := 10
export ROUTE_HOLD_MARGIN := 0.15
export ROUTE_DIODE := sg13g2_antennanp
export ROUTE_ANTENNA_MARGIN := 30
export ROUTE_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

FLOORPLAN_SETTINGS := FLOORPLAN_UTILIZATION FLOORPLAN_TOLERANCE CORE_WIDTH \
  CORE_HEIGHT FLOORPLAN_MARGIN MACRO_HALO MACRO_CHANNEL SOUTH_STRIP ROUTING_LAYERS
GPL_SETTINGS := GPL_DENSITY SCAN_CHAINS
PLACE_SETTINGS := PLACE_SETUP_MARGIN PLACE_SLACK_TARGET
GRT_SETTINGS := ROUTING_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN \
  ROUTE_HOLD_MARGIN ROUTE_DIODE ROUTE_ANTENNA_MARGIN
ROUTE_SETTINGS := ROUTING_LAYERS ROUTE_CLOCK_LAYERS ROUTE_FILL_CELLS
CTS_SETTINGS := CTS_CLOCK_GATE CTS_TRUNK_CELL CTS_TRUNK_SPACING CTS_TRUNK_LAYERS CTS_BUFFERS \
  CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_SRAM_LEAD CTS_SRAM_DELAY_CELL

FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) $(FUNC_SDC) $(PIN_ORDER) flow/load.tcl flow/floorplan.tcl \
  flow/macros.tcl flow/power.tcl flow/pins.py flow/scan_swap.tcl
GPL_INPUTS := $(FLOW_SDC) $(FUNC_SDC) flow/load.tcl flow/gpl.tcl flow/scan_stitch.tcl
PLACE_INPUTS := $(FLOW_SDC) $(FUNC_SDC) flow/load.tcl flow/place.tcl flow/image.tcl
CTS_INPUTS := $(FLOW_SDC) $(FUNC_SDC) flow/load.tcl flow/cts.tcl $(PNR_CTS_HOOK)
GRT_INPUTS := $(FLOW_SDC) $(FUNC_SDC) flow/load.tcl flow/grt.tcl
ROUTE_INPUTS := $(FLOW_SDC) $(FUNC_SDC) flow/load.tcl flow/route.tcl $(PNR_ROUTE_HOOK)

PLACED := $(PLACE_DIR)/$(TOP).placed
export CTS_DIR := $(BUILD)/cts
CLOCKED := $(CTS_DIR)/$(TOP).cts
export ROUTE_DIR := $(BUILD)/route
ROUTED := $(ROUTE_DIR)/$(TOP)
PNR = $(or $(PNR_RUN),$(error PNR_RUN is not set: the tools' make include gives it))

.PHONY: floorplan gpl place cts grt route gds clock-check gpl-check place-check FORCE

floorplan: $(PLACE_DIR)/floorplan.odb
gpl: $(PLACE_DIR)/gpl.odb
place: $(PLACED).def $(PLACED).png
cts: $(CLOCKED).def
grt: $(ROUTE_DIR)/grt.odb
route: $(ROUTED).def
gds: $(ROUTED).gds $(ROUTED).png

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

$(CTS_DIR)/cts.hash: $(PLACE_DIR)/place.hash FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(CTS_INPUTS) $<; $(foreach v,$(CTS_SETTINGS),echo "$(v)=$($(v))";) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ROUTE_DIR)/grt.hash: $(CTS_DIR)/cts.hash FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(GRT_INPUTS) $<; $(foreach v,$(GRT_SETTINGS),echo "$(v)=$($(v))";) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ROUTE_DIR)/route.hash: $(ROUTE_DIR)/grt.hash FORCE
	@{ sha256sum $(ROUTE_INPUTS) $<; $(foreach v,$(ROUTE_SETTINGS),echo "$(v)=$($(v))";) } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PLACE_DIR)/floorplan.odb $(PLACE_DIR)/floorplan.def &: $(PLACE_DIR)/floorplan.hash
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(PLACE_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

$(PLACE_DIR)/gpl.odb $(PLACE_DIR)/gpl.def $(PLACE_DIR)/chains.txt &: $(PLACE_DIR)/gpl.hash $(PLACE_DIR)/floorplan.odb
	$(PNR) flow/gpl.tcl 2>&1 | tee $(PLACE_DIR)/gpl.log; exit $${PIPESTATUS[0]}

$(PLACED).odb $(PLACED).def $(PLACED).v &: $(PLACE_DIR)/place.hash $(PLACE_DIR)/gpl.odb
	$(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log; exit $${PIPESTATUS[0]}

$(CLOCKED).odb $(CLOCKED).def &: $(CTS_DIR)/cts.hash $(PLACED).odb
	$(PNR) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log; exit $${PIPESTATUS[0]}

$(ROUTE_DIR)/grt.odb $(ROUTE_DIR)/grt.guide &: $(ROUTE_DIR)/grt.hash $(CLOCKED).odb
	$(PNR) flow/grt.tcl 2>&1 | tee $(ROUTE_DIR)/grt.log; exit $${PIPESTATUS[0]}

$(ROUTED).odb $(ROUTED).def $(ROUTED).v &: $(ROUTE_DIR)/route.hash $(ROUTE_DIR)/grt.odb
	$(PNR) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log; exit $${PIPESTATUS[0]}

# GDS merged with the cell and SRAM layouts
# The flow's scripts write the KLayout technology with the LEF paths and stream the DEF, in place.
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The kit's SRAM layouts hold empty bit-cell placeholders of their own.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_.*

$(ROUTE_DIR)/gds.hash: $(ROUTE_DIR)/route.hash FORCE
	@{ sha256sum scripts/gds_pins.py $<; echo "GDS_FILES=$(STDCELL_GDS) $(SRAM_GDS)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ROUTED).gds: $(ROUTE_DIR)/gds.hash $(ROUTED).def
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ROUTE_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(ROUTE_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ROUTED).def \
	  -rd in_files="$(STDCELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(ROUTE_DIR)/merged.gds \
	  -rd tech_file=$(ROUTE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ROUTE_DIR)/gds.log; exit $${PIPESTATUS[0]}
	$(KLAYOUT_PYTHON) scripts/gds_pins.py $(ROUTE_DIR)/merged.gds $@

# picture of the routed design
$(ROUTED).png: $(ROUTED).def flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_image.tcl 2>&1 | tee $(ROUTE_DIR)/image.log; exit $${PIPESTATUS[0]}

# core_clk insertion delay and skew, on the clock tree and on the routed design
clock-check: $(CLOCKED).def $(ROUTED).def
	export CHECK_DEF=$(CLOCKED).def; $(PNR) scripts/check_clock.tcl 2>&1 | tee $(CTS_DIR)/check_clock.log; exit $${PIPESTATUS[0]}
	export CHECK_DEF=$(ROUTED).def; $(PNR) scripts/check_clock.tcl 2>&1 | tee $(ROUTE_DIR)/check_clock.log; exit $${PIPESTATUS[0]}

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
