# Release 3.0 layout: the sources of the 125 MHz speed grade laid out again from synthesis, with the
# stages of release 2.0 and the constraints of the patched copy (core_clk at 8.0 ns)

FAST_STAGES := spares:place decap:grt

# the port nets held from the port buffers on: setup repair during placement took the buffer off
# core_rst_n (run fast-02)
FAST_PLACE_KEEP_PORT_NETS := buffers

# Chains stitched gate by gate: 658 of the 1,586 hold buffers of run fast-03 sat on shift paths,
# nearly all between flops behind different clock gates.
FAST_SCAN_ORDER := gates

# revision that the ties give
FAST_REVISION ?= 0x30
# the outline, ports and pins that release 3.0 keeps: those of release 2.0
FAST_OUTLINE_START ?= $(LOWPOWER_RESULT).def
# Release 3.1 takes the README's picture, routed.png.
FAST_PICTURE := routed-3.0.png

# Every SRAM clock leads its read and compare registers by 0.05 ns at least, at both corners.
FAST_SRAM_MIN_LEAD := 0.05
FAST_CLOCK_CHECK_CORNERS := slow fast

# Setup margins over release 2.0's. The flow times both corners in one session, where the port
# budgets' reference register can lie 0.15 ns earlier than the sign-off's, which picks it at the slow
# corner alone (run fast-01: rl_ready to u_readout.rl_data +0.072 ns here, -0.067 ns at sign-off).
FAST_CTS_SETUP_MARGIN := 0.2
FAST_ROUTE_SETUP_MARGIN := 0.2

$(call RESPIN_RULES,FAST_,fast)

