# Metal-only change of the routed release 1.2 layout: release 1.3

METALFIX_SYNTH_DIR := $(METALFIX_DIR)/synth
METALFIX_LAYOUT_DIR := $(METALFIX_DIR)/layout
METALFIX_NETLIST := $(METALFIX_SYNTH_DIR)/$(TOP).v
METALFIX_RESULT := $(METALFIX_LAYOUT_DIR)/$(TOP)
METALFIX_START := $(TAPEOUT_RESULT)

.PHONY: metalfix-synth

metalfix-synth: $(METALFIX_NETLIST)

# synthesis of the patched sources, with the script and settings of release 1.0
$(METALFIX_SYNTH_DIR)/files.f: $(METALFIX_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*$$/d' -e 's|^|$(METALFIX_SRC)/|' $(METALFIX_SRC)/rtl/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METALFIX_SYNTH_DIR)/inputs.hash: $(METALFIX_SYNTH_DIR)/files.f FORCE
	@$(STAMP) $@ -s ENGINES=$(ENGINES) tools/synth.tcl $(METALFIX_SRC)/constraints/func.sdc $< $$(cat $<)

$(METALFIX_NETLIST): $(METALFIX_SYNTH_DIR)/inputs.hash
	set -o pipefail; $(SYNTH_RUN) $(@D) $(ENGINES) $(SYNTH_THREADS) $(METALFIX_SYNTH_DIR)/files.f \
	  $(METALFIX_SRC)/constraints/func.sdc 2>&1 | tee $(@D)/synth.log || { rm -f $@; exit 1; }

# change list: the endpoints that differ between the syntheses of releases 1.2 and 1.3, as pin
# edits on the routed netlist of release 1.2, on existing cells only
METALFIX_REACH := 150
# The output of spare_g33_inv_1_a lies under held Metal2 wires, so that the router could leave it
# only on Metal1 into the next cell's pin.
METALFIX_AVOID := spare_g33_inv_1_a

# The rebuilt release 1.2 GDS must equal the shipped masks on every layer before anything changes.
METALFIX_MASKS_DIR := $(METALFIX_DIR)/masks

$(METALFIX_MASKS_DIR)/shipped.ok: $(TAPEOUT_RESULT).gds $(MASKS_DIGESTS) scripts/gds_masks.py
	@mkdir -p $(@D)
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/gds_masks.py check $(TAPEOUT_RESULT).gds --digests $(MASKS_DIGESTS) \
	  --threads $(MASKS_THREADS) 2>&1 | tee $(METALFIX_MASKS_DIR)/shipped.log
	touch $@

$(METALFIX_LAYOUT_DIR)/map.hash: $(METALFIX_NETLIST) $(METALFIX_MASKS_DIR)/shipped.ok FORCE
	@test -f $(METALFIX_START).v || { echo "the start $(METALFIX_START).v is missing: make tapeout-layout first"; exit 1; }
	@mkdir -p $(@D)
	@$(STAMP) $@ -s METALFIX_REACH=$(METALFIX_REACH) -s "METALFIX_AVOID=$(METALFIX_AVOID)" scripts/metalfix_map.py scripts/eco_diff.py scripts/eco_netlist.py \
	  $(TAPEOUT_NETLIST) $(METALFIX_NETLIST) $(METALFIX_START).v $(METALFIX_START).def

$(METALFIX_LAYOUT_DIR)/changes.tcl $(METALFIX_LAYOUT_DIR)/logic.v &: $(METALFIX_LAYOUT_DIR)/map.hash
	set -o pipefail; $(PYTHON) scripts/metalfix_map.py --old $(TAPEOUT_NETLIST) --new $(METALFIX_NETLIST) \
	  --routed $(METALFIX_START).v --def $(METALFIX_START).def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) --reach $(METALFIX_REACH) $(addprefix --avoid ,$(METALFIX_AVOID)) \
	  --changes $(METALFIX_LAYOUT_DIR)/changes.tcl --netlist $(METALFIX_LAYOUT_DIR)/logic.v \
	  --report $(METALFIX_LAYOUT_DIR)/map.json --work $(METALFIX_LAYOUT_DIR)/proof 2>&1 | tee $(METALFIX_LAYOUT_DIR)/map.log

