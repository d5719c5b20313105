# A release laid out again from synthesis on its patched sources, in the outline, pins and pin order
# of the release before it (releases 2.0 and 3.0)

# $(call RESPIN_RULES,PREFIX,NAME) gives the targets NAME-synth, NAME-layout (with NAME-floorplan to
# NAME-gds from the layout template) and the own checks NAME-floorplan-check, NAME-outline-check,
# NAME-spares-check, NAME-chains-check, NAME-revision-check, NAME-scan, NAME-timing, NAME-equiv,
# NAME-handoff, NAME-abstract-check, NAME-models-check, NAME-exceptions-report, NAME-drc,
# NAME-fill-check and NAME-layout-picture. The release sets, before the call:
#   PREFIXDIR            its build folder
#   PREFIXSRC            its patched sources, which hold the constraints that it is timed and laid out with
#   PREFIXSTAGES         its extra layout stages as NAME:AFTER
#   PREFIXREVISION       the value that its revision ties give
#   PREFIXOUTLINE_START  the layout whose outline, ports and pins it keeps
#   PREFIXPICTURE        the file under doc/images that its routed picture goes to
# and any layout setting that it overrides as PREFIX followed by the setting's name.
define RESPIN_VARIABLES
$(1)SYNTH_DIR := $$($(1)DIR)/synth
$(1)NETLIST := $$($(1)SYNTH_DIR)/$$(TOP).v
$(1)RESULT := $$($(1)DIR)/route/$$(TOP)
$(1)FLOW_SDC := $$($(1)SRC)/constraints/flow.sdc
$(1)FUNC_SDC := $$($(1)SRC)/constraints/func.sdc
$(1)EQUIV_NETLIST ?= $$($(1)RESULT).v
endef

define RESPIN_TARGETS
.PHONY: $(2)-synth $(2)-layout

$(2)-synth: $$($(1)NETLIST)

# synthesis of the patched sources, with the script and settings of release 1.0 and the release's
# own constraints
$$($(1)SYNTH_DIR)/files.f: $$($(1)SRC)/applied FORCE
	@mkdir -p $$(@D)
	@sed -e '/^[[:space:]]*$$$$/d' -e 's|^|$$($(1)SRC)/|' $$($(1)SRC)/rtl/files.f > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$($(1)SYNTH_DIR)/inputs.hash: $$($(1)SYNTH_DIR)/files.f FORCE
	@$$(STAMP) $$@ -s ENGINES=$$(ENGINES) tools/synth.tcl $$($(1)FUNC_SDC) $$< $$$$(cat $$<)

$$($(1)NETLIST): $$($(1)SYNTH_DIR)/inputs.hash
	set -o pipefail; $$(SYNTH_RUN) $$(@D) $$(ENGINES) $$(SYNTH_THREADS) $$($(1)SYNTH_DIR)/files.f \
	  $$($(1)FUNC_SDC) 2>&1 | tee $$(@D)/synth.log || { rm -f $$@; exit 1; }

$(2)-layout: $(2)-gds

# own checks of the layout
.PHONY: $(2)-floorplan-check $(2)-outline-check $(2)-spares-check $(2)-chains-check \
  $(2)-revision-check $(2)-scan $(2)-timing

$(2)-floorplan-check: $$($(1)RESULT).def
	$$(PYTHON) scripts/check_floorplan.py $$< flow/flow.mk

$(2)-outline-check: $$($(1)DIR)/place/floorplan.def $$($(1)RESULT).def
	@test -f $$($(1)OUTLINE_START) || { echo "the start $$($(1)OUTLINE_START) is missing"; exit 1; }
	$$(PYTHON) scripts/check_outline.py $$($(1)OUTLINE_START) $$^

$(2)-spares-check: $$($(1)RESULT).def
	$$(PYTHON) scripts/check_spares.py $$< $$(addprefix --lef ,$$(LAYOUT_LEFS)) --limit $$(SPARE_REACH) \
	  --clock-gate $$(SPARE_CLOCK_GATE)

$(2)-chains-check: $$($(1)RESULT).v
	$$(PYTHON) scripts/check_chains.py $$< --liberty $$(ECO_LIBERTY) $$(addprefix --macro-liberty ,$$(ECO_MACRO_LIBERTY)) \
	  --balanced

$(2)-revision-check: $$($(1)RESULT).v $$($(1)RESULT).def
	$$(PYTHON) scripts/check_revision.py $$^ --liberty $$(ECO_LIBERTY) $$(addprefix --macro-liberty ,$$(ECO_MACRO_LIBERTY)) \
	  $$(addprefix --lef ,$$(LAYOUT_LEFS)) --value $$($(1)REVISION)

