# Functional ECO of the routed layout

ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(ECO_SRC)
ECO_SOURCES_READY := $(ECO_SRC)/applied
export ECO_SYNTH_DIR := $(ECO_BUILD)/synth
export ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
export ECO_START_DB ?= $(ROUTE_DIR)/$(TOP).odb
ECO_START_NETLIST ?= $(ROUTE_DIR)/$(TOP).v
ECO_OLD_NETLIST ?= $(BUILD)/synth/$(TOP).v
export ECO_RESULT := $(ECO_LAYOUT_DIR)/$(TOP)

ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# placement, clock leaves and repair of the new cells
export ECO_LEAF_CELL := sg13g2_buf_8
export ECO_TAP_CELL := sg13g2_buf_2
export ECO_TAP_SIZES := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export ECO_LEAF_SIZE := 8
export ECO_MAX_FANOUT := 8
export ECO_DISPLACEMENT := 40
# clock of the self-test ports' registers behind their macro's, against the BIST pins' hold time
export ECO_BIST_LATE := 0.3
# clock of the compare registers behind their macro's, on the estimates
export ECO_COMPARE_LEAD := 0.25
# most that a tap may move a clock sink of the start
export ECO_CLOCK_SHIFT := 0.06
# repair rounds on the extracted route, and the slack they aim for
export ECO_ROUTE_ROUNDS := 2
export ECO_ROUTE_MARGIN := 0.1

ECO_SETTINGS := ECO_LEAF_CELL ECO_TAP_CELL ECO_TAP_SIZES ECO_LEAF_SIZE ECO_MAX_FANOUT ECO_DISPLACEMENT \
  ECO_BIST_LATE ECO_COMPARE_LEAD ECO_CLOCK_SHIFT ECO_ROUTE_ROUNDS ECO_ROUTE_MARGIN CTS_SRAM_LEAD CTS_SRAM_DELAY_CELL \
  CTS_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ROUTE_HOLD_MARGIN ROUTE_DIODE \
  ROUTE_ANTENNA_MARGIN ROUTE_FILL_CELLS ROUTING_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT

.PHONY: eco eco-synth eco-diff eco-layout eco-gds eco-equiv eco-scan eco-timing eco-clock-check eco-clock-check-start \
  eco-edit eco-clock eco-scan-stitch eco-repair eco-route

eco: eco-gds
eco-synth: $(ECO_NETLIST)
eco-diff: $(ECO_LAYOUT_DIR)/changes.tcl
eco-layout: $(ECO_RESULT).def
eco-gds: $(ECO_RESULT).gds $(ECO_RESULT).png

# synthesis of the patched sources, with the script and settings of release 1.0
$(ECO_SYNTH_DIR)/files.f: $(ECO_SOURCES_READY) FORCE
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*$$/d' -e 's|^|$(ECO_SOURCES)/|' $(ECO_SOURCES)/rtl/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SYNTH_DIR)/inputs.hash: $(ECO_SYNTH_DIR)/files.f FORCE
	@$(STAMP) $@ -s ENGINES=$(ENGINES) tools/synth.tcl $(ECO_SOURCES)/constraints/func.sdc $< $$(cat $<)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.hash
	set -o pipefail; $(SYNTH_RUN) $(@D) $(ENGINES) $(SYNTH_THREADS) $(ECO_SYNTH_DIR)/files.f \
	  $(ECO_SOURCES)/constraints/func.sdc 2>&1 | tee $(@D)/synth.log || { rm -f $@; exit 1; }

# change list: the cones that differ between the syntheses, against the routed netlist
$(ECO_LAYOUT_DIR)/diff.hash: $(ECO_NETLIST) FORCE
	@$(STAMP) $@ scripts/eco_diff.py scripts/eco_netlist.py $(ECO_OLD_NETLIST) $(ECO_NETLIST) $(ECO_START_NETLIST) \
	  $(dir $(ECO_OLD_NETLIST))registers.tsv $(ECO_SYNTH_DIR)/registers.tsv

$(ECO_LAYOUT_DIR)/changes.tcl $(ECO_LAYOUT_DIR)/logic.v &: $(ECO_LAYOUT_DIR)/diff.hash
	set -o pipefail; $(PYTHON) scripts/eco_diff.py --old $(ECO_OLD_NETLIST) --new $(ECO_NETLIST) \
	  --old-registers $(dir $(ECO_OLD_NETLIST))registers.tsv --new-registers $(ECO_SYNTH_DIR)/registers.tsv \
	  --routed $(ECO_START_NETLIST) --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  --changes $(ECO_LAYOUT_DIR)/changes.tcl --netlist $(ECO_LAYOUT_DIR)/logic.v \
	  --report $(ECO_LAYOUT_DIR)/diff.json --work $(ECO_LAYOUT_DIR)/proof 2>&1 | tee $(ECO_LAYOUT_DIR)/diff.log

