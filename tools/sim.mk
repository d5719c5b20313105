# Poppy runs of the bench

POPPY ?= poppy
POPPY_DIR ?= build/bench-four-state
POPPY_FILES ?= $(BENCH_FILES)
POPPY_SEED ?= 1
POPPY_THREADS ?= 2
POPPY_FLAGS ?= --top $(BENCH_TOP) --seed $(POPPY_SEED) --timescale $(BENCH_TIMESCALE) \
	$(BENCH_DEFINES) --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	--cache $(abspath $(POPPY_DIR))/cache

.PHONY: bench-four-state bench-four-state-one

# Compile and run each test, four-state
bench-four-state: $(POPPY_FILES)
	@echo "running the bench in Poppy, seed $(POPPY_SEED)"
	@tb/run_tests.sh $(POPPY_DIR)/logs $(BENCH_RUN_DIR) "$(TESTS)" \
		$(POPPY) sim -f $(abspath $(POPPY_FILES)) $(POPPY_FLAGS)

bench-four-state-one: $(POPPY_FILES)
	@test -n "$(TEST)" || { echo "give TEST=NAME"; exit 1; }
	@tb/run_tests.sh $(POPPY_DIR)/logs $(BENCH_RUN_DIR) "$(TEST)" \
		$(POPPY) sim -f $(abspath $(POPPY_FILES)) $(POPPY_FLAGS)
