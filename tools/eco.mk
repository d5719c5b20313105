# Tool commands of the ECO

# Equivalence of the ECO layout's netlist with the patched RTL, as the equiv rule proves release 1.0,
# in the real folder behind the build link.
ECO_EQUIV_NETLIST ?= $(ECO_RESULT).v
ECO_EQUIV_REAL = $(or $(realpath $(ECO_BUILD)),$(error the folder $(ECO_BUILD) is missing))/equiv

$(ECO_BUILD)/equiv/inputs.hash: $(ECO_SYNTH_DIR)/files.f FORCE
	@$(STAMP) $@ -s ENGINES=$(ENGINES) -s EQUIV_BUDGET=$(EQUIV_BUDGET) -s EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X) \
	  $(ECO_EQUIV_NETLIST) $(ECO_SYNTH_DIR)/stages/ladder.txt tools/eqcheck.yaml.in $< $$(cat $<)

eco-equiv: $(ECO_BUILD)/equiv/pass

$(ECO_BUILD)/equiv/pass: $(ECO_BUILD)/equiv/inputs.hash
	@echo "equivalence of $(ECO_EQUIV_NETLIST) with the patched RTL at ENGINES=$(ENGINES)"
	rm -rf $(ECO_EQUIV_REAL)/in $(ECO_EQUIV_REAL)/pass
	mkdir -p $(ECO_EQUIV_REAL)/in
	gatesyn ref --top siarnaq_adr $(addprefix --lib ,$(LIBERTY_FILES)) -G ENGINES=$(ENGINES) --ignore-assertions \
	  --remove-port scan_out -f $(ECO_SYNTH_DIR)/files.f -o $(ECO_EQUIV_REAL)/in/ref.v \
	  --findings $(ECO_EQUIV_REAL)/in/ref.findings
	@if grep -E "^(x|undriven|full_case|parallel_case|z) " $(ECO_EQUIV_REAL)/in/ref.findings; then \
	  echo "the reference leaves these values open; if the check fails on them, read them and try EQUIV_GOLDEN_X=dont_care"; fi
	$(PYTHON) tools/drop_output.py $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_REAL)/in/netlist.v scan_out
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_REAL)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	  -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/eqcheck.yaml.in > $(ECO_EQUIV_REAL)/job.yaml
	set -o pipefail; cd $(ECO_EQUIV_REAL) && eqcheck --config job.yaml 2>&1 | tee run.log
	echo "$(ECO_EQUIV_NETLIST)" > $(ECO_EQUIV_REAL)/pass
