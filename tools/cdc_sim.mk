# Poppy runs of the crossing benches

POPPY ?= poppy
CDC_SIM_SEED ?= 1
CDC_SIM_THREADS ?= 2

# Compile and run a crossing bench in four states as $(call CDC_SIM_RUN,TOP,FILE_LIST,BENCH,CACHE)
CDC_SIM_RUN = $(POPPY) sim --top $(1) --timescale $(BENCH_TIMESCALE) $(BENCH_DEFINES) --seed $(CDC_SIM_SEED) \
	--threads $(CDC_SIM_THREADS) --build-threads $(CDC_SIM_THREADS) --cache $(abspath $(4)) \
	-f $(abspath $(2)) $(abspath $(3))
