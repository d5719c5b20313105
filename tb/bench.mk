# Bench build and runs

BENCH_DIR ?= build/bench
BENCH_TOP ?= siarnaq_adr_tb
BENCH_RTL_LIST ?= rtl/files.f
BENCH_TB_LIST ?= tb/files.f
BENCH_CASES ?= tests/cases
BENCH_RUN_DIR ?= .
BENCH_JOBS ?= 2

# Kit models, read from the PDK at build time
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT_FILES ?= \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_CELL_MODELS)/sg13g2_udp.v \
	$(KIT_CELL_MODELS)/sg13g2_stdcell.v
BENCH_DEFINES ?= -DFUNCTIONAL
BENCH_TIMESCALE ?= 1ns/1ps

BENCH_FILES ?= $(BENCH_DIR)/files.f
BENCH_SOURCES = $(shell cat $(BENCH_RTL_LIST) $(BENCH_TB_LIST) 2>/dev/null)
BENCH_BINARY = $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Tests: TESTS, else TEST, else every case folder
TESTS ?= $(if $(TEST),$(TEST),$(notdir $(patsubst %/,%,$(sort $(dir $(wildcard $(BENCH_CASES)/*/stim.hex))))))

.PHONY: bench bench-one bench-build bench-clean

# Write the file list with absolute paths, so that a run may start elsewhere
$(BENCH_DIR)/files.f: $(BENCH_RTL_LIST) $(BENCH_TB_LIST) FORCE_BENCH_LIST
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@for f in $(BENCH_KIT_FILES); do test -f $$f || { echo "missing kit model $$f"; exit 1; }; echo "-v $$f"; done > $@.new
	@sed -e '/^[[:space:]]*$$/d' -e 's#^\([^-+/]\)#$(CURDIR)/\1#' $(BENCH_RTL_LIST) $(BENCH_TB_LIST) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE_BENCH_LIST
FORCE_BENCH_LIST:

# Build once with Verilator
$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_SOURCES)
	@echo "building the bench into $(BENCH_DIR)"
	@mkdir -p $(BENCH_DIR)
	@verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale $(BENCH_TIMESCALE) \
		$(BENCH_DEFINES) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
		-f $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; echo "bench build failed, log $(BENCH_DIR)/build.log"; exit 1; }
	@echo "built, warnings: $$(grep -c '^%Warning' $(BENCH_DIR)/build.log)"

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@tb/run_tests.sh $(BENCH_DIR)/logs $(BENCH_RUN_DIR) "$(TESTS)" $(abspath $(BENCH_BINARY))

bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "give TEST=NAME"; exit 1; }
	@tb/run_tests.sh $(BENCH_DIR)/logs $(BENCH_RUN_DIR) "$(TEST)" $(abspath $(BENCH_BINARY))

bench-clean:
	rm -rf $(BENCH_DIR)
