# Decoupling cells and fill

source flow/eco_common.tcl
source flow/tapeout_sites.tcl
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

# Supply pins of the macros and the clock buffers and gates, in bins of a tenth of DECAP_NEAR.
set near [expr {round($::env(DECAP_NEAR) * $dbu)}]
set bin [expr {$near / 10}]
set sources [dict create]
proc add_source {x0 y0 x1 y1} {
  global sources bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend sources [list $i $j] [list $x0 $y0 $x1 $y1]
    }
  }
}
set macro_boxes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
        }
        add_source [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
        incr macro_boxes
      }
    }
  }
}
set clock_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      add_source [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr clock_cells
      break
    }
  }
}
puts "decap: $macro_boxes supply pin shapes of the macros and $clock_cells clock cells"

# Distance from a point to the nearest source within DECAP_NEAR, or DECAP_NEAR when none is.
proc source_distance {x y} {
  global sources bin near
  set best $near
  set span [expr {$near / $bin + 1}]
  for {set i [expr {$x / $bin - $span}]} {$i <= $x / $bin + $span} {incr i} {
    for {set j [expr {$y / $bin - $span}]} {$j <= $y / $bin + $span} {incr j} {
      if {![dict exists $sources [list $i $j]]} continue
      foreach source [dict get $sources [list $i $j]] {
        lassign $source x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set best [expr {min($best, hypot($dx, $dy))}]
      }
    }
  }
  return $best
}

# Pack each clean range with the most sites under decap, the wide cell where it can.
set wide [$db findMaster sg13g2_decap_8]
set narrow [$db findMaster sg13g2_decap_4]
set site_width [lindex $rows 0 2]
set wide_sites [expr {[$wide getWidth] / $site_width}]
set narrow_sites [expr {[$narrow getWidth] / $site_width}]
set places {}
foreach slot $slots {
  lassign $slot index start end
  set length [expr {$end - $start + 1}]
  set best_wide 0
  set best_narrow 0
  for {set count_narrow 0} {$count_narrow < $wide_sites && $count_narrow * $narrow_sites <= $length} {incr count_narrow} {
    set count_wide [expr {($length - $count_narrow * $narrow_sites) / $wide_sites}]
    if {$count_wide * $wide_sites + $count_narrow * $narrow_sites > $best_wide * $wide_sites + $best_narrow * $narrow_sites} {
      set best_wide $count_wide
      set best_narrow $count_narrow
    }
  }
  lassign [lindex $rows $index] row_x row_y width height count orient
  set first $start
  foreach {master number sites} [list $wide $best_wide $wide_sites $narrow $best_narrow $narrow_sites] {
    for {set copy 0} {$copy < $number} {incr copy} {
      set x [expr {$row_x + $first * $width}]
      set distance [source_distance [expr {$x + $sites * $width / 2}] [expr {$row_y + $height / 2}]]
      lappend places [list $distance $master $x $row_y $orient]
      incr first $sites
    }
  }
}

# Place them within DECAP_NEAR of a source, the nearest first; plain fill takes the rest.
set placed [dict create]
set near_sources 0
set counter 0
foreach place [lsort -real -index 0 $places] {
  lassign $place distance master x y orient
  if {$distance >= $near} break
  set inst [odb::dbInst_create $block $master decap_$counter]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict incr placed [$master getName]
  if {$distance < $near} {
    incr near_sources
  }
  incr counter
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
