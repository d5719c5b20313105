# Decoupling cells and fill

source flow/load.tcl
source flow/tapeout_sites.tcl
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

# supply pins of the macros and the clock buffers and gates, in bins of a tenth of DECAP_NEAR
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
set macro_shapes 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
          if {$orient in {MY R180}} {
            lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
          }
          add_source [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] \
            [expr {[$box yMin] + $y1}]
          incr macro_shapes
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      add_source [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr clock_cells
      break
    }
  }
}
puts "decap: $macro_shapes supply pin shapes of the macros and $clock_cells clock cells"
if {!$macro_shapes || !$clock_cells} {
  error "decap: no macro supply pin or no clock cell found"
}

# Distance from a point to the nearest source, or DECAP_NEAR when none is nearer.
proc source_distance {x y} {
  global sources bin near
  set best $near
  set span [expr {$near / $bin + 1}]
  for {set i [expr {$x / $bin - $span}]} {$i <= $x / $bin + $span} {incr i} {
    for {set j [expr {$y / $bin - $span}]} {$j <= $y / $bin + $span} {incr j} {
      if {![dict exists $sources [list $i $j]]} continue
      foreach source [dict get $sources [list $i $j]] {
        lassign $source x0 y0 x1 y1
        set best [expr {min($best, hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)))}]
      }
    }
  }
  return $best
}

# Pack each free range with the most sites under decap, the wide cell where it can, and keep the
# cells that stand within DECAP_NEAR of a source. Decap elsewhere would crowd Metal1 for the router.
set wide [$db findMaster sg13g2_decap_8]
set narrow [$db findMaster sg13g2_decap_4]
set site_width [lindex $rows 0 2]
set wide_sites [expr {[$wide getWidth] / $site_width}]
set narrow_sites [expr {[$narrow getWidth] / $site_width}]
set placed [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set counter 0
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
      incr first $sites
      if {[source_distance [expr {$x + $sites * $width / 2}] [expr {$row_y + $height / 2}]] >= $near} continue
      set inst [odb::dbInst_create $block $master decap_$counter]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict incr placed [$master getName]
      incr counter
    }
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