# layout stages, each from the database of the one before
# A stage reruns when its script, its settings or the stage before change. The start's files are
# read and hashed, never prerequisites, so that make leaves the release 1.0 database alone.
$(ECO_LAYOUT_DIR)/edit.hash: $(ECO_LAYOUT_DIR)/diff.hash FORCE
	@$(STAMP) $@ -s "$(foreach v,$(ECO_SETTINGS),$(v)=$($(v)))" flow/eco_edit.tcl flow/eco_common.tcl \
	  $(FLOW_SDC) $(FUNC_SDC) $(ECO_START_DB) $<

$(ECO_LAYOUT_DIR)/clock.hash: $(ECO_LAYOUT_DIR)/edit.hash FORCE
	@$(STAMP) $@ flow/eco_clock.tcl flow/eco_common.tcl $<

$(ECO_LAYOUT_DIR)/scan.hash: $(ECO_LAYOUT_DIR)/clock.hash FORCE
	@$(STAMP) $@ flow/eco_scan.tcl flow/eco_common.tcl $<

$(ECO_LAYOUT_DIR)/repair.hash: $(ECO_LAYOUT_DIR)/scan.hash FORCE
	@$(STAMP) $@ flow/eco_repair.tcl flow/eco_common.tcl $<

$(ECO_LAYOUT_DIR)/route.hash: $(ECO_LAYOUT_DIR)/repair.hash FORCE
	@$(STAMP) $@ flow/eco_route.tcl flow/eco_common.tcl $(PNR_ROUTE_HOOK) $<

ECO_PNR = $(PNR_RUN) $(1) 2>&1 | tee $(ECO_LAYOUT_DIR)/$(2).log; exit $${PIPESTATUS[0]}

$(ECO_LAYOUT_DIR)/1_edit.odb: PNR_LOG = $(ECO_LAYOUT_DIR)/logs/edit.log
$(ECO_LAYOUT_DIR)/1_edit.odb: $(ECO_LAYOUT_DIR)/edit.hash $(ECO_LAYOUT_DIR)/changes.tcl
	$(call ECO_PNR,flow/eco_edit.tcl,edit)

$(ECO_LAYOUT_DIR)/2_clock.odb: PNR_LOG = $(ECO_LAYOUT_DIR)/logs/clock.log
$(ECO_LAYOUT_DIR)/2_clock.odb: $(ECO_LAYOUT_DIR)/clock.hash $(ECO_LAYOUT_DIR)/1_edit.odb
	$(call ECO_PNR,flow/eco_clock.tcl,clock)

$(ECO_LAYOUT_DIR)/3_scan.odb $(ECO_LAYOUT_DIR)/chains.txt &: PNR_LOG = $(ECO_LAYOUT_DIR)/logs/scan.log
$(ECO_LAYOUT_DIR)/3_scan.odb $(ECO_LAYOUT_DIR)/chains.txt &: $(ECO_LAYOUT_DIR)/scan.hash $(ECO_LAYOUT_DIR)/2_clock.odb
	$(call ECO_PNR,flow/eco_scan.tcl,scan)

$(ECO_LAYOUT_DIR)/4_repair.odb: PNR_LOG = $(ECO_LAYOUT_DIR)/logs/repair.log
$(ECO_LAYOUT_DIR)/4_repair.odb: $(ECO_LAYOUT_DIR)/repair.hash $(ECO_LAYOUT_DIR)/3_scan.odb
	$(call ECO_PNR,flow/eco_repair.tcl,repair)

$(ECO_RESULT).odb $(ECO_RESULT).def $(ECO_RESULT).v &: PNR_LOG = $(ECO_LAYOUT_DIR)/logs/route.log
$(ECO_RESULT).odb $(ECO_RESULT).def $(ECO_RESULT).v &: $(ECO_LAYOUT_DIR)/route.hash $(ECO_LAYOUT_DIR)/4_repair.odb
	$(call ECO_PNR,flow/eco_route.tcl,route)

eco-edit: $(ECO_LAYOUT_DIR)/1_edit.odb
eco-clock: $(ECO_LAYOUT_DIR)/2_clock.odb
eco-scan-stitch: $(ECO_LAYOUT_DIR)/3_scan.odb
eco-repair: $(ECO_LAYOUT_DIR)/4_repair.odb
eco-route: $(ECO_RESULT).def

# GDS, merged as for release 1.0, and a picture
$(ECO_RESULT).gds: $(ECO_RESULT).def scripts/gds_pins.py
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_LAYOUT_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO_LAYOUT_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_RESULT).def \
	  -rd in_files="$(STDCELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(ECO_LAYOUT_DIR)/merged.gds \
	  -rd tech_file=$(ECO_LAYOUT_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LAYOUT_DIR)/gds.log; exit $${PIPESTATUS[0]}
	$(KLAYOUT_PYTHON) scripts/gds_pins.py $(ECO_LAYOUT_DIR)/merged.gds $@

