# Release 2.0 layout: the low-power sources laid out again from synthesis

# The layout takes the floorplan, grid, scan, tree and routing of release 1.0 with the patched
# constraints. Two stages come in: the spare groups and the revision ties after placement, and
# decap with the fill after global routing, before the router draws any wire.
LOWPOWER_STAGES := spares:place decap:grt

STAGE_FOLDER_spares := place
STAGE_INPUTS_spares := flow/spares.tcl flow/load.tcl flow/tapeout_sites.tcl flow/spare_groups.tcl
STAGE_SETTINGS_spares := SPARE_PITCH SPARE_REACH SPARE_CLOCK_GATE

STAGE_FOLDER_decap := route
STAGE_INPUTS_decap := flow/decap.tcl flow/load.tcl flow/tapeout_sites.tcl flow/decap_sources.tcl
STAGE_SETTINGS_decap := DECAP_NEAR ROUTE_FILL_CELLS

# Each group's two flip-flops take core_clk through a gate of their own, held shut by the group's
# tie-low, so that the tree builder balances them as sinks while they stand still.
export SPARE_CLOCK_GATE := sg13g2_slgcp_1

# The tree's repair took the buffer off core_rst_n and hung the reset's test-mode multiplexer on the
# port (run lowpower-02), so release 2.0 holds the port nets after placement.
LOWPOWER_PLACE_KEEP_PORT_NETS := 1

# revision that the ties give
LOWPOWER_REVISION ?= 0x20
# the outline, ports and pins that release 2.0 keeps
LOWPOWER_OUTLINE_START ?= $(METALFIX_RESULT).def
# Release 3.0 takes the README's picture, routed.png.
LOWPOWER_PICTURE := routed-2.0.png

$(call RESPIN_RULES,LOWPOWER_,lowpower)

# the picture of the spare groups of release 2.0
.PHONY: lowpower-picture
lowpower-picture: lowpower-layout-picture $(LOWPOWER_RESULT).gds scripts/spares_picture.py
	$(KLAYOUT_PYTHON) scripts/spares_picture.py $(LOWPOWER_RESULT).gds $(LOWPOWER_RESULT).def doc/images/spares-2.0.png
