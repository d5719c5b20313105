# Global placement and scan stitching

source flow/load.tcl
read_db $::env(START_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# first placement, timing-driven
global_placement -timing_driven -density $::env(GPL_DENSITY)
estimate_parasitics -placement
report_worst_slack -max -digits 3

# chains by location
source flow/scan_stitch.tcl
global_connect

# save
report_design_area
write_db $::env(PLACE_DIR)/gpl.odb
write_def $::env(PLACE_DIR)/gpl.def
