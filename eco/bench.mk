# Bench rules of a release on the patched sources

# A release gets its bench targets as
# $(call RELEASE_BENCH_RULES,PREFIX,NAME,RELEASE,FOLDER,SOURCES,SUITES,MISSES,CASES,PERIOD). PREFIX
# begins the names of its variables and NAME those of its targets, NAME being also its own suite.
# RELEASE is the release number, 1.3 for a design whose REVISION reads 0x13. FOLDER is its build
# folder, SOURCES its patched copy and SUITES the folders of the vectors that it runs. MISSES lists
# runs of earlier releases as SUITE/RUN:REVISION, each expecting REVISION where this release reads
# its own. A listed miss runs apart and passes only by failing at those reads and nowhere else.
# CASES, where given, is the folder of vectors in place of tests/cases, and PERIOD the core period
# in ns at which every run goes in place of the bench's own. The release sets PREFIX_TEST, the run
# of NAME-bench-one, before the call, and PREFIX_LATER_SUITES, the folders of its vectors that its
# model cannot write, where there are any.

bench_empty :=
bench_space := $(bench_empty) $(bench_empty)
bench_comma := ,

# parts of a listed miss
bench_miss_name = $(firstword $(subst :, ,$(1)))
bench_miss_suite = $(patsubst %/,%,$(dir $(call bench_miss_name,$(1))))
bench_miss_run = $(notdir $(call bench_miss_name,$(1)))
bench_miss_revision = $(lastword $(subst :, ,$(1)))

# The shell test that names the listed misses of the suite in $$suite, one test a miss. The ^ holds
# a space until the tests are joined.
bench_skip = $(subst ^,$(bench_space),$(subst $(bench_space),;$(bench_space),$(strip $(foreach miss,$(1),\
	test^"$$$$suite"^=^"$(call bench_miss_suite,$(miss))"^&&^echo^$(call bench_miss_run,$(miss))))))

# The check of one listed miss's log, given the release's REVISION in $(2)
bench_miss_check = $$(PYTHON) scripts/check_listed_miss.py --offset 050 --gave 000000$(2) \
	--expected 000000$(call bench_miss_revision,$(1))

# A single listed miss keeps its log in miss/, and each of several in miss/SUITE/.
bench_miss_folder = miss$(if $(word 2,$(2)),/$(call bench_miss_suite,$(1)))

define RELEASE_BENCH_RULES
$(1)_SUITE := $(2)
$(1)_SRAM_MODELS = $(5)/tb/sram_1p512x64_model.sv $(5)/tb/sram_2p512x32_model.sv
$(1)_SUITES := $(6)
$(1)_BENCH_DIR := $(4)/bench
$(1)_BENCH_FILES := $$($(1)_BENCH_DIR)/files.f
$(1)_BENCH_BINARY := $$($(1)_BENCH_DIR)/obj/V$$(BENCH_TOP)
$(1)_FOUR_STATE_DIR := $(4)/four-state
$(1)_ENGINES2_DIR := $(4)/engines2
$(1)_ENGINES2_FILES := $$($(1)_ENGINES2_DIR)/files.f
$(1)_RUNS_DIR := $(4)/runs
$(1)_CASES := $(or $(8),tests/cases)
$(1)_CASES_ARGUMENT := $(if $(8),+cases=$(8))
$(1)_PERIOD := $(if $(9),PERIOD_NS=$(9))
$(1)_FIRST_RUN_DIR := $(if $(8),$(4)/runs/release-1.0,.)

.PHONY: $(2)-bench $(2)-bench-four-state $(2)-bench-engines2 $(2)-cases-check $(2)-coverage $(2)-bench-one

# Write the file list of the patched copy with absolute paths, the SRAM models in place of the kit's
$$($(1)_BENCH_FILES): $(5)/applied
	@test -n "$$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $$(@D)
	@for f in $$($(1)_SRAM_MODELS) $$(ECO_CELL_MODELS); do \
	  test -f $$$$f || { echo "missing model $$$$f"; exit 1; }; echo "-v $$$$(readlink -f $$$$f)"; done > $$@.new
	@sed -e '/^[[:space:]]*$$$$/d' -e 's#^\([^-+/]\)#$$(abspath $(5))/\1#' \
		$(5)/rtl/files.f $(5)/tb/files.f >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The same with the top that sets two engines
$$($(1)_ENGINES2_FILES): $$($(1)_BENCH_FILES)
	@mkdir -p $$(@D)
	@{ cat $$<; echo "$$(abspath $(5))/tb/two_engines_tb.sv"; } > $$@

