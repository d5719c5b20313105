# Tool commands of the ECO

# Equivalence of an ECO layout's netlist with its patched RTL, as the equiv rule proves release 1.0,
# in the real folder behind the build link. An ECO release gets it as
# $(call ECO_EQUIV_RULES,TARGET,FOLDER,SYNTHESIS,NETLIST), with FOLDER its build folder and SYNTHESIS
# the folder of its synthesis, which holds the file list of the patched sources.
define ECO_EQUIV_RULES
.PHONY: $(1)

$(2)/equiv/inputs.hash: $(3)/files.f FORCE
	@$$(STAMP) $$@ -s ENGINES=$$(ENGINES) -s EQUIV_BUDGET=$$(EQUIV_BUDGET) -s EQUIV_GOLDEN_X=$$(EQUIV_GOLDEN_X) \
	  $(4) $(3)/stages/ladder.txt tools/eqcheck.yaml.in $$< $$$$(cat $$<)

$(1): $(2)/equiv/pass

$(2)/equiv/pass: ECO_EQUIV_REAL = $$(or $$(realpath $(2)),$$(error the folder $(2) is missing))/equiv
$(2)/equiv/pass: $(2)/equiv/inputs.hash
	@echo "equivalence of $(4) with the patched RTL at ENGINES=$$(ENGINES)"
	rm -rf $$(ECO_EQUIV_REAL)/in $$(ECO_EQUIV_REAL)/pass
	mkdir -p $$(ECO_EQUIV_REAL)/in
	gatesyn ref --top siarnaq_adr $$(addprefix --lib ,$$(LIBERTY_FILES)) -G ENGINES=$$(ENGINES) --ignore-assertions \
	  --remove-port scan_out -f $(3)/files.f -o $$(ECO_EQUIV_REAL)/in/ref.v \
	  --findings $$(ECO_EQUIV_REAL)/in/ref.findings
	@if grep -E "^(x|undriven|full_case|parallel_case|z) " $$(ECO_EQUIV_REAL)/in/ref.findings; then \
	  echo "the reference leaves these values open; if the check fails on them, read them and try EQUIV_GOLDEN_X=dont_care"; fi
	$$(PYTHON) tools/drop_output.py $(4) $$(ECO_EQUIV_REAL)/in/netlist.v scan_out
	cp -r $(3)/stages $$(ECO_EQUIV_REAL)/in/stages
	sed -e "s|@LIBERTY@|$$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$$(EQUIV_GOLDEN_X)|" \
	  -e "s|@THREADS@|$$(SYNTH_THREADS)|" -e "s|@BUDGET@|$$(EQUIV_BUDGET)|" tools/eqcheck.yaml.in > $$(ECO_EQUIV_REAL)/job.yaml
	set -o pipefail; cd $$(ECO_EQUIV_REAL) && eqcheck --config job.yaml 2>&1 | tee run.log
	echo "$(4)" > $$(ECO_EQUIV_REAL)/pass
endef

# release 1.1
ECO_EQUIV_NETLIST ?= $(ECO_RESULT).v
$(eval $(call ECO_EQUIV_RULES,eco-equiv,$(ECO_BUILD),$(ECO_SYNTH_DIR),$(ECO_EQUIV_NETLIST)))
