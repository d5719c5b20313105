# ECO detailed route, antennas and fill

source flow/eco_common.tcl
eco_start route
read_db $layout_dir/4_repair.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set routed $::env(ECO_RESULT)

# count the nets that lost their wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
eco_figure nets_rerouted $unrouted

# Route the nets without wires, the others being loaded as they stand, then repair antennas and
# route again, since a rerouted long net can break the rule anew.
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
set start_cells [read_start_cells]
proc movable_cells {} {
  set movable [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      dict set movable [$inst getName] $inst
    }
  }
  return $movable
}

proc route_and_mend {} {
  global reports top_layer
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/antenna_$round.rpt]
    puts "route: antenna round $round, $violations violations"
    if {$violations == 0} break
    global_route -start_incremental
    repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
    eco_lock_except [movable_cells]
    detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
    eco_unlock
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
  }
}
route_and_mend

# Time the extracted wires. Where the new logic misses a limit, repair it on them, with the start
# held, and route again.
set spef $layout_dir/eco_round.spef
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set setup [worst_slack max]
  set hold [worst_slack min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "route: extracted, setup %.3f ns, hold %.3f ns, %d pins over a limit" $setup $hold $limits]
  if {$setup >= 0 && $hold >= 0 && $limits == 0} break
  puts "route: repair round $round on the extracted wires"
  global_route -start_incremental
  eco_hold_start $start_cells
  eco_lock_except [movable_cells]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_ROUTE_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_ROUTE_MARGIN)
  eco_unlock
  eco_release_start
  eco_lock_except [movable_cells]
  detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
  eco_unlock
  global_connect
  global_route -end_incremental
  route_and_mend
  eco_figure route_repair_rounds $round
}
file delete $spef

# fill the rows and join the supplies
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# mend and check the wiring
source $::env(PNR_ROUTE_HOOK)
set antennas [check_antennas -report_file $reports/antenna.rpt]

# compare with the start: cells moved, resized or removed
set moved 0
set resized 0
set removed 0
dict for {name line} $start_cells {
  lassign $line name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    puts "route: start cell $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
  }
}
# List the removed cells and the new cells of the clock networks for the comparison with the start.
set added 0
set clock_added 0
set record [open $reports/changed_cells.txt w]
puts $record "# kind cell master: cells of the start removed, and new cells that drive a clock net"
dict for {name line} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $record "removed [string map {\\ {}} $name] [lindex $line 1]"
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  incr added
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      puts $record "clock [plain_name $inst] [[$inst getMaster] getName]"
      incr clock_added
      break
    }
  }
}
close $record
eco_figure clock_cells_added $clock_added
eco_figure cells_added_total $added
eco_figure start_cells_removed $removed
eco_figure start_cells_resized $resized
eco_figure start_cells_moved $moved
eco_figure antenna_violations $antennas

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
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
eco_figure seconds [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
