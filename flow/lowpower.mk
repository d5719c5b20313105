# Release 2.0 layout: the low-power sources laid out again from synthesis

LOWPOWER_SYNTH_DIR := $(LOWPOWER_DIR)/synth
LOWPOWER_NETLIST := $(LOWPOWER_SYNTH_DIR)/$(TOP).v
LOWPOWER_RESULT := $(LOWPOWER_DIR)/route/$(TOP)

.PHONY: lowpower-synth

lowpower-synth: $(LOWPOWER_NETLIST)

# synthesis of the patched sources, with the script and settings of release 1.0
$(LOWPOWER_SYNTH_DIR)/files.f: $(LOWPOWER_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*$$/d' -e 's|^|$(LOWPOWER_SRC)/|' $(LOWPOWER_SRC)/rtl/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LOWPOWER_SYNTH_DIR)/inputs.hash: $(LOWPOWER_SYNTH_DIR)/files.f FORCE
	@$(STAMP) $@ -s ENGINES=$(ENGINES) tools/synth.tcl $(LOWPOWER_SRC)/constraints/func.sdc $< $$(cat $<)

$(LOWPOWER_NETLIST): $(LOWPOWER_SYNTH_DIR)/inputs.hash
	set -o pipefail; $(SYNTH_RUN) $(@D) $(ENGINES) $(SYNTH_THREADS) $(LOWPOWER_SYNTH_DIR)/files.f \
	  $(LOWPOWER_SRC)/constraints/func.sdc 2>&1 | tee $(@D)/synth.log || { rm -f $@; exit 1; }

# The layout takes the floorplan, grid, scan, tree and routing of release 1.0 with the patched
# constraints. Two stages come in: the spare groups and the revision ties after placement, and
# decap with the fill after global routing, before the router draws any wire.
LOWPOWER_FLOW_SDC := $(LOWPOWER_SRC)/constraints/flow.sdc
LOWPOWER_FUNC_SDC := $(LOWPOWER_SRC)/constraints/func.sdc
LOWPOWER_STAGES := spares:place decap:grt

STAGE_FOLDER_spares := place
STAGE_INPUTS_spares := flow/spares.tcl flow/load.tcl flow/tapeout_sites.tcl flow/spare_groups.tcl
STAGE_SETTINGS_spares := SPARE_PITCH SPARE_REACH SPARE_CLOCK_GATE

STAGE_FOLDER_decap := route
STAGE_INPUTS_decap := flow/decap.tcl flow/load.tcl flow/tapeout_sites.tcl flow/decap_sources.tcl
STAGE_SETTINGS_decap := DECAP_NEAR ROUTE_FILL_CELLS

# Each group's two flip-flops take core_clk through a gate of their own, held shut by the group's
# tie-low, so that the tree builder balances them as sinks while they stand still.
export SPARE_CLOCK_GATE := sg13g2_slgcp_1

# The tree's repair took the buffer off core_rst_n and hung the reset's test-mode multiplexer on the
# port (run lowpower-02), so release 2.0 holds the port nets after placement.
LOWPOWER_PLACE_KEEP_PORT_NETS := 1

$(call LAYOUT_RULES,lowpower-,$(LOWPOWER_DIR),$(LOWPOWER_NETLIST),LOWPOWER_,$(LOWPOWER_STAGES))

.PHONY: lowpower-layout
lowpower-layout: lowpower-gds

# revision that the ties give
LOWPOWER_REVISION ?= 0x20
# the outline, ports and pins that release 2.0 keeps
LOWPOWER_OUTLINE_START ?= $(METALFIX_RESULT).def

# own checks of the release 2.0 layout
.PHONY: lowpower-floorplan-check lowpower-outline-check lowpower-spares-check lowpower-chains-check \
  lowpower-revision-check lowpower-scan lowpower-timing

lowpower-floorplan-check: $(LOWPOWER_RESULT).def
	$(PYTHON) scripts/check_floorplan.py $< flow/flow.mk

lowpower-outline-check: $(LOWPOWER_DIR)/place/floorplan.def $(LOWPOWER_RESULT).def
	@test -f $(LOWPOWER_OUTLINE_START) || { echo "the start $(LOWPOWER_OUTLINE_START) is missing"; exit 1; }
	$(PYTHON) scripts/check_outline.py $(LOWPOWER_OUTLINE_START) $^

lowpower-spares-check: $(LOWPOWER_RESULT).def
	$(PYTHON) scripts/check_spares.py $< $(addprefix --lef ,$(LAYOUT_LEFS)) --limit $(SPARE_REACH) \
	  --clock-gate $(SPARE_CLOCK_GATE)

lowpower-chains-check: $(LOWPOWER_RESULT).v
	$(PYTHON) scripts/check_chains.py $< --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  --balanced

lowpower-revision-check: $(LOWPOWER_RESULT).v $(LOWPOWER_RESULT).def
	$(PYTHON) scripts/check_revision.py $^ --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --value $(LOWPOWER_REVISION)

# scan shift through every chain, as the stitching recorded them
lowpower-scan: $(LOWPOWER_RESULT).v $(LOWPOWER_DIR)/place/chains.txt
	$(MAKE) --no-print-directory gate-scan GATE_NETLIST=$(LOWPOWER_RESULT).v GATE_CHAINS=$(LOWPOWER_DIR)/place/chains.txt \
	  GATE_DIR=$(LOWPOWER_DIR)/gatesim

# slack of the routed layout in each mode, on its extracted wires
LOWPOWER_TIMING_REPORTS := $(foreach mode,func shift,$(LOWPOWER_DIR)/route/reports/timing_$(mode).rpt)

lowpower-timing: $(LOWPOWER_TIMING_REPORTS)

$(LOWPOWER_DIR)/route/reports/timing_%.rpt: PNR_LOG = $(LOWPOWER_DIR)/logs/timing_$*.log
$(LOWPOWER_DIR)/route/reports/timing_%.rpt: $(LOWPOWER_RESULT).odb flow/eco_timing.tcl
	@mkdir -p $(@D)
	export TIMING_DB=$(LOWPOWER_RESULT).odb TIMING_SPEF=$(LOWPOWER_RESULT).spef \
	  TIMING_SDC=$(LOWPOWER_SRC)/constraints/$*.sdc TIMING_REPORT=$@; \
	  $(PNR_RUN) flow/eco_timing.tcl > $@ 2>&1 || { tail -n 20 $@; rm -f $@; exit 1; }

# equivalence with the patched RTL, hand-off views and their checks, and the exceptions
LOWPOWER_EQUIV_NETLIST ?= $(LOWPOWER_RESULT).v
$(eval $(call ECO_EQUIV_RULES,lowpower-equiv,$(LOWPOWER_DIR),$(LOWPOWER_SYNTH_DIR),$(LOWPOWER_EQUIV_NETLIST)))
$(call release_views,lowpower-,$(LOWPOWER_DIR),$(LOWPOWER_RESULT),$(LOWPOWER_RESULT).odb $(LOWPOWER_RESULT).gds)
$(eval $(call EXCEPTIONS_RULES,lowpower-exceptions-report,$(LOWPOWER_RESULT),$(LOWPOWER_DIR)/exceptions))

# the kit's DRC with its extra rules on the GDS, and a filled copy through the density rules
$(call release_decks,lowpower-,lowpower,$(LOWPOWER_DIR),$(LOWPOWER_RESULT))

# the README's pictures: the routed layout and the spare groups of release 2.0
$(call doc_picture,lowpower-layout-picture,$(LOWPOWER_RESULT),$(LOWPOWER_DIR)/route,routed.png)

.PHONY: lowpower-picture
lowpower-picture: lowpower-layout-picture $(LOWPOWER_RESULT).gds scripts/spares_picture.py
	$(KLAYOUT_PYTHON) scripts/spares_picture.py $(LOWPOWER_RESULT).gds $(LOWPOWER_RESULT).def doc/images/spares-2.0.png
