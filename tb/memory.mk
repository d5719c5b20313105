# SRAM coverage of the bench runs

MEMORY_DIR ?= build/memory
MEMORY_JOBS ?= 3
MEMORY_MACROS ?= 10
MEMORY_TESTS ?= $(TESTS)
MEMORY_MONITOR ?= tb/sram_monitor.sv
MEMORY_FILES = $(MEMORY_DIR)/files.f
MEMORY_BINARY = $(MEMORY_DIR)/obj/V$(BENCH_TOP)
MEMORY_SUMMARIES = $(MEMORY_DIR)/summaries

.PHONY: memory-coverage memory-build memory-clean FORCE_MEMORY_LIST

# Write the file list with absolute paths, the monitor last
$(MEMORY_FILES): $(BENCH_RTL_LIST) $(BENCH_TB_LIST) FORCE_MEMORY_LIST
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(MEMORY_DIR)
	@for f in $(BENCH_KIT_FILES); do test -f $$f || { echo "missing kit model $$f"; exit 1; }; echo "-v $$f"; done > $@.new
	@sed -e '/^[[:space:]]*$$/d' -e 's#^\([^-+/]\)#$(CURDIR)/\1#' $(BENCH_RTL_LIST) $(BENCH_TB_LIST) >> $@.new
	@echo "$(abspath $(MEMORY_MONITOR))" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE_MEMORY_LIST:

# Build the bench with the monitor bound into the macro models
$(MEMORY_BINARY): $(MEMORY_FILES) $(BENCH_SOURCES) $(MEMORY_MONITOR)
	@echo "building the bench with the SRAM monitor into $(MEMORY_DIR)"
	@verilator --binary --timing -j $(MEMORY_JOBS) -Wno-fatal --timescale $(BENCH_TIMESCALE) \
		$(BENCH_DEFINES) --top-module $(BENCH_TOP) --Mdir $(MEMORY_DIR)/obj \
		-f $(MEMORY_FILES) > $(MEMORY_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(MEMORY_DIR)/build.log; echo "build failed, log $(MEMORY_DIR)/build.log"; exit 1; }
	@echo "built, warnings: $$(grep -c '^%Warning' $(MEMORY_DIR)/build.log)"

memory-build: $(MEMORY_BINARY)

# Run every test, then merge the summaries. Old summaries and logs go first,
# so that a run that writes none is caught by the merge.
memory-coverage: $(MEMORY_BINARY)
	@rm -rf $(MEMORY_SUMMARIES) $(MEMORY_DIR)/logs
	@mkdir -p $(MEMORY_SUMMARIES)
	@tb/run_tests.sh $(MEMORY_DIR)/logs $(BENCH_RUN_DIR) "$(MEMORY_TESTS)" \
		$(abspath $(MEMORY_BINARY)) +memory_dir=$(abspath $(MEMORY_SUMMARIES))
	@$(PYTHON) -B scripts/memory_coverage.py --summaries $(MEMORY_SUMMARIES) --logs $(MEMORY_DIR)/logs \
		--tests "$(MEMORY_TESTS)" --macros $(MEMORY_MACROS) \
		--table $(MEMORY_DIR)/coverage.txt --json $(MEMORY_DIR)/coverage.json

memory-clean:
	rm -rf $(MEMORY_DIR)
