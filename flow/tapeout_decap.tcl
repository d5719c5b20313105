# Decoupling cells and fill

source flow/eco_common.tcl
source flow/tapeout_sites.tcl
source flow/decap_sources.tcl
eco_start decap
set routed [expr {[info exists ::env(TAPEOUT_ROUTED)] ? $::env(TAPEOUT_ROUTED) : "build/tapeout/layout/5_route.odb"}]
read_db $routed
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# take the fill out
remove_fillers

# Decap cells go only on free sites that no routed Metal1 or Via1 shape of a signal or clock net
# touches, since their Metal1 would short or crowd the wire and no wire may move here.
read_rows
mark_cells
puts "decap: [mark_wires] Metal1 and Via1 shapes of signal and clock wires"
set slots {}
set clean_sites 0
for {set index 0} {$index < [llength $rows]} {incr index} {
  foreach range [free_ranges $index {taken wired}] {
    lassign $range start end
    lappend slots [list $index $start $end]
    incr clean_sites [expr {$end - $start + 1}]
  }
}
set free_sites 0
for {set index 0} {$index < [llength $rows]} {incr index} {
  foreach range [free_ranges $index {taken}] {
    incr free_sites [expr {[lindex $range 1] - [lindex $range 0] + 1}]
  }
}

# supply pins of the macros and the clock buffers and gates
read_sources

# Place the packed cells that stand within DECAP_NEAR of a source, the nearest first. Plain fill
# takes the rest.
set wide [$db findMaster sg13g2_decap_8]
set narrow [$db findMaster sg13g2_decap_4]
set site_width [lindex $rows 0 2]
set placed [dict create]
set near_sources 0
set counter 0
foreach place [lsort -real -index 0 [pack_decap $slots $wide $narrow]] {
  lassign $place distance master x y orient
  if {$distance >= $near} break
  add_decap $master $x $y $orient
  incr near_sources
}

# plain fill in the rest, and the supplies
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

# Check that no decap cell stands on a wired site, in case placement moved one.
set on_wires 0
set fill_sites 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master_name] && [on_wired_sites $inst]} {
    puts "decap: [$inst getName] stands on a routed Metal1 or Via1 shape"
    incr on_wires
  }
  if {$master_name in $::env(ROUTE_FILL_CELLS)} {
    incr fill_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
}

# figures
foreach master_name {sg13g2_decap_8 sg13g2_decap_4} {
  eco_figure $master_name [expr {[dict exists $placed $master_name] ? [dict get $placed $master_name] : 0}]
}
eco_figure decap_near_sources $near_sources
eco_figure decap_area_um2 [format %.1f [expr {double([$wide getWidth]) * [$wide getHeight] * \
  ([dict exists $placed sg13g2_decap_8] ? [dict get $placed sg13g2_decap_8] : 0) / $dbu / $dbu + \
  double([$narrow getWidth]) * [$narrow getHeight] * \
  ([dict exists $placed sg13g2_decap_4] ? [dict get $placed sg13g2_decap_4] : 0) / $dbu / $dbu}]]
eco_figure free_sites $free_sites
eco_figure clean_sites $clean_sites
eco_figure sites_left_to_fill $fill_sites
eco_figure decap_on_wires $on_wires
if {$on_wires} {
  error "decap: $on_wires decap cells stand on routed Metal1 or Via1 shapes"
}

# write the result beside the routed stage's parasitics
set result $::env(ECO_RESULT)
write_db $result.odb
write_def $result.def
write_verilog $result.v
file copy -force [file rootname $routed].spef $result.spef
eco_figure seconds [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