$$($(1)_BENCH_BINARY): $$($(1)_BENCH_FILES) $(5)/applied
	@echo "building the release $(3) bench into $$($(1)_BENCH_DIR)"
	@verilator --binary --timing -j $$(ECO_JOBS) -Wno-fatal --timescale $$(BENCH_TIMESCALE) \
		$$(BENCH_DEFINES) --top-module $$(BENCH_TOP) --Mdir $$($(1)_BENCH_DIR)/obj \
		-f $$($(1)_BENCH_FILES) > $$($(1)_BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $$($(1)_BENCH_DIR)/build.log; echo "bench build failed, log $$($(1)_BENCH_DIR)/build.log"; exit 1; }
	@echo "built, warnings: $$$$(grep -c '^%Warning' $$($(1)_BENCH_DIR)/build.log)"

# Every run in Verilator: those of release 1.0, then each suite without its listed misses, then
# each listed miss
$(2)-bench: $$($(1)_BENCH_BINARY)
	@echo "release 1.0 runs"
	@status=0; \
	$$($(1)_PERIOD) $(5)/tb/run_tests.sh $$($(1)_BENCH_DIR)/logs . "$$(ECO_TESTS)" \
		$$(abspath $$($(1)_BENCH_BINARY)) $$($(1)_CASES_ARGUMENT) || status=1; \
	for suite in $$($(1)_SUITES); do \
	  echo "$$$$suite runs"; \
	  skip=$$$$($(call bench_skip,$(7))); \
	  $$($(1)_PERIOD) $(5)/tb/run_tests.sh $$($(1)_BENCH_DIR)/logs/$$$$suite . \
		"$$$$(cd $$($(1)_CASES)/$$$$suite && ls -d */ | tr -d / | grep -vx "$$$$skip" | tr '\n' ' ')" \
		$$(abspath $$($(1)_BENCH_BINARY)) $$($(1)_CASES_ARGUMENT) +suite=$$$$suite || status=1; \
	done; \
	$(foreach miss,$(7),echo "listed miss: $(call bench_miss_name,$(miss))"; \
	$$($(1)_PERIOD) $(5)/tb/run_tests.sh $$($(1)_BENCH_DIR)/logs/$(call bench_miss_folder,$(miss),$(7)) . \
		"$(call bench_miss_run,$(miss))" $$(abspath $$($(1)_BENCH_BINARY)) $$($(1)_CASES_ARGUMENT) \
		+suite=$(call bench_miss_suite,$(miss)) > /dev/null; \
	$(call bench_miss_check,$(miss),$(subst .,,$(3))) \
		$$($(1)_BENCH_DIR)/logs/$(call bench_miss_folder,$(miss),$(7))/$(call bench_miss_run,$(miss)).log || status=1;) \
	exit $$$$status

# One run of the release's own suite in Verilator, $(1)_TEST
$(2)-bench-one: $$($(1)_BENCH_BINARY)
	@$$($(1)_PERIOD) $(5)/tb/run_tests.sh $$($(1)_BENCH_DIR)/logs/$(2) . "$$($(1)_TEST)" \
		$$(abspath $$($(1)_BENCH_BINARY)) $$($(1)_CASES_ARGUMENT) +suite=$(2) \
		|| { grep -m 5 "^ERROR\|core resets:" $$($(1)_BENCH_DIR)/logs/$(2)/$$($(1)_TEST).log; exit 1; }

