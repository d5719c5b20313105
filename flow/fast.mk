# Release 3.0 layout: the sources of the 125 MHz speed grade laid out again from synthesis, with the
# stages of release 2.0 and the constraints of the patched copy (core_clk at 8.0 ns)

FAST_STAGES := spares:place decap:grt

# the port nets held after placement, as in release 2.0
FAST_PLACE_KEEP_PORT_NETS := 1

# revision that the ties give
FAST_REVISION ?= 0x30
# the outline, ports and pins that release 3.0 keeps: those of release 2.0
FAST_OUTLINE_START ?= $(LOWPOWER_RESULT).def
# the README's picture
FAST_PICTURE := routed.png

$(call RESPIN_RULES,FAST_,fast)
