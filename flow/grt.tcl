# Global route

source flow/load.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set route_dir $::env(ROUTE_DIR)
set reports $route_dir/reports
file mkdir $reports

# set the layers and their capacity
# Metal1 holds the rails and the cell pins, so it is kept for pin access. Metal2 and Metal3 are
# cut hardest, since crowding them slows detailed routing most.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route globally
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on the global routes
# Keep a margin on slew, since a weak cell that drives a net across a macro came out over 10%
# slower once the route was extracted. The hold margin is wider than at the tree for the same
# reason: hold into the SRAMs lost 0.06 ns between the global and the extracted route.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# repair antennas
repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
check_placement -verbose
global_connect

# write the reports
estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  puts "grt: $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_clock_skew -digits 3

# save the database and guides
write_db $route_dir/grt.odb
write_guides $route_dir/grt.guide
