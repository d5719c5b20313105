# Poppy runs of the bench

POPPY ?= poppy
FOUR_STATE_DIR ?= build/bench-four-state
FOUR_STATE_FILES ?= $(BENCH_FILES)
POPPY_DIR ?= $(FOUR_STATE_DIR)
POPPY_FILES ?= $(FOUR_STATE_FILES)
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

# The bench at two engines, on vectors that the model writes for two engines. The simulator
# sets the design's parameter from a second top, which Verilator cannot.
ENGINES2_DIR ?= build/bench-engines2
ENGINES2_CASES ?= $(ENGINES2_DIR)/cases
ENGINES2_FLAGS = --top $(BENCH_TOP) --top siarnaq_adr_tb_engines2 --seed $(POPPY_SEED) \
	--timescale $(BENCH_TIMESCALE) $(BENCH_DEFINES) --threads $(POPPY_THREADS) \
	--build-threads $(POPPY_THREADS) --cache $(abspath $(ENGINES2_DIR))/cache

.PHONY: bench-engines2

bench-engines2: $(POPPY_FILES)
	@echo "writing the cases for two engines into $(ENGINES2_CASES)"
	@mkdir -p $(ENGINES2_DIR)
	@$(PYTHON) model/cases.py --engines 2 --out $(ENGINES2_CASES) > $(ENGINES2_DIR)/cases.log 2>&1 \
		|| { tail -n 20 $(ENGINES2_DIR)/cases.log; exit 1; }
	@tb/run_tests.sh $(ENGINES2_DIR)/logs $(BENCH_RUN_DIR) \
		"$$(cd $(ENGINES2_CASES) && ls -d */ | tr -d / | tr '\n' ' ')" \
		$(POPPY) sim -f $(abspath $(POPPY_FILES)) $(abspath tb/engines2.sv) $(ENGINES2_FLAGS) \
		+cases=$(ENGINES2_CASES)
