# ECO timing and design-rule repair

source flow/eco_common.tcl
eco_start repair
read_db $layout_dir/3_scan.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
global_route -start_incremental
estimate_parasitics -global_routing

# cells of the start, and the master of every cell before repair
set start_cells [read_start_cells]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}

proc report_slack {label} {
  puts "repair: $label"
  foreach corner {slow fast} {
    puts "repair: $corner corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack "before repair"

# The first pass may change only new cells and the nets that touch them.
set new_cells [eco_hold_start $start_cells]
puts "repair: [dict size $new_cells] new cells; [llength $::eco_held] cells and nets of the start held"

# repair with the limits and margins of the routed start
eco_lock_except $new_cells
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
report_slack "after repair of the new cells"

# free the start again
eco_release_start

# a second pass on the start's cells, only where the new cells alone did not close
set setup_miss [expr {[worst_slack max] < 0}]
set hold_miss [expr {[worst_slack min] < 0}]
if {$setup_miss || $hold_miss} {
  puts "repair: setup or hold still fails, so the start's cells may change too"
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin 0
  }
  report_slack "after repair of the start's cells"
}

# legalize what repair added, with the start's cells held
set movable [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    dict set movable [$inst getName] $inst
    eco_touch_inst $inst
  }
}
eco_unlock
eco_lock_except $movable
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
eco_unlock
check_placement -verbose
global_connect

# cells of the start that repair resized or removed
set resized 0
set gone 0
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    puts "repair: start cell $name removed"
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
    eco_touch_inst $inst
    puts "repair: start cell $name resized from $master to [[$inst getMaster] getName]"
  }
}
# nets of the start that repair gave a buffer: a start cell drives a cell that repair added
set buffered 0
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] || [dict exists $new_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [dict exists $start_masters [[$other getInst] getName]]} {
        incr buffered
      }
    }
  }
}
eco_figure start_nets_buffered $buffered
estimate_parasitics -global_routing
report_slack "final"
eco_figure repair_cells_added [expr {[dict size $movable] - [dict size $new_cells]}]
eco_figure start_cells_resized $resized
eco_figure start_cells_removed $gone
eco_figure setup_slack [format %.3f [worst_slack max]]
eco_figure hold_slack [format %.3f [worst_slack min]]

eco_save 4_repair