$(ECO_RESULT).png: $(ECO_RESULT).def flow/route_image.tcl
	ROUTE_DIR=$(ECO_LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_image.tcl 2>&1 \
	  | tee $(ECO_LAYOUT_DIR)/image.log; exit $${PIPESTATUS[0]}

# core_clk insertion delay, skew and SRAM clock lead over every sink, before and after
eco-clock-check: $(ECO_RESULT).def
	export CHECK_DEF=$(ECO_RESULT).def; $(PNR) scripts/check_clock.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/check_clock.log; \
	  exit $${PIPESTATUS[0]}

# slack of the start and of the ECO in each mode, on their extracted wires
ECO_TIMING_REPORTS := $(foreach design,start eco,$(foreach mode,func shift,$(ECO_LAYOUT_DIR)/reports/timing_$(design)_$(mode).rpt))

eco-timing: $(ECO_TIMING_REPORTS)

$(ECO_LAYOUT_DIR)/reports/timing_start_%.rpt: PNR_LOG = $(ECO_LAYOUT_DIR)/logs/timing_start_$*.log
$(ECO_LAYOUT_DIR)/reports/timing_start_%.rpt: flow/eco_timing.tcl
	@test -f $(ECO_START_DB) || { echo "the start $(ECO_START_DB) is missing"; exit 1; }
	@mkdir -p $(@D)
	export TIMING_DB=$(ECO_START_DB) TIMING_SPEF=$(ROUTE_DIR)/$(TOP).spef TIMING_SDC=constraints/$*.sdc \
	  TIMING_REPORT=$@; $(PNR_RUN) flow/eco_timing.tcl > $@ 2>&1 || { tail -n 20 $@; rm -f $@; exit 1; }

$(ECO_LAYOUT_DIR)/reports/timing_eco_%.rpt: PNR_LOG = $(ECO_LAYOUT_DIR)/logs/timing_eco_$*.log
$(ECO_LAYOUT_DIR)/reports/timing_eco_%.rpt: $(ECO_RESULT).odb flow/eco_timing.tcl
	@mkdir -p $(@D)
	export TIMING_DB=$(ECO_RESULT).odb TIMING_SPEF=$(ECO_RESULT).spef TIMING_SDC=$(ECO_SOURCES)/constraints/$*.sdc \
	  TIMING_REPORT=$@; $(PNR_RUN) flow/eco_timing.tcl > $@ 2>&1 || { tail -n 20 $@; rm -f $@; exit 1; }

# clock check of the start, from a link in the ECO folder so that its wires are written there
eco-clock-check-start:
	@test -f $(ROUTE_DIR)/$(TOP).def || { echo "the start $(ROUTE_DIR)/$(TOP).def is missing"; exit 1; }
	@mkdir -p $(ECO_LAYOUT_DIR)/start
	ln -sf $(abspath $(ROUTE_DIR)/$(TOP).def) $(ECO_LAYOUT_DIR)/start/$(TOP).def
	export CHECK_DEF=$(ECO_LAYOUT_DIR)/start/$(TOP).def; $(PNR) scripts/check_clock.tcl 2>&1 \
	  | tee $(ECO_LAYOUT_DIR)/start/check_clock.log; exit $${PIPESTATUS[0]}

# scan shift through every chain of the ECO netlist, with the chain record that the stitching wrote
eco-scan: $(ECO_RESULT).v $(ECO_LAYOUT_DIR)/chains.txt
	$(MAKE) --no-print-directory gate-scan GATE_NETLIST=$(ECO_RESULT).v GATE_CHAINS=$(ECO_LAYOUT_DIR)/chains.txt \
	  GATE_DIR=$(ECO_LAYOUT_DIR)/gatesim

# the picture of the ECO layout
$(call doc_picture,eco-doc-picture,$(ECO_RESULT),$(ECO_LAYOUT_DIR),routed-1.1.png)

# hand-off views of release 1.1 and their checks, by the rules of release 1.0
$(call release_views,eco-,$(ECO_BUILD),$(ECO_RESULT),$(ECO_RESULT).odb $(ECO_RESULT).gds)

# exceptions of the ECO layout
$(eval $(call EXCEPTIONS_RULES,eco-exceptions-report,$(ECO_RESULT),$(ECO_BUILD)/exceptions))

# [frozen] table of the self-test's sign-off configuration, from the change list: eco-frozen
# writes it, and eco-frozen-check fails when the committed one differs from the layout's
ECO_FROZEN := signoff/siarnaq_adr_selftest.frozen.toml
ECO_FROZEN_ARGS = --start-registers $(dir $(ECO_OLD_NETLIST))registers.tsv \
  --eco-registers $(ECO_SYNTH_DIR)/registers.tsv --changes $(ECO_LAYOUT_DIR)/reports/changed_cells.txt \
  --start $(ROUTE_DIR)/$(TOP).def --final-def $(ECO_RESULT).def

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_RESULT).def scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_RESULT).def scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_LAYOUT_DIR)/frozen.toml
	diff -q $(ECO_LAYOUT_DIR)/frozen.toml $(ECO_FROZEN)
	@echo "$(ECO_FROZEN) matches the ECO's change list"

# equivalence with the patched RTL
include tools/eco.mk
