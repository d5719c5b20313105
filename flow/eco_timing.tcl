# Timing of a routed database in one mode

source flow/load.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
read_spef $::env(TIMING_SPEF)
set report $::env(TIMING_REPORT)
puts "timing: $::env(TIMING_DB) with $::env(TIMING_SDC)"

# worst slack of each group at each corner, then the limits
foreach corner {slow fast} {
  puts "timing: $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} > $report.$corner.setup
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -digits 3 > $report.$corner.hold
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_fanout -violators > $report.fanout

# report the raster loop
# The engines' read registers feed back into port B of their own banks within one cycle. Release 2.0
# clocks them behind a gate of each bank and names them g_capture.
group_path -name raster_loop -from [get_cells -quiet {g_engine*u_engine.read_register* g_engine*u_engine.g_capture*.data*}] \
  -to [get_pins g_engine*u_engine.u_bank*.u_macro/B_DIN*]
report_checks -path_delay max -path_group raster_loop -group_path_count 5 -digits 3 > $report.raster_loop
