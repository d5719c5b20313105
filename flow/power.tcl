# Power grid

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 east-west, TopMetal1 north-south as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Centre the Metal5 straps between two rails, a multiple of the row height apart, and keep them
# narrow. A strap too close to a rail of the other net blocks that rail's vias to TopMetal1 along
# its whole length.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 75.6 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 12.5 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# VDD! covers only the 47 um along the pin edge and VDDARRAY! the rest, so the straps stand
# 20 um apart to cross both with each net.
define_pdn_grid -name sram -macro -cells $macros -halo [list $halo $halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
