# Gate-level simulation of the netlist

GATE_NETLIST ?= build/place/siarnaq_adr.placed.v
GATE_CHAINS ?= build/place/chains.txt
GATE_DIR ?= build/gatesim
GATE_KIT_FILES ?= $(BENCH_KIT_FILES)
GATE_DEFINES ?= $(BENCH_DEFINES)
GATE_CYCLES ?= 400
GATE_PATTERN_SEED ?= 1
GATE_SIM = $(or $(GATESIM_RUN),$(error GATESIM_RUN is not set: the tools' make include gives it))

.PHONY: gate gate-scan gate-reset

gate: gate-scan gate-reset

# Shift patterns through every chain
gate-scan:
	@echo "scan shift of $(GATE_NETLIST)"
	@$(PYTHON) -B tb/gate/scan_shift.py --netlist $(GATE_NETLIST) --chains $(GATE_CHAINS) \
		--log $(GATE_DIR)/scan_shift.log --seed $(GATE_PATTERN_SEED) $(addprefix --require ,$(GATE_KIT_FILES)) \
		-- $(call GATE_SIM,scan_shift_tb,$(abspath $(GATE_NETLIST)) $(abspath tb/gate/scan_shift_tb.sv))

# Run from reset in four states
gate-reset:
	@echo "known outputs after reset of $(GATE_NETLIST)"
	@$(PYTHON) -B tb/gate/reset_known.py --netlist $(GATE_NETLIST) --cycles $(GATE_CYCLES) \
		--log $(GATE_DIR)/reset_known.log $(addprefix --require ,$(GATE_KIT_FILES)) \
		-- $(call GATE_SIM,reset_known_tb,$(abspath $(GATE_NETLIST)) $(abspath tb/gate/reset_known_tb.sv))
