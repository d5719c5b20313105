# Decoupling cells and fill

source flow/load.tcl
source flow/tapeout_sites.tcl
source flow/decap_sources.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# free sites
read_rows
mark_cells
set slots {}
set free_sites 0
for {set index 0} {$index < [llength $rows]} {incr index} {
  foreach range [free_ranges $index {taken}] {
    lassign $range start end
    lappend slots [list $index $start $end]
    incr free_sites [expr {$end - $start + 1}]
  }
}

# supply pins of the macros and the clock buffers and gates
lassign [read_sources] macro_shapes clock_cells
if {!$macro_shapes || !$clock_cells} {
  error "decap: no macro supply pin or no clock cell found"
}

# Keep the packed cells that stand within DECAP_NEAR of a source. Decap elsewhere would crowd
# Metal1 for the router.
set wide [$db findMaster sg13g2_decap_8]
set narrow [$db findMaster sg13g2_decap_4]
set site_width [lindex $rows 0 2]
set placed [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set counter 0
foreach place [pack_decap $slots $wide $narrow] {
  lassign $place distance master x y orient
  if {$distance < $near} {
    add_decap $master $x $y $orient
  }
}

# plain fill in the rest, and the supplies
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# figures
set fill_sites 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(ROUTE_FILL_CELLS)} {
    incr fill_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
}
set decap_area [expr {(double([$wide getWidth]) * [$wide getHeight] * [dict get $placed sg13g2_decap_8] + \
  double([$narrow getWidth]) * [$narrow getHeight] * [dict get $placed sg13g2_decap_4]) / $dbu / $dbu}]
puts [format "decap: %d sg13g2_decap_8 and %d sg13g2_decap_4 (%.0f um2) within %s um of a source" \
  [dict get $placed sg13g2_decap_8] [dict get $placed sg13g2_decap_4] $decap_area $::env(DECAP_NEAR)]
puts "decap: $free_sites free sites, $fill_sites left to fill"

# save
report_design_area
write_db $::env(STAGE_RESULT).odb
write_def $::env(STAGE_RESULT).def
