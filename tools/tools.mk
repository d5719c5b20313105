# Tool commands

PYTHON ?= python3
THREADS ?= 8
ENGINES ?= 4
SYNTH_THREADS ?= 4
SYNTH_FILE_LIST ?= rtl/files.f
STAMP := $(PYTHON) tools/stamp.py

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY_FILES := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Run a layout script in batch mode as $(PNR_RUN) script.tcl. The tool's own log goes to PNR_LOG, by default
# build/logs/ under the target's name, so that it never meets a log that the caller writes with tee.
PNR_LOG ?= build/logs/$(notdir $(basename $@)).log
PNR_RUN = mkdir -p $(dir $(PNR_LOG)) && laypnr -exit -no_splash -threads $(THREADS) -log $(PNR_LOG)

SYNTH_RUN = gatesyn tools/synth.tcl

.PHONY: synth synth-count equiv FORCE
FORCE:

# synthesis inputs
SYNTH_SOURCES = $(shell cat $(SYNTH_FILE_LIST))
SYNTH_INPUTS = tools/synth.tcl constraints/func.sdc $(SYNTH_FILE_LIST) $(SYNTH_SOURCES)

build/synth/inputs.hash: FORCE
	@$(STAMP) $@ -s ENGINES=$(ENGINES) $(SYNTH_INPUTS)

build/synth_e%/inputs.hash: FORCE
	@$(STAMP) $@ -s ENGINES=$* $(SYNTH_INPUTS)

.PRECIOUS: build/synth_e%/inputs.hash

# synthesis at ENGINES
synth: build/synth/siarnaq_adr.v

build/synth/siarnaq_adr.v build/synth/cells.rpt build/synth/units.rpt &: build/synth/inputs.hash
	set -o pipefail; $(SYNTH_RUN) $(@D) $(ENGINES) $(SYNTH_THREADS) $(SYNTH_FILE_LIST) constraints/func.sdc 2>&1 | tee $(@D)/synth.log \
	  || { rm -f $@; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(@D)/synth.log

# cell counts at four and two engines, one synthesis at a time
synth-count: build/synth_e4/siarnaq_adr.v build/synth_e2/siarnaq_adr.v
	@for engines in 4 2; do echo "ENGINES=$$engines"; cat build/synth_e$$engines/units.rpt; done

build/synth_e2/siarnaq_adr.v: | build/synth_e4/siarnaq_adr.v

build/synth_e%/siarnaq_adr.v: build/synth_e%/inputs.hash
	set -o pipefail; $(SYNTH_RUN) $(@D) $* $(SYNTH_THREADS) $(SYNTH_FILE_LIST) constraints/func.sdc 2>&1 | tee $(@D)/synth.log \
	  || { rm -f $@; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(@D)/synth.log

# Equivalence of a netlist with the RTL, in the real folder behind the build link, since the checker
# refuses a path through a symbolic link and wants its inputs one folder below.
EQUIV_NETLIST ?= build/place/siarnaq_adr.placed.v
EQUIV_STAGES ?= build/synth/stages
EQUIV_BUDGET ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_DIR = $(or $(realpath build),$(error the build folder is missing))/equiv
empty :=
comma := ,
EQUIV_LIBERTY = $(subst $(empty) $(empty),$(comma) ,$(strip $(foreach lib,$(LIBERTY_FILES),'$(lib)')))

build/equiv/inputs.hash: FORCE
	@$(STAMP) $@ -s ENGINES=$(ENGINES) -s EQUIV_BUDGET=$(EQUIV_BUDGET) -s EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X) \
	  $(EQUIV_NETLIST) $(EQUIV_STAGES)/ladder.txt tools/eqcheck.yaml.in $(SYNTH_FILE_LIST) $(SYNTH_SOURCES)

equiv: build/equiv/pass

build/equiv/pass: build/equiv/inputs.hash
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL at ENGINES=$(ENGINES)"
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/pass
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top siarnaq_adr $(addprefix --lib ,$(LIBERTY_FILES)) -G ENGINES=$(ENGINES) --ignore-assertions \
	  --remove-port scan_out -f $(SYNTH_FILE_LIST) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings
	@if grep -E "^(x|undriven|full_case|parallel_case|z) " $(EQUIV_DIR)/in/ref.findings; then \
	  echo "the reference leaves these values open; if the check fails on them, read them and try EQUIV_GOLDEN_X=dont_care"; fi
	$(PYTHON) tools/drop_output.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	  -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	set -o pipefail; cd $(EQUIV_DIR) && eqcheck --config job.yaml 2>&1 | tee run.log
	echo "$(EQUIV_NETLIST)" > $(EQUIV_DIR)/pass
