# Decap sources and packing

proc add_source {x0 y0 x1 y1} {
  global sources bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend sources [list $i $j] [list $x0 $y0 $x1 $y1]
    }
  }
}

# Collect the supply pins of the macros and the clock buffers and gates, in bins of a tenth of
# DECAP_NEAR. Returns the number of pin shapes and of clock cells.
proc read_sources {} {
  global sources bin near
  set block [ord::get_db_block]
  set near [expr {round($::env(DECAP_NEAR) * [$block getDbUnitsPerMicron])}]
  set bin [expr {$near / 10}]
  set sources [dict create]

  # macro supply pin shapes
  set macro_shapes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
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
  }

  # cells that drive a clock net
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
  puts "decap: $macro_shapes supply pin shapes of the macros and $clock_cells clock cells"
  return [list $macro_shapes $clock_cells]
}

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

# Pack each range of sites, given as row, first and last, with the most sites under decap, the
# wide cell where it can. Returns the cells in row order as distance to the nearest source,
# master, origin and orientation.
proc pack_decap {slots wide narrow} {
  global rows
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
  return $places
}

proc add_decap {master x y orient} {
  global placed counter
  set inst [odb::dbInst_create [ord::get_db_block] $master decap_$counter]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict incr placed [$master getName]
  incr counter
}