# Every run in the simulator, four-state. Its target passes no plusargs, so each suite's runs start
# in a folder whose tests/cases is that suite's, and with other vectors the release 1.0 runs too.
$(2)-bench-four-state: $$($(1)_BENCH_FILES)
	@for suite in $$($(1)_SUITES); do \
	  mkdir -p $$($(1)_RUNS_DIR)/$$$$suite/tests; \
	  ln -sfn $$(abspath $$($(1)_CASES))/$$$$suite $$($(1)_RUNS_DIR)/$$$$suite/tests/cases; \
	done
	$(if $(8),@mkdir -p $$($(1)_FIRST_RUN_DIR)/tests && ln -sfn $$(abspath $(8)) $$($(1)_FIRST_RUN_DIR)/tests/cases)
	@status=0; \
	$$($(1)_PERIOD) $$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$$($(1)_BENCH_FILES) \
		FOUR_STATE_DIR=$$($(1)_FOUR_STATE_DIR) TESTS="$$(ECO_TESTS)" BENCH_RUN_DIR=$$($(1)_FIRST_RUN_DIR) \
		|| status=1; \
	for suite in $$($(1)_SUITES); do \
	  skip=$$$$($(call bench_skip,$(7))); \
	  $$($(1)_PERIOD) $$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$$($(1)_BENCH_FILES) \
		FOUR_STATE_DIR=$$($(1)_FOUR_STATE_DIR)/$$$$suite \
		TESTS="$$$$(cd $$($(1)_CASES)/$$$$suite && ls -d */ | tr -d / | grep -vx "$$$$skip" | tr '\n' ' ')" \
		BENCH_RUN_DIR=$$($(1)_RUNS_DIR)/$$$$suite || status=1; \
	done; \
	$(foreach miss,$(7),echo "listed miss: $(call bench_miss_name,$(miss))"; \
	$$($(1)_PERIOD) $$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$$($(1)_BENCH_FILES) \
		FOUR_STATE_DIR=$$($(1)_FOUR_STATE_DIR)/$(call bench_miss_folder,$(miss),$(7)) \
		TESTS="$(call bench_miss_run,$(miss))" \
		BENCH_RUN_DIR=$$($(1)_RUNS_DIR)/$(call bench_miss_suite,$(miss)) > /dev/null; \
	$(call bench_miss_check,$(miss),$(subst .,,$(3))) \
		$$($(1)_FOUR_STATE_DIR)/$(call bench_miss_folder,$(miss),$(7))/logs/$(call bench_miss_run,$(miss)).log \
		|| status=1;) \
	exit $$$$status

