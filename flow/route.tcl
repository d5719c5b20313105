# Detailed route and fill

source flow/load.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set route_dir $::env(ROUTE_DIR)
set reports $route_dir/reports
set routed $route_dir/$::env(TOP)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# route in detail
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] end] -verbose 1

# fill the rows and join the supplies
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# mend and check the wiring
source $::env(PNR_ROUTE_HOOK)
check_antennas -report_file $reports/antenna.rpt

# save before extraction, which drops the router's patches
write_db $routed.odb
write_def $routed.def
write_verilog $routed.v

# time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $routed.spef
read_spef $routed.spef
report_design_area
foreach corner {slow fast} {
  puts "route: $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_clock_latency -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# report the raster loop
# The engines' read registers feed back into port B of their own banks within one cycle. Release 2.0
# clocks them behind a gate of each bank and names them g_capture.
group_path -name raster_loop -from [get_cells -quiet {g_engine*u_engine.read_register* g_engine*u_engine.g_capture*.data*}] \
  -to [get_pins g_engine*u_engine.u_bank*.u_macro/B_DIN*]
puts "route: raster loop, read registers to port B"
foreach corner {slow fast} {
  report_checks -path_delay max -path_group raster_loop -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -path_group raster_loop -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -path_group raster_loop -group_path_count 5 -digits 3 > $reports/raster_loop.rpt
report_checks -path_delay max -path_group raster_loop -digits 3
