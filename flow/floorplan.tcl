# Floorplan

source flow/load.tcl

# technology, cells and SRAMs
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}

# netlist and constraints
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# take the outline fixed at RTL freeze
# It was sized from the first routed design for 52% utilization, standard cells and macros over the core.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set estimate [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %.1f%% utilization from synthesis, before scan, the trees and repair" $estimate]

# keep room for the macro columns and rows
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set db [ord::get_db]
set pyramid_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_master [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set pyramid_width [expr {double([$pyramid_master getWidth]) / $dbu}]
set pyramid_height [expr {double([$pyramid_master getHeight]) / $dbu}]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set least_width [expr {$halo + $pyramid_width + 2 * $bank_width + 3 * $channel}]
set least_height [expr {2 * $halo + 4 * $bank_height + 3 * $channel}]
if {$core_width < $least_width || $core_height < $least_height} {
  error "floorplan: the outline is too small for the macro columns and rows and their channels"
}

# snap to sites and rows
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite

# Lay the tracks on the cells' own grid: the platform's tracks miss it on Metal2 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(ROUTING_LAYERS)

# macros, keep-outs and channels
source flow/macros.tcl

# power grid
source flow/power.tcl

# pins by the team's order
set outline [open $::env(PLACE_DIR)/outline.json w]
puts $outline [format {{"die": [0, 0, %.3f, %.3f], "core": [%.3f, %.3f, %.3f, %.3f], "corridor": [%.3f, %.3f], "site_width": %.2f, "track_y": 0.42}} \
  $die_width $die_height {*}$core_box $corridor_bottom $corridor_top $site_width]
close $outline
puts [exec python3 flow/pins.py $::env(PIN_ORDER) $::env(PLACE_DIR)/outline.json $::env(PLACE_DIR)/pins.tcl]
source $::env(PLACE_DIR)/pins.tcl

# fail on a port that the order left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] is not in the pin order"
  }
}

# scan flops
source flow/scan_swap.tcl

# Hold the revision ties as synthesis did, or repair merges the ties of one value into one cell,
# and a metal fix could no longer flip a bit by moving one input.
foreach inst [$block getInsts] {
  if {[regexp {\.u_bit\.u_tie_(hi|lo)$} [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

# report and save
report_design_area
write_db $::env(PLACE_DIR)/floorplan.odb
write_def $::env(PLACE_DIR)/floorplan.def