.PHONY: metalfix-map
metalfix-map: $(METALFIX_LAYOUT_DIR)/changes.tcl

# layout stages, each from the result of the one before: pin edits, wire trims and routes of the
# changed nets, and the final database
METALFIX_ENV = export ECO_LAYOUT_DIR=$(METALFIX_LAYOUT_DIR) METALFIX_START_DB=$(METALFIX_START).odb
METALFIX_PNR = $(METALFIX_ENV) $(3); $(PNR_RUN) $(1) 2>&1 | tee $(METALFIX_LAYOUT_DIR)/$(2).log; exit $${PIPESTATUS[0]}

$(METALFIX_LAYOUT_DIR)/edit.hash: $(METALFIX_LAYOUT_DIR)/map.hash FORCE
	@$(STAMP) $@ flow/metalfix_edit.tcl flow/eco_common.tcl $(METALFIX_START).odb $<

$(METALFIX_LAYOUT_DIR)/1_edit.def: PNR_LOG = $(METALFIX_LAYOUT_DIR)/logs/edit.log
$(METALFIX_LAYOUT_DIR)/1_edit.def: $(METALFIX_LAYOUT_DIR)/edit.hash $(METALFIX_LAYOUT_DIR)/changes.tcl
	$(call METALFIX_PNR,flow/metalfix_edit.tcl,edit)

.PHONY: metalfix-edit
metalfix-edit: $(METALFIX_LAYOUT_DIR)/1_edit.def

# trim the nets that lost pins, keeping every wire above Metal3
METALFIX_LEF_ARGS = $(addprefix --lef ,$(LAYOUT_LEFS))

$(METALFIX_LAYOUT_DIR)/trim.hash: $(METALFIX_LAYOUT_DIR)/edit.hash FORCE
	@$(STAMP) $@ scripts/metalfix_wires.py $<

$(METALFIX_LAYOUT_DIR)/2_trim.def $(METALFIX_LAYOUT_DIR)/bridges.txt &: $(METALFIX_LAYOUT_DIR)/trim.hash $(METALFIX_LAYOUT_DIR)/1_edit.def
	set -o pipefail; $(PYTHON) scripts/metalfix_wires.py trim $(METALFIX_LAYOUT_DIR)/1_edit.def \
	  --map $(METALFIX_LAYOUT_DIR)/map.json $(METALFIX_LEF_ARGS) --out $(METALFIX_LAYOUT_DIR)/2_trim.def \
	  --report $(METALFIX_LAYOUT_DIR)/trim.json --bridges $(METALFIX_LAYOUT_DIR)/bridges.txt 2>&1 \
	  | tee $(METALFIX_LAYOUT_DIR)/trim.log

# route the new nets and the bridges in Metal1 to Metal3, every other wire held
$(METALFIX_LAYOUT_DIR)/route.hash: $(METALFIX_LAYOUT_DIR)/trim.hash FORCE
	@$(STAMP) $@ flow/metalfix_route.tcl flow/eco_common.tcl $<

$(METALFIX_LAYOUT_DIR)/3_route.def: PNR_LOG = $(METALFIX_LAYOUT_DIR)/logs/route.log
$(METALFIX_LAYOUT_DIR)/3_route.def: $(METALFIX_LAYOUT_DIR)/route.hash $(METALFIX_LAYOUT_DIR)/2_trim.def
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(METALFIX_LAYOUT_DIR)/map.json'))['nets_gaining_pins']))" \
	  > $(METALFIX_LAYOUT_DIR)/route_nets.txt
	$(call METALFIX_PNR,flow/metalfix_route.tcl,route)

