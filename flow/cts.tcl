# Clock trees

source flow/load.tcl
read_db $::env(START_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
# Price clock wires as Metal4, in the middle of the layers that the router gives clocks, as the clock
# check does.
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cts_dir $::env(CTS_DIR)
file mkdir $cts_dir/reports

# root buffer of the fabric clock
set fabric_root [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -net fabric_clk \
  -buffer_name fabric_clock_root -net_name fabric_clock_net]
set fabric_net [[[$fabric_root findITerm X] getNet] getName]

# find the gated clock nets
set gate_cell $::env(CTS_CLOCK_GATE)
set gated_nets [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_cell} continue
  set source [[[$inst findITerm CLK] getNet] getName]
  if {$source eq $fabric_net} {
    set source fabric_clk
  }
  dict lappend gated_nets $source [[$inst findITerm GCLK] getNet]
}
dict for {clock nets} $gated_nets {
  puts "cts: $clock feeds [llength $nets] clock gates"
}

# find the middle of the core_clk sinks
# Every leaf counts once: the registers behind the gates, the registers and macro clock pins on
# the clock net itself. The gates are no sinks of their own.
set sum_x 0.0
set sum_y 0.0
set sinks 0
set leaf_nets [list [$block findNet core_clk] {*}[dict get $gated_nets core_clk]]
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $gate_cell} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
}
set center_x [expr {$sum_x / $sinks / $dbu}]
set center_y [expr {$sum_y / $sinks / $dbu}]
puts [format "cts: %d core_clk sinks, middle at %.1f %.1f um" $sinks $center_x $center_y]

# measure the trunk path
# The trunk runs north from the pin to the height of the middle, then east, so that it follows
# the corridor between the macro rows. Wires cross the macros on Metal5 and TopMetal1.
set bpin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$bpin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set rise [expr {abs($center_y - $pin_y)}]
set run [expr {abs($center_x - $pin_x)}]
set trunk_length [expr {$rise + $run}]
puts [format "cts: trunk %.0f um from the pin at %.1f %.1f" $trunk_length $pin_x $pin_y]

# insert the trunk buffers
# The large buffers stand CTS_TRUNK_SPACING apart, counted back from the middle, and the root
# buffer stands at the pin. Each buffer goes in after the driver of the net that holds the
# sinks, so the sinks stay on that net at the end of the chain.
set trunk_cell $::env(CTS_TRUNK_CELL)
set core_box [$block getCoreArea]
set row_y [expr {[$core_box yMin] / double($dbu) + 1.0}]
set stops [list 0.0]
set first [expr {fmod($trunk_length, $::env(CTS_TRUNK_SPACING))}]
for {set along $first} {$along <= $trunk_length + 1e-3} {set along [expr {$along + $::env(CTS_TRUNK_SPACING)}]} {
  if {$along > 1.0} {
    lappend stops $along
  }
}
set trunk_net core_clk
set trunk_insts {}
foreach along $stops {
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + ($center_y > $pin_y ? $along : -$along)}]
  } else {
    set x [expr {$pin_x + ($center_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $center_y
  }
  set y [expr {max($y, $row_y)}]
  set index [llength $trunk_insts]
  set inst [insert_buffer -buffer_cell $trunk_cell -net $trunk_net -location [list $x $y] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_net_$index]
  set trunk_net [[[$inst findITerm X] getNet] getName]
  lappend trunk_insts [$inst getName]
  puts [format "cts: trunk buffer %-20s at %7.1f %7.1f um, %6.0f um along" [$inst getName] $x $y $along]
}
set trunk_end $trunk_net
set trunk_nets {}
foreach name [lrange $trunk_insts 1 end] {
  lappend trunk_nets [[[[$block findInst $name] findITerm A] getNet] getName]
}

# legalize and fix the trunk
detailed_placement
set last {}
foreach name $trunk_insts {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set step [expr {[llength $last] ? abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) : 0.0}]
  puts [format "cts: trunk buffer %-20s legal at %7.1f %7.1f um, %5.0f um from the one before" $name $x $y $step]
  set last [list $x $y]
  $inst setPlacementStatus FIRM
}

# give the trunk a wide rule
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
  [$block findNet $net] setSigType CLOCK
}
set_dont_touch [get_cells [concat $trunk_insts [$fabric_root getName]]]
set_dont_touch [get_nets $trunk_nets]

# gather the tree options
set tree_options [list -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
source $::env(PNR_CTS_HOOK)

# build the trees behind the gates
# These go first, so that the trees above them count the delay behind each gate as the
# insertion delay of that sink. Built in one call, the branches behind the gates came out
# 1.5 ns later than the registers on the trunk.
set gate_nets {}
foreach net [concat [dict get $gated_nets core_clk] [dict get $gated_nets fabric_clk]] {
  lappend gate_nets [$net getName]
}
clock_tree_synthesis -clk_nets $gate_nets {*}$tree_options
report_cts -out_file $cts_dir/reports/cts_gated.rpt

# build the trees from the trunk end and fabric_clk
clock_tree_synthesis -clk_nets [list $trunk_end $fabric_net] {*}$tree_options
report_cts -out_file $cts_dir/reports/cts.rpt

# reread the constraints on the tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# report the tree as built
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair setup, then hold at both corners
# Hold is repaired with a margin, since the SRAM inputs lose it first once the wires are extracted.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# delay the read registers of an SRAM whose clock comes late
# The tree balances the macros' clock pins like any other sink, but the read data leaves only about
# 1.2 ns after the SRAM's clock-to-output, so each macro's clock must lead its read registers.
set sram_lead $::env(CTS_SRAM_LEAD)
set delayed 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set macro_clock 0.0
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set macro_clock [expr {max($macro_clock, [get_property $pin arrival_max_rise])}]
    }
  }
  set early [dict create]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      if {[get_property $clock_pin arrival_max_rise] < $macro_clock + $sram_lead} {
        dict lappend early [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
      }
    }
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell $::env(CTS_SRAM_DELAY_CELL) -load_pins [get_pins [lsort -unique $pins]] \
      -buffer_name sram_read_delay -net_name sram_read_clock
    incr delayed
  }
}
puts "cts: $delayed leaves of SRAM read registers delayed"
detailed_placement
check_placement -verbose
estimate_parasitics -placement


# write the reports
set reports $cts_dir/reports
report_design_area
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3 > $reports/latency.rpt
report_clock_skew -digits 3 > $reports/skew.rpt
foreach corner {slow fast} {
  puts "cts: $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# report the SRAM clock latencies
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  if {![sta::is_clock $pin]} continue
  puts [format "cts: %-44s latency %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_checks -path_delay max -from [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -digits 3 > $reports/sram_read.rpt

# save the database
write_db $cts_dir/$::env(TOP).cts.odb
write_def $cts_dir/$::env(TOP).cts.def
