# Tape-out ECO of the routed release 1.1 layout: spares, revision, chains and decap

TAPEOUT_SYNTH_DIR := $(TAPEOUT_DIR)/synth
TAPEOUT_LAYOUT_DIR := $(TAPEOUT_DIR)/layout
TAPEOUT_NETLIST := $(TAPEOUT_SYNTH_DIR)/$(TOP).v
TAPEOUT_RESULT := $(TAPEOUT_LAYOUT_DIR)/$(TOP)
TAPEOUT_START := $(ECO_RESULT)

# spare groups: grid pitch and the most distance from a logic cell to a group, in um
export SPARE_PITCH := 200
export SPARE_REACH := 150
# spare flip-flops on a leaf: the two of one group, so that each leaf stands beside its flops;
# groups on one tap, few enough that its leaves lie close together
TAPEOUT_LEAF_SIZE := 2
export SPARE_GROUPS_PER_NET := 4
# Repair of the nets that reach new cells aims at this setup slack, since the read cones load
# release 1.1's address decode gates, which cut the AHB inputs' setup from +0.90 to +0.21 ns.
TAPEOUT_SETUP_MARGIN := 0.7
# decap goes on clean sites within this distance of a macro supply pin or a clock cell, in um
export DECAP_NEAR := 20
TAPEOUT_SETTINGS := SPARE_PITCH SPARE_REACH SPARE_GROUPS_PER_NET DECAP_NEAR TAPEOUT_LEAF_SIZE TAPEOUT_SETUP_MARGIN

.PHONY: tapeout-synth

tapeout-synth: $(TAPEOUT_NETLIST)

