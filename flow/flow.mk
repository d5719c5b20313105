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
export SCAN_ORDER := serpentine

# placement
export PLACE_SETUP_MARGIN := 0.05
export PLACE_SLACK_TARGET := -0.43
export PLACE_KEEP_PORT_NETS := 0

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

# Each stage of a layout: its folder under the release's build folder, its script and the other files
# it reads, its settings and the files it writes. A stage reruns when the hash of these, the
# constraints and the stage before changes.
LAYOUT_STAGES := floorplan gpl place cts grt route

STAGE_FOLDER_floorplan := place
STAGE_INPUTS_floorplan := flow/floorplan.tcl $(PIN_ORDER) flow/load.tcl flow/macros.tcl flow/power.tcl flow/pins.py \
  flow/scan_swap.tcl
STAGE_SETTINGS_floorplan := FLOORPLAN_UTILIZATION FLOORPLAN_TOLERANCE CORE_WIDTH CORE_HEIGHT FLOORPLAN_MARGIN \
  MACRO_HALO MACRO_CHANNEL SOUTH_STRIP ROUTING_LAYERS
STAGE_FILES_floorplan := floorplan.odb floorplan.def

STAGE_FOLDER_gpl := place
STAGE_INPUTS_gpl := flow/gpl.tcl flow/load.tcl flow/scan_stitch.tcl
STAGE_SETTINGS_gpl := GPL_DENSITY SCAN_CHAINS SCAN_ORDER
STAGE_FILES_gpl := gpl.odb gpl.def chains.txt

STAGE_FOLDER_place := place
STAGE_INPUTS_place := flow/place.tcl flow/load.tcl flow/image.tcl
STAGE_SETTINGS_place := PLACE_SETUP_MARGIN PLACE_SLACK_TARGET PLACE_KEEP_PORT_NETS
STAGE_FILES_place := $(TOP).placed.odb $(TOP).placed.def $(TOP).placed.v
STAGE_TARGETS_place := $(TOP).placed.def $(TOP).placed.png

STAGE_FOLDER_cts := cts
STAGE_INPUTS_cts := flow/cts.tcl flow/load.tcl $(PNR_CTS_HOOK)
STAGE_SETTINGS_cts := CTS_CLOCK_GATE CTS_TRUNK_CELL CTS_TRUNK_SPACING CTS_TRUNK_LAYERS CTS_BUFFERS \
  CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_SRAM_LEAD CTS_SRAM_DELAY_CELL
STAGE_FILES_cts := $(TOP).cts.odb $(TOP).cts.def
STAGE_TARGETS_cts := $(TOP).cts.def

STAGE_FOLDER_grt := route
STAGE_INPUTS_grt := flow/grt.tcl flow/load.tcl
STAGE_SETTINGS_grt := ROUTING_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN \
  ROUTE_CAP_MARGIN ROUTE_HOLD_MARGIN ROUTE_DIODE ROUTE_ANTENNA_MARGIN
STAGE_FILES_grt := grt.odb grt.guide

STAGE_FOLDER_route := route
STAGE_INPUTS_route := flow/route.tcl flow/load.tcl $(PNR_ROUTE_HOOK)
STAGE_SETTINGS_route := ROUTING_LAYERS ROUTE_CLOCK_LAYERS ROUTE_FILL_CELLS
STAGE_FILES_route := $(TOP).odb $(TOP).def $(TOP).v
STAGE_TARGETS_route := $(TOP).def

