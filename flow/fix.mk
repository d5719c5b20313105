# Release 3.1 layout: the sources of release 3.0 with its defects mended, laid out again from synthesis
# with the stages and settings of release 3.0

FIX_STAGES := $(FAST_STAGES)
FIX_PLACE_KEEP_PORT_NETS := $(FAST_PLACE_KEEP_PORT_NETS)
FIX_SCAN_ORDER := $(FAST_SCAN_ORDER)

# revision that the ties give
FIX_REVISION ?= 0x31
# the outline, ports and pins that release 3.1 keeps: those of release 3.0
FIX_OUTLINE_START ?= $(FAST_RESULT).def
# the README's picture
FIX_PICTURE := routed.png

FIX_SRAM_MIN_LEAD := $(FAST_SRAM_MIN_LEAD)

# The tree's SRAM lead over the read registers, set at the slow corner before routing. In run fix-02
# routing took 0.051 ns of the 0.1 ns from g_engine[1]'s second bank at the fast corner, which left
# +0.049 ns against the least lead of 0.05 ns.
FIX_CTS_SRAM_LEAD := 0.12
FIX_CLOCK_CHECK_CORNERS := $(FAST_CLOCK_CHECK_CORNERS)
FIX_CTS_SETUP_MARGIN := $(FAST_CTS_SETUP_MARGIN)
FIX_ROUTE_SETUP_MARGIN := $(FAST_ROUTE_SETUP_MARGIN)

$(call RESPIN_RULES,FIX_,fix)