# synthesis of the patched sources, with the script and settings of release 1.0
$(TAPEOUT_SYNTH_DIR)/files.f: $(TAPEOUT_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*$$/d' -e 's|^|$(TAPEOUT_SRC)/|' $(TAPEOUT_SRC)/rtl/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TAPEOUT_SYNTH_DIR)/inputs.hash: $(TAPEOUT_SYNTH_DIR)/files.f FORCE
	@$(STAMP) $@ -s ENGINES=$(ENGINES) tools/synth.tcl $(TAPEOUT_SRC)/constraints/func.sdc $< $$(cat $<)

$(TAPEOUT_NETLIST): $(TAPEOUT_SYNTH_DIR)/inputs.hash
	set -o pipefail; $(SYNTH_RUN) $(@D) $(ENGINES) $(SYNTH_THREADS) $(TAPEOUT_SYNTH_DIR)/files.f \
	  $(TAPEOUT_SRC)/constraints/func.sdc 2>&1 | tee $(@D)/synth.log || { rm -f $@; exit 1; }

# change list: the cones that differ between the syntheses of releases 1.1 and 1.2, against the
# routed netlist of release 1.1, with each revision tie as a leaf
$(TAPEOUT_LAYOUT_DIR)/diff.hash: $(TAPEOUT_NETLIST) FORCE
	@test -f $(TAPEOUT_START).v || { echo "the start $(TAPEOUT_START).v is missing: make eco first"; exit 1; }
	@$(STAMP) $@ scripts/tapeout_diff.py scripts/eco_diff.py scripts/eco_netlist.py $(ECO_NETLIST) \
	  $(TAPEOUT_NETLIST) $(TAPEOUT_START).v $(BUILD)/synth/registers.tsv $(ECO_SYNTH_DIR)/registers.tsv \
	  $(TAPEOUT_SYNTH_DIR)/registers.tsv

$(TAPEOUT_LAYOUT_DIR)/logic.tcl $(TAPEOUT_LAYOUT_DIR)/logic.v &: $(TAPEOUT_LAYOUT_DIR)/diff.hash
	set -o pipefail; $(PYTHON) scripts/tapeout_diff.py --prefix tapeout_ --start-registers $(BUILD)/synth/registers.tsv \
	  --old $(ECO_NETLIST) --new $(TAPEOUT_NETLIST) \
	  --old-registers $(ECO_SYNTH_DIR)/registers.tsv --new-registers $(TAPEOUT_SYNTH_DIR)/registers.tsv \
	  --routed $(TAPEOUT_START).v --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  --changes $(TAPEOUT_LAYOUT_DIR)/logic.tcl --netlist $(TAPEOUT_LAYOUT_DIR)/logic.v \
	  --report $(TAPEOUT_LAYOUT_DIR)/diff.json --work $(TAPEOUT_LAYOUT_DIR)/proof 2>&1 | tee $(TAPEOUT_LAYOUT_DIR)/diff.log

# layout stages, each from the database of the one before, with the stage scripts of release 1.1
# where they serve: spares, logic, clock leaves, chains, repair, route and decap
TAPEOUT_ENV = export ECO_LAYOUT_DIR=$(TAPEOUT_LAYOUT_DIR) ECO_START_DB=$(TAPEOUT_LAYOUT_DIR)/0_spares.odb \
  ECO_RESULT=$(TAPEOUT_LAYOUT_DIR)/5_route ECO_NAME_PREFIX=tapeout TAPEOUT_ROUTED=$(TAPEOUT_LAYOUT_DIR)/5_route.odb
TAPEOUT_PNR = $(TAPEOUT_ENV) $(3); $(PNR_RUN) $(1) 2>&1 | tee $(TAPEOUT_LAYOUT_DIR)/$(2).log; exit $${PIPESTATUS[0]}

$(TAPEOUT_LAYOUT_DIR)/spares.hash: FORCE
	@test -f $(TAPEOUT_START).odb || { echo "the start $(TAPEOUT_START).odb is missing: make eco first"; exit 1; }
	@mkdir -p $(@D)
	@$(STAMP) $@ -s "$(foreach v,$(ECO_SETTINGS) $(TAPEOUT_SETTINGS),$(v)=$($(v)))" flow/tapeout_spares.tcl \
	  flow/tapeout_sites.tcl flow/spare_groups.tcl flow/eco_common.tcl $(FLOW_SDC) $(TAPEOUT_START).odb

$(TAPEOUT_LAYOUT_DIR)/edit.hash: $(TAPEOUT_LAYOUT_DIR)/spares.hash $(TAPEOUT_LAYOUT_DIR)/diff.hash FORCE
	@$(STAMP) $@ flow/eco_edit.tcl flow/eco_common.tcl $(FUNC_SDC) $(TAPEOUT_LAYOUT_DIR)/spares.hash \
	  $(TAPEOUT_LAYOUT_DIR)/diff.hash

$(TAPEOUT_LAYOUT_DIR)/clock.hash: $(TAPEOUT_LAYOUT_DIR)/edit.hash FORCE
	@$(STAMP) $@ -s TAPEOUT_LEAF_SIZE=$(TAPEOUT_LEAF_SIZE) \
	  flow/eco_clock.tcl flow/eco_common.tcl $<

$(TAPEOUT_LAYOUT_DIR)/scan.hash: $(TAPEOUT_LAYOUT_DIR)/clock.hash FORCE
	@$(STAMP) $@ flow/tapeout_scan.tcl flow/eco_common.tcl $<

$(TAPEOUT_LAYOUT_DIR)/repair.hash: $(TAPEOUT_LAYOUT_DIR)/scan.hash FORCE
	@$(STAMP) $@ -s TAPEOUT_SETUP_MARGIN=$(TAPEOUT_SETUP_MARGIN) flow/eco_repair.tcl flow/eco_common.tcl $<

$(TAPEOUT_LAYOUT_DIR)/route.hash: $(TAPEOUT_LAYOUT_DIR)/repair.hash FORCE
	@$(STAMP) $@ flow/eco_route.tcl flow/eco_common.tcl $(PNR_ROUTE_HOOK) $<

$(TAPEOUT_LAYOUT_DIR)/decap.hash: $(TAPEOUT_LAYOUT_DIR)/route.hash FORCE
	@$(STAMP) $@ -s DECAP_NEAR=$(DECAP_NEAR) flow/tapeout_decap.tcl flow/tapeout_sites.tcl flow/decap_sources.tcl \
	  flow/eco_common.tcl $<

$(TAPEOUT_LAYOUT_DIR)/0_spares.odb $(TAPEOUT_LAYOUT_DIR)/spares_clock.tcl &: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/spares.log
$(TAPEOUT_LAYOUT_DIR)/0_spares.odb $(TAPEOUT_LAYOUT_DIR)/spares_clock.tcl &: $(TAPEOUT_LAYOUT_DIR)/spares.hash
	$(call TAPEOUT_PNR,flow/tapeout_spares.tcl,spares,ECO_START_DB=$(TAPEOUT_START).odb)

# the change list of the edit and clock stages: the logic, and the clock pins of the spares
$(TAPEOUT_LAYOUT_DIR)/changes.tcl: $(TAPEOUT_LAYOUT_DIR)/logic.tcl $(TAPEOUT_LAYOUT_DIR)/spares_clock.tcl
	cat $^ > $@

$(TAPEOUT_LAYOUT_DIR)/1_edit.odb: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/edit.log
$(TAPEOUT_LAYOUT_DIR)/1_edit.odb: $(TAPEOUT_LAYOUT_DIR)/edit.hash $(TAPEOUT_LAYOUT_DIR)/changes.tcl $(TAPEOUT_LAYOUT_DIR)/0_spares.odb
	$(call TAPEOUT_PNR,flow/eco_edit.tcl,edit)

$(TAPEOUT_LAYOUT_DIR)/2_clock.odb: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/clock.log
$(TAPEOUT_LAYOUT_DIR)/2_clock.odb: $(TAPEOUT_LAYOUT_DIR)/clock.hash $(TAPEOUT_LAYOUT_DIR)/1_edit.odb
	$(call TAPEOUT_PNR,flow/eco_clock.tcl,clock,ECO_LEAF_SIZE=$(TAPEOUT_LEAF_SIZE))

$(TAPEOUT_LAYOUT_DIR)/3_scan.odb $(TAPEOUT_LAYOUT_DIR)/chains.txt &: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/scan.log
$(TAPEOUT_LAYOUT_DIR)/3_scan.odb $(TAPEOUT_LAYOUT_DIR)/chains.txt &: $(TAPEOUT_LAYOUT_DIR)/scan.hash $(TAPEOUT_LAYOUT_DIR)/2_clock.odb
	$(call TAPEOUT_PNR,flow/tapeout_scan.tcl,scan)

$(TAPEOUT_LAYOUT_DIR)/4_repair.odb: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/repair.log
$(TAPEOUT_LAYOUT_DIR)/4_repair.odb: $(TAPEOUT_LAYOUT_DIR)/repair.hash $(TAPEOUT_LAYOUT_DIR)/3_scan.odb
	$(call TAPEOUT_PNR,flow/eco_repair.tcl,repair,ROUTE_SETUP_MARGIN=$(TAPEOUT_SETUP_MARGIN))

$(TAPEOUT_LAYOUT_DIR)/5_route.odb: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/route.log
$(TAPEOUT_LAYOUT_DIR)/5_route.odb: $(TAPEOUT_LAYOUT_DIR)/route.hash $(TAPEOUT_LAYOUT_DIR)/4_repair.odb
	$(call TAPEOUT_PNR,flow/eco_route.tcl,route)

$(TAPEOUT_RESULT).odb $(TAPEOUT_RESULT).def $(TAPEOUT_RESULT).v &: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/decap.log
$(TAPEOUT_RESULT).odb $(TAPEOUT_RESULT).def $(TAPEOUT_RESULT).v &: $(TAPEOUT_LAYOUT_DIR)/decap.hash $(TAPEOUT_LAYOUT_DIR)/5_route.odb
	$(call TAPEOUT_PNR,flow/tapeout_decap.tcl,decap,ECO_RESULT=$(TAPEOUT_RESULT))

.PHONY: tapeout tapeout-diff tapeout-spares tapeout-edit tapeout-clock tapeout-scan-stitch tapeout-repair tapeout-route \
  tapeout-layout

tapeout-diff: $(TAPEOUT_LAYOUT_DIR)/logic.tcl
tapeout-spares: $(TAPEOUT_LAYOUT_DIR)/0_spares.odb
tapeout-edit: $(TAPEOUT_LAYOUT_DIR)/1_edit.odb
tapeout-clock: $(TAPEOUT_LAYOUT_DIR)/2_clock.odb
tapeout-scan-stitch: $(TAPEOUT_LAYOUT_DIR)/3_scan.odb
tapeout-repair: $(TAPEOUT_LAYOUT_DIR)/4_repair.odb
tapeout-route: $(TAPEOUT_LAYOUT_DIR)/5_route.odb
tapeout-layout: $(TAPEOUT_RESULT).def

# [frozen] table of the tape-out sign-off configuration: tapeout-frozen writes it, and
# tapeout-frozen-check fails when the committed one differs from the layout's
TAPEOUT_FROZEN := signoff/siarnaq_adr_tapeout.frozen.toml
TAPEOUT_FROZEN_ARGS = --changes $(TAPEOUT_LAYOUT_DIR)/reports/changed_cells.txt --start $(TAPEOUT_START).def \
  --final-def $(TAPEOUT_RESULT).def

.PHONY: tapeout-frozen tapeout-frozen-check

tapeout-frozen: $(TAPEOUT_RESULT).def scripts/tapeout_frozen.py
	$(PYTHON) scripts/tapeout_frozen.py $(TAPEOUT_FROZEN_ARGS) --out $(TAPEOUT_FROZEN)

tapeout-frozen-check: $(TAPEOUT_RESULT).def scripts/tapeout_frozen.py
	$(PYTHON) scripts/tapeout_frozen.py $(TAPEOUT_FROZEN_ARGS) --out $(TAPEOUT_LAYOUT_DIR)/frozen.toml
	diff -q $(TAPEOUT_LAYOUT_DIR)/frozen.toml $(TAPEOUT_FROZEN)
	@echo "$(TAPEOUT_FROZEN) matches the tape-out ECO's change list"

# GDS, merged as for release 1.0, a picture, and one with the spare groups framed
.PHONY: tapeout-gds tapeout-picture

tapeout-gds: $(TAPEOUT_RESULT).gds $(TAPEOUT_RESULT).png $(TAPEOUT_LAYOUT_DIR)/spares.png

$(TAPEOUT_RESULT).gds: $(TAPEOUT_RESULT).def scripts/gds_pins.py
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(TAPEOUT_LAYOUT_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(TAPEOUT_LAYOUT_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TAPEOUT_RESULT).def \
	  -rd in_files="$(STDCELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(TAPEOUT_LAYOUT_DIR)/merged.gds \
	  -rd tech_file=$(TAPEOUT_LAYOUT_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TAPEOUT_LAYOUT_DIR)/gds.log; exit $${PIPESTATUS[0]}
	$(KLAYOUT_PYTHON) scripts/gds_pins.py $(TAPEOUT_LAYOUT_DIR)/merged.gds $@

$(TAPEOUT_RESULT).png: $(TAPEOUT_RESULT).def flow/route_image.tcl
	ROUTE_DIR=$(TAPEOUT_LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_image.tcl 2>&1 \
	  | tee $(TAPEOUT_LAYOUT_DIR)/image.log; exit $${PIPESTATUS[0]}

$(TAPEOUT_LAYOUT_DIR)/spares.png: $(TAPEOUT_RESULT).gds $(TAPEOUT_RESULT).def scripts/spares_picture.py
	$(KLAYOUT_PYTHON) scripts/spares_picture.py $(TAPEOUT_RESULT).gds $(TAPEOUT_RESULT).def $@

# the pictures of the routed layout and of the spare groups
$(call doc_picture,tapeout-layout-picture,$(TAPEOUT_RESULT),$(TAPEOUT_LAYOUT_DIR),routed-1.2.png)

tapeout-picture: tapeout-layout-picture $(TAPEOUT_RESULT).gds scripts/spares_picture.py
	$(KLAYOUT_PYTHON) scripts/spares_picture.py $(TAPEOUT_RESULT).gds $(TAPEOUT_RESULT).def doc/images/spares.png

# core_clk insertion delay, skew and SRAM clock lead over every sink, the spares' included
.PHONY: tapeout-clock-check tapeout-timing tapeout-scan

tapeout-clock-check: $(TAPEOUT_RESULT).def
	export CHECK_DEF=$(TAPEOUT_RESULT).def; $(PNR) scripts/check_clock.tcl 2>&1 \
	  | tee $(TAPEOUT_LAYOUT_DIR)/check_clock.log; exit $${PIPESTATUS[0]}

# slack of the tape-out layout in each mode, on its extracted wires
TAPEOUT_TIMING_REPORTS := $(foreach mode,func shift,$(TAPEOUT_LAYOUT_DIR)/reports/timing_tapeout_$(mode).rpt)

tapeout-timing: $(TAPEOUT_TIMING_REPORTS)

$(TAPEOUT_LAYOUT_DIR)/reports/timing_tapeout_%.rpt: PNR_LOG = $(TAPEOUT_LAYOUT_DIR)/logs/timing_tapeout_$*.log
$(TAPEOUT_LAYOUT_DIR)/reports/timing_tapeout_%.rpt: $(TAPEOUT_RESULT).odb flow/eco_timing.tcl
	@mkdir -p $(@D)
	export TIMING_DB=$(TAPEOUT_RESULT).odb TIMING_SPEF=$(TAPEOUT_RESULT).spef \
	  TIMING_SDC=$(TAPEOUT_SRC)/constraints/$*.sdc TIMING_REPORT=$@; \
	  $(PNR_RUN) flow/eco_timing.tcl > $@ 2>&1 || { tail -n 20 $@; rm -f $@; exit 1; }

# scan shift through every chain at its new length
tapeout-scan: $(TAPEOUT_RESULT).v $(TAPEOUT_LAYOUT_DIR)/chains.txt
	$(MAKE) --no-print-directory gate-scan GATE_NETLIST=$(TAPEOUT_RESULT).v GATE_CHAINS=$(TAPEOUT_LAYOUT_DIR)/chains.txt \
	  GATE_DIR=$(TAPEOUT_LAYOUT_DIR)/gatesim

# equivalence of the tape-out netlist with the patched RTL, by release 1.1's rule on the tape-out folders
TAPEOUT_EQUIV_NETLIST ?= $(TAPEOUT_RESULT).v
$(eval $(call ECO_EQUIV_RULES,tapeout-equiv,$(TAPEOUT_DIR),$(TAPEOUT_SYNTH_DIR),$(TAPEOUT_EQUIV_NETLIST)))

# hand-off views of release 1.2 and their checks, by the rules of release 1.0
$(call release_views,tapeout-,$(TAPEOUT_DIR),$(TAPEOUT_RESULT),$(TAPEOUT_RESULT).odb $(TAPEOUT_RESULT).gds)

# exceptions of the tape-out layout
$(eval $(call EXCEPTIONS_RULES,tapeout-exceptions-report,$(TAPEOUT_RESULT),$(TAPEOUT_DIR)/exceptions))

# the kit's DRC with its extra rules on the GDS, and a filled copy through the density rules
$(call release_decks,tapeout-,tapeout,$(TAPEOUT_DIR),$(TAPEOUT_RESULT))

# own checks: distance to the spare groups, chain lengths, and the revision's tie pairs
.PHONY: tapeout-spares-check tapeout-chains-check tapeout-revision-check

tapeout-spares-check: $(TAPEOUT_RESULT).def
	$(PYTHON) scripts/check_spares.py $< $(addprefix --lef ,$(LAYOUT_LEFS)) --limit $(SPARE_REACH)

tapeout-chains-check: $(TAPEOUT_RESULT).v
	$(PYTHON) scripts/check_chains.py $< --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  --fabric-length 277

tapeout-revision-check: $(TAPEOUT_RESULT).v $(TAPEOUT_RESULT).def
	$(PYTHON) scripts/check_revision.py $^ --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --value 0x12