# take the routes into the trimmed layout
$(METALFIX_LAYOUT_DIR)/4_splice.def: $(METALFIX_LAYOUT_DIR)/3_route.def
	set -o pipefail; $(PYTHON) scripts/metalfix_wires.py splice $(METALFIX_LAYOUT_DIR)/2_trim.def \
	  --routed $< --map $(METALFIX_LAYOUT_DIR)/map.json --trim-report $(METALFIX_LAYOUT_DIR)/trim.json \
	  $(METALFIX_LEF_ARGS) --out $@ --report $(METALFIX_LAYOUT_DIR)/splice.json 2>&1 | tee $(METALFIX_LAYOUT_DIR)/splice.log

# the final database, checked by the router's rules around the change, and its parasitics
$(METALFIX_RESULT).odb $(METALFIX_RESULT).def $(METALFIX_RESULT).v $(METALFIX_RESULT).spef &: PNR_LOG = $(METALFIX_LAYOUT_DIR)/logs/finish.log
$(METALFIX_RESULT).odb $(METALFIX_RESULT).def $(METALFIX_RESULT).v $(METALFIX_RESULT).spef &: \
    $(METALFIX_LAYOUT_DIR)/4_splice.def flow/metalfix_finish.tcl
	$(PYTHON) -c "import json; m = json.load(open('$(METALFIX_LAYOUT_DIR)/map.json')); \
	  print('\n'.join(sorted(set(m['nets_gaining_pins'] + m['nets_losing_pins']))))" > $(METALFIX_LAYOUT_DIR)/changed_nets.txt
	$(call METALFIX_PNR,flow/metalfix_finish.tcl,finish,METALFIX_RESULT=$(METALFIX_RESULT))

.PHONY: metalfix-trim metalfix-route metalfix-layout
metalfix-trim: $(METALFIX_LAYOUT_DIR)/2_trim.def
metalfix-route: $(METALFIX_LAYOUT_DIR)/4_splice.def
metalfix-layout: $(METALFIX_RESULT).def

# GDS, merged as for the earlier releases, and a picture
.PHONY: metalfix-gds metalfix-picture

metalfix-gds: $(METALFIX_RESULT).gds $(METALFIX_RESULT).png