PLACED := $(PLACE_DIR)/$(TOP).placed
export CTS_DIR := $(BUILD)/cts
CLOCKED := $(CTS_DIR)/$(TOP).cts
export ROUTE_DIR := $(BUILD)/route
ROUTED := $(ROUTE_DIR)/$(TOP)
PNR = $(or $(PNR_RUN),$(error PNR_RUN is not set: the tools' make include gives it))

# Stage names and paths. A release's stages are the standard ones with its extra stages, each given as
# NAME:AFTER, after the stage AFTER. An extra stage writes NAME.odb and NAME.def unless it lists its files.
empty :=
space := $(empty) $(empty)
layout_stages = $(foreach stage,$(LAYOUT_STAGES),$(stage) $(foreach extra,$(1),$(if \
  $(filter $(stage),$(word 2,$(subst :, ,$(extra)))),$(word 1,$(subst :, ,$(extra))))))
stage_before = $(filter-out -,$(lastword $(subst :, ,$(firstword $(subst :$(1):, ,-:$(subst $(space),:,$(strip $(2))):)))))
stage_dir = $(1)/$(STAGE_FOLDER_$(2))
stage_files = $(addprefix $(call stage_dir,$(1),$(2))/,$(or $(STAGE_FILES_$(2)),$(2).odb $(2).def))
stage_db = $(firstword $(call stage_files,$(1),$(2)))
stage_hash = $(call stage_dir,$(1),$(2))/$(2).hash

# A setting of a release: the variable with the release's prefix where it is set, else the common one.
layout_setting = $(if $(and $(1),$(filter-out undefined,$(origin $(1)$(2)))),$($(1)$(2)),$($(2)))

# The folders, netlist, constraints and the settings that the release overrides, for its stage scripts
layout_env = export PLACE_DIR=$(1)/place CTS_DIR=$(1)/cts ROUTE_DIR=$(1)/route NETLIST=$(2) \
  FLOW_SDC=$(call layout_setting,$(3),FLOW_SDC) FUNC_SDC=$(call layout_setting,$(3),FUNC_SDC) $(strip $(if $(3),$(foreach \
  setting,$(sort $(foreach stage,$(call layout_stages,$(4)),$(STAGE_SETTINGS_$(stage)))),$(if \
  $(filter-out undefined,$(origin $(3)$(setting))),$(setting)='$($(3)$(setting))'))))

# One stage of a release as $(call LAYOUT_STAGE,PREFIX,FOLDER,NETLIST,SETTINGS,EXTRA,STAGE,BEFORE), with
# the arguments of LAYOUT_RULES and the stage before, empty for the floorplan. The hash file is rewritten
# only when its content changes, so its date tells make what the content says.
define LAYOUT_STAGE
.PHONY: $(1)$(6)
$(1)$(6): $(if $(STAGE_TARGETS_$(6)),$(addprefix $(call stage_dir,$(2),$(6))/,$(STAGE_TARGETS_$(6))),$(call stage_db,$(2),$(6)))

$(call stage_hash,$(2),$(6)): $(if $(7),$(call stage_hash,$(2),$(7)),$(3)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(if $(7),,$(3)) $(call layout_setting,$(4),FLOW_SDC) $(call layout_setting,$(4),FUNC_SDC) \
	  $(STAGE_INPUTS_$(6)) $(if $(7),$$<); $(foreach setting,$(STAGE_SETTINGS_$(6)),echo \
	  "$(setting)=$(call layout_setting,$(4),$(setting))";) } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call stage_files,$(2),$(6)) &: PNR_LOG = $(2)/logs/$$(notdir $$(basename $$@)).log
$(call stage_files,$(2),$(6)) &: $(call stage_hash,$(2),$(6)) $(if $(7),$(call stage_db,$(2),$(7)))
	$(call layout_env,$(2),$(3),$(4),$(5)) $(if $(7),START_DB=$(call stage_db,$(2),$(7))) \
	  $(if $(filter $(6),$(LAYOUT_STAGES)),,STAGE_RESULT=$(basename $(call stage_db,$(2),$(6)))); \
	  $$(PNR) $(firstword $(STAGE_INPUTS_$(6))) 2>&1 | tee $(call stage_dir,$(2),$(6))/$(6).log; exit $$$${PIPESTATUS[0]}
endef

# GDS, pictures and the clock check of a release, as $(call LAYOUT_RESULTS,PREFIX,FOLDER)
# The flow's scripts write the KLayout technology with the LEF paths and stream the DEF, in place.
define LAYOUT_RESULTS
.PHONY: $(1)gds $(1)clock-check

$(1)gds: $(2)/route/$(TOP).gds $(2)/route/$(TOP).png

$(2)/route/gds.hash: $(2)/route/route.hash FORCE
	@{ sha256sum scripts/gds_pins.py $$<; echo "GDS_FILES=$(STDCELL_GDS) $(SRAM_GDS)"; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(2)/route/$(TOP).gds: $(2)/route/gds.hash $(2)/route/$(TOP).def
	$$(KLAYOUT_PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(2)/route/klayout.lyt --lef-files $$(LAYOUT_LEFS) --reference-dir $(2)/route \
	  --map-files $$(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(2)/route/$(TOP).def \
	  -rd in_files="$$(STDCELL_GDS) $$(SRAM_GDS)" -rd seal_file= -rd out_file=$(2)/route/merged.gds \
	  -rd tech_file=$(2)/route/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/route/gds.log; exit $$$${PIPESTATUS[0]}
	$$(KLAYOUT_PYTHON) scripts/gds_pins.py $(2)/route/merged.gds $$@

# pictures of the placed and the routed design
$(2)/place/$(TOP).placed.png: $(2)/place/$(TOP).placed.def flow/image.tcl
	PLACE_DIR=$(2)/place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl 2>&1 \
	  | tee $(2)/place/image.log; exit $$$${PIPESTATUS[0]}

$(2)/route/$(TOP).png: $(2)/route/$(TOP).def flow/route_image.tcl
	ROUTE_DIR=$(2)/route QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_image.tcl 2>&1 \
	  | tee $(2)/route/image.log; exit $$$${PIPESTATUS[0]}

# core_clk insertion delay and skew, on the clock tree and on the routed design, at each corner of
# CLOCK_CHECK_CORNERS
$(1)clock-check: PNR_LOG = $(2)/logs/$(1)clock-check.log
$(1)clock-check: $(2)/cts/$(TOP).cts.def $(2)/route/$(TOP).def
	@for corner in $$(CLOCK_CHECK_CORNERS); do \
	  suffix=$$$$([ $$$$corner = slow ] || echo _$$$$corner); \
	  for stage in cts/$(TOP).cts route/$(TOP); do \
	    (export CHECK_DEF=$(2)/$$$$stage.def CHECK_CORNER=$$$$corner; $$(PNR) scripts/check_clock.tcl 2>&1 \
	      | tee $(2)/$$$${stage%%/*}/check_clock$$$$suffix.log; exit $$$${PIPESTATUS[0]}) || exit 1; \
	  done; \
	done
endef

CLOCK_CHECK_CORNERS ?= slow

# The layout of a release from synthesis to GDS, as $(call LAYOUT_RULES,PREFIX,FOLDER,NETLIST,SETTINGS,EXTRA):
# targets named PREFIX followed by the stage (floorplan, gpl, place, cts, grt, route, gds, clock-check and
# each extra stage), into FOLDER/place, FOLDER/cts and FOLDER/route, from NETLIST. SETTINGS is the prefix
# of the variables by which the release overrides a setting (PREFIXGPL_DENSITY for GPL_DENSITY), and
# EXTRA the extra stages as NAME:AFTER.
LAYOUT_RULES = $(foreach stage,$(call layout_stages,$(5)),$(eval $(call LAYOUT_STAGE,$(1),$(2),$(3),$(4),$(5),$(stage),$(call \
  stage_before,$(stage),$(call layout_stages,$(5))))))$(eval $(call LAYOUT_RESULTS,$(1),$(2)))

# GDS merged with the cell and SRAM layouts
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The kit's SRAM layouts hold empty bit-cell placeholders of their own.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_.*

.PHONY: FORCE

# release 1.0
$(call LAYOUT_RULES,,$(BUILD),$(NETLIST),,)

# CI: through global placement, then the constraint, macro and grid checks
.PHONY: gpl-check place-check

gpl-check: $(PLACE_DIR)/gpl.odb
	$(PNR) flow/gpl_check.tcl 2>&1 | tee $(PLACE_DIR)/gpl_check.log; exit $${PIPESTATUS[0]}

# placed design against the floorplan rules
place-check: $(PLACED).def
	$(PYTHON) scripts/check_floorplan.py $(PLACED).def flow/flow.mk

FORCE:
