# Poppy runs of the netlist

GATESIM_SEED ?= 1
GATESIM_THREADS ?= 2

# Compile and run a gate-level bench as $(call GATESIM_RUN,TOP,FILES). Specify blocks are turned off
# because the kit's cells hold only zero delays and zero limits.
GATESIM_RUN = poppy sim -nospecify --top $(1) --timescale 1ns/1ps --seed $(GATESIM_SEED) \
	--threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) --cache $(abspath $(GATE_DIR))/cache \
	$(GATE_DEFINES) $(addprefix -v ,$(GATE_KIT_FILES)) $(2)