$(METALFIX_RESULT).gds: $(METALFIX_RESULT).def scripts/gds_pins.py
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(METALFIX_LAYOUT_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(METALFIX_LAYOUT_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(METALFIX_RESULT).def \
	  -rd in_files="$(STDCELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(METALFIX_LAYOUT_DIR)/merged.gds \
	  -rd tech_file=$(METALFIX_LAYOUT_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(METALFIX_LAYOUT_DIR)/gds.log; exit $${PIPESTATUS[0]}
	$(KLAYOUT_PYTHON) scripts/gds_pins.py $(METALFIX_LAYOUT_DIR)/merged.gds $@

$(METALFIX_RESULT).png: $(METALFIX_RESULT).def flow/route_image.tcl
	ROUTE_DIR=$(METALFIX_LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_image.tcl 2>&1 \
	  | tee $(METALFIX_LAYOUT_DIR)/image.log; exit $${PIPESTATUS[0]}

# the picture of the routed layout
$(call doc_picture,metalfix-picture,$(METALFIX_RESULT),$(METALFIX_LAYOUT_DIR),routed-1.3.png)

# core_clk insertion delay, skew and SRAM clock lead over every sink
.PHONY: metalfix-clock-check metalfix-timing metalfix-scan

metalfix-clock-check: $(METALFIX_RESULT).def
	export CHECK_DEF=$(METALFIX_RESULT).def; $(PNR) scripts/check_clock.tcl 2>&1 \
	  | tee $(METALFIX_LAYOUT_DIR)/check_clock.log; exit $${PIPESTATUS[0]}

# slack of the metal-only layout in each mode, on its extracted wires
METALFIX_TIMING_REPORTS := $(foreach mode,func shift,$(METALFIX_LAYOUT_DIR)/reports/timing_metalfix_$(mode).rpt)

metalfix-timing: $(METALFIX_TIMING_REPORTS)

$(METALFIX_LAYOUT_DIR)/reports/timing_metalfix_%.rpt: PNR_LOG = $(METALFIX_LAYOUT_DIR)/logs/timing_metalfix_$*.log
$(METALFIX_LAYOUT_DIR)/reports/timing_metalfix_%.rpt: $(METALFIX_RESULT).odb flow/eco_timing.tcl
	@mkdir -p $(@D)
	export TIMING_DB=$(METALFIX_RESULT).odb TIMING_SPEF=$(METALFIX_RESULT).spef \
	  TIMING_SDC=$(METALFIX_SRC)/constraints/$*.sdc TIMING_REPORT=$@; \
	  $(PNR_RUN) flow/eco_timing.tcl > $@ 2>&1 || { tail -n 20 $@; rm -f $@; exit 1; }

# scan shift through every chain, which the change leaves as release 1.2 cut them
metalfix-scan: $(METALFIX_RESULT).v $(TAPEOUT_LAYOUT_DIR)/chains.txt
	$(MAKE) --no-print-directory gate-scan GATE_NETLIST=$(METALFIX_RESULT).v GATE_CHAINS=$(TAPEOUT_LAYOUT_DIR)/chains.txt \
	  GATE_DIR=$(METALFIX_LAYOUT_DIR)/gatesim

# equivalence of the metal-only netlist with the patched RTL
METALFIX_EQUIV_NETLIST ?= $(METALFIX_RESULT).v
$(eval $(call ECO_EQUIV_RULES,metalfix-equiv,$(METALFIX_DIR),$(METALFIX_SYNTH_DIR),$(METALFIX_EQUIV_NETLIST)))

# hand-off views of release 1.3 and their checks, and the exceptions
$(call release_views,metalfix-,$(METALFIX_DIR),$(METALFIX_RESULT),$(METALFIX_RESULT).odb $(METALFIX_RESULT).gds)
$(eval $(call EXCEPTIONS_RULES,metalfix-exceptions-report,$(METALFIX_RESULT),$(METALFIX_DIR)/exceptions))

# the kit's DRC with its extra rules on the GDS, and a filled copy through the density rules
$(call release_decks,metalfix-,metalfix,$(METALFIX_DIR),$(METALFIX_RESULT))

# own checks: spares used and left, chain lengths, and the revision's tie pairs
.PHONY: metalfix-spares-check metalfix-chains-check metalfix-revision-check

# the spares whose outputs release 1.3 uses, as the change list chose them
METALFIX_SPARES_USED := spare_g05_buf_4 spare_g07_inv_1_a spare_g11_inv_1_a spare_g31_inv_1_b spare_g32_inv_1_a \
  spare_g33_inv_1_b spare_g34_inv_1_a spare_g34_inv_1_b spare_g36_inv_1_a spare_g37_inv_1_a spare_g40_inv_1_b

metalfix-spares-check: $(METALFIX_RESULT).def
	$(PYTHON) scripts/check_spares.py $< $(addprefix --lef ,$(LAYOUT_LEFS)) --limit $(SPARE_REACH) \
	  $(addprefix --used ,$(METALFIX_SPARES_USED))

metalfix-chains-check: $(METALFIX_RESULT).v
	$(PYTHON) scripts/check_chains.py $< --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  --fabric-length 277

metalfix-revision-check: $(METALFIX_RESULT).v $(METALFIX_RESULT).def
	$(PYTHON) scripts/check_revision.py $^ --liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBERTY)) \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --value 0x13

# the masks in which release 1.3 differs from the shipped ones: the cost of the change
.PHONY: metalfix-masks

metalfix-masks: $(METALFIX_MASKS_DIR)/changed.txt

$(METALFIX_MASKS_DIR)/changed.txt: $(METALFIX_RESULT).gds $(MASKS_DIGESTS) scripts/gds_masks.py
	@mkdir -p $(@D)
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/gds_masks.py compare $(METALFIX_RESULT).gds $(MASKS_DIGESTS) \
	  --threads $(MASKS_THREADS) 2>&1 | tee $@.new
	mv $@.new $@

# every cell of release 1.2 unchanged: name, master, place, orientation and status
.PHONY: metalfix-cells-check

metalfix-cells-check: $(METALFIX_RESULT).def
	$(PYTHON) scripts/check_cells_kept.py $(METALFIX_START).def $(METALFIX_RESULT).def