# the clock check with the release's constraints and least SRAM lead
$(2)-clock-check: export FUNC_SDC := $$($(1)FUNC_SDC)
$(2)-clock-check: export CHECK_MIN_LEAD := $$(or $$($(1)SRAM_MIN_LEAD),0.0)
$(2)-clock-check: CLOCK_CHECK_CORNERS := $$(or $$($(1)CLOCK_CHECK_CORNERS),slow)

# scan shift through every chain, as the stitching recorded them
$(2)-scan: $$($(1)RESULT).v $$($(1)DIR)/place/chains.txt
	$$(MAKE) --no-print-directory gate-scan GATE_NETLIST=$$($(1)RESULT).v GATE_CHAINS=$$($(1)DIR)/place/chains.txt \
	  GATE_DIR=$$($(1)DIR)/gatesim

# slack of the routed layout in each mode, on its extracted wires, with the release's constraints
$(2)-timing: $$(foreach mode,func shift,$$($(1)DIR)/route/reports/timing_$$(mode).rpt)

$$($(1)DIR)/route/reports/timing_%.rpt: PNR_LOG = $$($(1)DIR)/logs/timing_$$*.log
$$($(1)DIR)/route/reports/timing_%.rpt: $$($(1)RESULT).odb flow/eco_timing.tcl
	@mkdir -p $$(@D)
	export TIMING_DB=$$($(1)RESULT).odb TIMING_SPEF=$$($(1)RESULT).spef \
	  TIMING_SDC=$$($(1)SRC)/constraints/$$*.sdc TIMING_REPORT=$$@; \
	  $$(PNR_RUN) flow/eco_timing.tcl > $$@ 2>&1 || { tail -n 20 $$@; rm -f $$@; exit 1; }

# worst path of each group after placement, after the tree and after routing, at each corner, with the
# release's functional constraints
.PHONY: $(2)-groups
$(2)-groups: PNR_LOG = $$($(1)DIR)/logs/groups.log
$(2)-groups: scripts/report_groups.tcl scripts/report_hold_buffers.tcl
	@mkdir -p $$($(1)DIR)/groups
	@for corner in slow fast; do \
	  export GROUPS_SDC=$$($(1)FUNC_SDC) GROUPS_CORNER=$$$$corner; \
	  (export GROUPS_DB=$$(call stage_db,$$($(1)DIR),$$(call stage_before,cts,$$(call layout_stages,$$($(1)STAGES)))); \
	    $$(PNR) scripts/report_groups.tcl > $$($(1)DIR)/groups/place_$$$$corner.rpt 2>&1) || exit 1; \
	  (export GROUPS_DB=$$($(1)DIR)/cts/$$(TOP).cts.odb GROUPS_TREE=1; \
	    $$(PNR) scripts/report_groups.tcl > $$($(1)DIR)/groups/cts_$$$$corner.rpt 2>&1) || exit 1; \
	  (export GROUPS_DB=$$($(1)RESULT).odb GROUPS_SPEF=$$($(1)RESULT).spef GROUPS_TREE=1; \
	    $$(PNR) scripts/report_groups.tcl > $$($(1)DIR)/groups/route_$$$$corner.rpt 2>&1) || exit 1; \
	done
	@export HOLD_DB=$$($(1)RESULT).odb; $$(PNR) scripts/report_hold_buffers.tcl > $$($(1)DIR)/groups/hold_buffers.rpt 2>&1
	@grep "^hold_buffers" $$($(1)DIR)/groups/hold_buffers.rpt
	@echo "group reports in $$($(1)DIR)/groups"
endef

RESPIN_RULES = $(eval $(call RESPIN_VARIABLES,$(1)))$(call \
  LAYOUT_RULES,$(2)-,$($(1)DIR),$($(1)NETLIST),$(1),$($(1)STAGES))$(eval \
  $(call RESPIN_TARGETS,$(1),$(2)))$(eval \
  $(call ECO_EQUIV_RULES,$(2)-equiv,$($(1)DIR),$($(1)SYNTH_DIR),$($(1)EQUIV_NETLIST)))$(call \
  release_views,$(2)-,$($(1)DIR),$($(1)RESULT),$($(1)RESULT).odb $($(1)RESULT).gds,$($(1)SRC)/constraints)$(eval \
  $(call EXCEPTIONS_RULES,$(2)-exceptions-report,$($(1)RESULT),$($(1)DIR)/exceptions,$($(1)SRC)/constraints))$(call \
  release_decks,$(2)-,$(2),$($(1)DIR),$($(1)RESULT))$(call \
  doc_picture,$(2)-layout-picture,$($(1)RESULT),$($(1)DIR)/route,$($(1)PICTURE))
