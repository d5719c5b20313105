# Placement and timing repair

source flow/load.tcl
read_db $::env(START_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set placed $::env(PLACE_DIR)/$::env(TOP).placed

# placement with the chains stitched
global_placement -timing_driven -incremental -density $::env(GPL_DENSITY)
estimate_parasitics -placement

# buffer the ports
# Lift the case analysis on scan_en and test_mode meanwhile, or their ports get no buffer.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Keep each port on its buffer from here on where the release asks for it, the buffer too. Setup
# repair on the reset bypass, which the layout constraints time with test_mode free, took the buffer
# off core_rst_n, and removed scan inputs' buffers left the port nets too long to mend antennas on.
if {$::env(PLACE_KEEP_PORT_NETS) eq "buffers"} {
  # Move each port's buffer to its pin. Ports that the timing-driven placement had buffered already
  # keep that buffer wherever it stood, up to 1,100 um from the pin.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place: $moved port buffers moved to their pins"
  set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
  set_dont_touch $port_nets
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $port_nets]]
}

# Lift the case analysis on scan_en while the design rules are repaired, or its net keeps
# all of its thousands of loads on one driver instead of a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
global_connect

# legal places
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Keep each port on the buffer that it drives. Repair after the tree can otherwise take the buffer
# out and hang logic on the port itself.
if {$::env(PLACE_KEEP_PORT_NETS) eq "1"} {
  set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
}

# reports
set reports $::env(PLACE_DIR)/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_net -connections scan_en > $reports/scan_en.rpt
set worst [sta::worst_slack_cmd max]
puts [format "place: worst setup slack %.3f ns, target %.2f ns" [expr {$worst * 1e9}] $::env(PLACE_SLACK_TARGET)]

# results
write_db $placed.odb
write_def $placed.def
write_verilog $placed.v