# Every run four-state at two engines, on vectors that the patched model writes for two engines
$(2)-bench-engines2: $$($(1)_ENGINES2_FILES)
	@echo "writing the cases for two engines into $$($(1)_ENGINES2_DIR)/cases"
	@rm -rf $$($(1)_ENGINES2_DIR)/cases
	@$$(PYTHON) -B $(5)/model/cases.py --engines 2 --out $$($(1)_ENGINES2_DIR)/cases \
		> $$($(1)_ENGINES2_DIR)/cases.log 2>&1 || { tail -n 20 $$($(1)_ENGINES2_DIR)/cases.log; exit 1; }
	@mkdir -p $$($(1)_RUNS_DIR)/engines2/tests
	@ln -sfn $$(abspath $$($(1)_ENGINES2_DIR)/cases) $$($(1)_RUNS_DIR)/engines2/tests/cases
	@for suite in $$($(1)_SUITES); do \
	  mkdir -p $$($(1)_RUNS_DIR)/engines2-$$$$suite/tests; \
	  ln -sfn $$(abspath $$($(1)_ENGINES2_DIR)/cases)/$$$$suite $$($(1)_RUNS_DIR)/engines2-$$$$suite/tests/cases; \
	done
	@status=0; \
	$$($(1)_PERIOD) $$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$$($(1)_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$$($(1)_ENGINES2_DIR) TESTS="$$(ECO_TESTS)" \
		BENCH_RUN_DIR=$$($(1)_RUNS_DIR)/engines2 || status=1; \
	for suite in $$($(1)_SUITES); do \
	  $$($(1)_PERIOD) $$(MAKE) --no-print-directory bench-four-state FOUR_STATE_FILES=$$($(1)_ENGINES2_FILES) \
		BENCH_TOP=siarnaq_adr_tb_two_engines FOUR_STATE_DIR=$$($(1)_ENGINES2_DIR)/$$$$suite \
		TESTS="$$$$(cd $$($(1)_ENGINES2_DIR)/cases/$$$$suite && ls -d */ | tr -d / | tr '\n' ' ')" \
		BENCH_RUN_DIR=$$($(1)_RUNS_DIR)/engines2-$$$$suite || status=1; \
	done; \
	exit $$$$status

# Regenerate every vector with the release's model, four cases at a time, and compare. A listed
# miss is compared apart: its stimulus and expectation must be equal, and its operations may differ
# only in the REVISION reads, which give the release's value in place of the one the run expects.
# The suites of later releases are left out.
$(2)-cases-check: $(5)/applied
	@set -e -o pipefail; \
	scratch=$$$$(mktemp -d); \
	trap 'rm -rf "$$$$scratch"' EXIT; \
	names=$$$$(cd $(5)/model && $$(PYTHON) -B -c 'import cases; print(" ".join(cases.CASES))'); \
	echo "writing $$$$(echo $$$$names | wc -w) cases with the release $(3) model"; \
	mkdir -p "$$$$scratch/logs"; \
	echo $$$$names | tr ' ' '\n' | xargs -P $$(ECO_JOBS) -I {} sh -c \
		'log="$$$$1/logs/$$$$(echo "$$$$0" | tr / -).log"; \
		 $$(PYTHON) -B $(5)/model/cases.py --out "$$$$1/model" "$$$$0" > "$$$$log" 2>&1 \
		 || { tail -n 20 "$$$$log"; echo "case $$$$0 failed"; exit 255; }' {} "$$$$scratch"; \
	cp -r $$($(1)_CASES) "$$$$scratch/committed"; \
	for miss in $(7); do \
	  left=$$$${miss%:*}; \
	  expected=000000$$$${miss#*:}; \
	  echo "comparing $$$$left apart: only its REVISION reads may differ"; \
	  cmp $$($(1)_CASES)/$$$$left/stim.hex "$$$$scratch/model/$$$$left/stim.hex"; \
	  cmp $$($(1)_CASES)/$$$$left/expect.hex "$$$$scratch/model/$$$$left/expect.hex"; \
	  test "$$$$(ls $$($(1)_CASES)/$$$$left)" = "$$$$(ls "$$$$scratch/model/$$$$left")" \
		|| { echo "$$$$left holds other files than the model writes"; exit 1; }; \
	  paste -d '|' $$($(1)_CASES)/$$$$left/ahb.hex "$$$$scratch/model/$$$$left/ahb.hex" \
		| awk -F '|' -v expected=$$$$expected -v gave=000000$(subst .,,$(3)) ' \
		$$$$1 == $$$$2 { next } \
		{ kind = substr($$$$1, 9, 2) } \
		(kind == "02" || kind == "82") && substr($$$$1, 14, 3) == "050" && substr($$$$1, 17, 8) == expected \
			&& substr($$$$2, 17, 8) == gave && substr($$$$1, 1, 16) == substr($$$$2, 1, 16) \
			&& substr($$$$1, 25) == substr($$$$2, 25) { revision++; next } \
		{ other++; print "  line " NR ": " $$$$1 " against " $$$$2 } \
		END { printf "%d REVISION reads of 0x%s against 0x%s, %d other differences\n", revision, \
		             substr(expected, 7), substr(gave, 7), other; \
		      exit (other > 0 || revision == 0) }'; \
	  rm -rf "$$$$scratch/committed/$$$$left" "$$$$scratch/model/$$$$left"; \
	done; \
	echo "comparing every other run of $$($(1)_CASES) with the release $(3) model$$(if $$($(1)_LATER_SUITES),$$(bench_comma) without the later suites: $$($(1)_LATER_SUITES))"; \
	rm -rf $$(foreach suite,$$($(1)_LATER_SUITES),"$$$$scratch/committed/$$(suite)"); \
	diff -r -q "$$$$scratch/model" "$$$$scratch/committed"; \
	echo "$$($(1)_CASES) matches the release $(3) model$(if $(7),$$(bench_comma) the listed misses apart from their REVISION reads)"

# Line and branch coverage of the units in $(1)_COVERAGE_UNITS, over every run or over
# $(1)_COVERAGE_RUNS (names of coverage files, such as $(2)-registers)
$(1)_COVERAGE_DIR := $(4)/coverage
$(1)_COVERAGE_BINARY := $$($(1)_COVERAGE_DIR)/obj/V$$(BENCH_TOP)
$(1)_COVERAGE_UNITS ?= adr_ahb_regs adr_revision_bit adr_selftest_port
$(1)_COVERAGE_RUNS ?=

$$($(1)_COVERAGE_BINARY): $$($(1)_BENCH_FILES) $(5)/applied
	@echo "building the bench with coverage into $$($(1)_COVERAGE_DIR)"
	@mkdir -p $$($(1)_COVERAGE_DIR)
	@verilator --binary --timing --coverage-line -j $$(ECO_JOBS) -Wno-fatal \
		--timescale $$(BENCH_TIMESCALE) $$(BENCH_DEFINES) --top-module $$(BENCH_TOP) \
		--Mdir $$($(1)_COVERAGE_DIR)/obj -f $$($(1)_BENCH_FILES) > $$($(1)_COVERAGE_DIR)/build.log 2>&1 \
		|| { tail -n 30 $$($(1)_COVERAGE_DIR)/build.log; echo "build failed, log $$($(1)_COVERAGE_DIR)/build.log"; exit 1; }

# Run each test alone, so that each writes its own coverage file. A failed run still counts
# towards the report, and fails the target after it, unless it is a listed miss.
$(2)-coverage: $$($(1)_COVERAGE_BINARY)
	@rm -rf $$($(1)_COVERAGE_DIR)/data $$($(1)_COVERAGE_DIR)/logs
	@mkdir -p $$($(1)_COVERAGE_DIR)/data
	@status=0; \
	for test in $$(ECO_TESTS); do \
	  $$($(1)_PERIOD) $(5)/tb/run_tests.sh $$($(1)_COVERAGE_DIR)/logs . "$$$$test" \
		$$(abspath $$($(1)_COVERAGE_BINARY)) $$($(1)_CASES_ARGUMENT) \
		+verilator+coverage+file+$$(abspath $$($(1)_COVERAGE_DIR))/data/$$$$test.dat > $$($(1)_COVERAGE_DIR)/run.log \
		|| status=1; \
	  head -n 1 $$($(1)_COVERAGE_DIR)/run.log; \
	done; \
	for suite in $$($(1)_SUITES); do \
	  for test in $$$$(cd $$($(1)_CASES)/$$$$suite && ls -d */ | tr -d /); do \
	    $$($(1)_PERIOD) $(5)/tb/run_tests.sh $$($(1)_COVERAGE_DIR)/logs/$$$$suite . "$$$$test" \
		$$(abspath $$($(1)_COVERAGE_BINARY)) $$($(1)_CASES_ARGUMENT) +suite=$$$$suite \
		+verilator+coverage+file+$$(abspath $$($(1)_COVERAGE_DIR))/data/$$$$suite-$$$$test.dat \
		> $$($(1)_COVERAGE_DIR)/run.log \
		|| { $(foreach miss,$(7),test "$$$$suite/$$$$test" = "$(call bench_miss_name,$(miss))" ||) status=1; }; \
	    head -n 1 $$($(1)_COVERAGE_DIR)/run.log; \
	  done; \
	done; \
	$(foreach miss,$(7),$(call bench_miss_check,$(miss),$(subst .,,$(3))) \
		$$($(1)_COVERAGE_DIR)/logs/$(call bench_miss_name,$(miss)).log || status=1;) \
	$$(PYTHON) -B $(5)/tb/unit_coverage.py --data $$($(1)_COVERAGE_DIR)/data \
		--units "$$($(1)_COVERAGE_UNITS)" --sources $(5)/rtl \
		$$(if $$($(1)_COVERAGE_RUNS),--runs "$$($(1)_COVERAGE_RUNS)") --table $$($(1)_COVERAGE_DIR)/coverage.txt \
		|| status=1; \
	test $$$$status -eq 0 || { echo "a coverage run or the report failed"; exit 1; }
endef

# $(call RELEASE_CASES,TARGET,SOURCES,RELEASE,CASES) gives TARGET, which writes the vectors of a
# release with its model into CASES, four cases at a time, and puts them in place only once every
# case is written
define RELEASE_CASES_RULES
.PHONY: $(1)

$(1): $(2)/applied
	@set -e -o pipefail; \
	scratch=$$$$(mktemp -d); \
	trap 'rm -rf "$$$$scratch"' EXIT; \
	names=$$$$(cd $(2)/model && $$(PYTHON) -B -c 'import cases; print(" ".join(cases.CASES))'); \
	echo "writing $$$$(echo $$$$names | wc -w) cases with the release $(3) model"; \
	mkdir -p "$$$$scratch/logs"; \
	echo $$$$names | tr ' ' '\n' | xargs -P $$(ECO_JOBS) -I {} sh -c \
		'log="$$$$1/logs/$$$$(echo "$$$$0" | tr / -).log"; \
		 $$(PYTHON) -B $(2)/model/cases.py --out "$$$$1/cases" "$$$$0" > "$$$$log" 2>&1 \
		 || { tail -n 20 "$$$$log"; echo "case $$$$0 failed"; exit 255; }; \
		 grep -h " wrote " "$$$$log"' {} "$$$$scratch"; \
	rm -rf $(4); \
	cp -r "$$$$scratch/cases" $(4); \
	echo "$(4) written"
endef

RELEASE_CASES = $(eval $(call RELEASE_CASES_RULES,$(1),$(2),$(3),$(4)))
