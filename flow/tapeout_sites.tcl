# Free sites and routed wiring of the rows

# Read the rows, as site ranges grouped by height, and clear the marks.
proc read_rows {} {
  global rows rows_at row_height row_base taken wired
  set rows {}
  set rows_at [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    dict lappend rows_at $y [llength $rows]
    lappend rows [list $x $y [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]]
  }
  set row_height [lindex $rows 0 3]
  set row_base [tcl::mathfunc::min {*}[dict keys $rows_at]]
  set taken [lrepeat [llength $rows] {}]
  set wired [lrepeat [llength $rows] {}]
}

# Rows and site ranges that a box overlaps, as {row first last}.
proc sites_of {x0 y0 x1 y1} {
  global rows rows_at row_height row_base
  set ranges {}
  set first [expr {($y0 - $row_base) / $row_height}]
  set last [expr {($y1 - 1 - $row_base) / $row_height}]
  for {set level [expr {max($first, 0)}]} {$level <= $last} {incr level} {
    set y [expr {$row_base + $level * $row_height}]
    if {![dict exists $rows_at $y]} continue
    foreach index [dict get $rows_at $y] {
      lassign [lindex $rows $index] row_x row_y width height count
      set start [expr {max(0, ($x0 - $row_x) / $width)}]
      set end [expr {min($count - 1, ($x1 - $row_x + $width - 1) / $width - 1)}]
      if {$start <= $end} {
        lappend ranges [list $index $start $end]
      }
    }
  }
  return $ranges
}

proc mark_box {map x0 y0 x1 y1} {
  upvar #0 $map marks
  foreach range [sites_of $x0 $y0 $x1 $y1] {
    lassign $range index start end
    lset marks $index end+1 [list $start $end]
  }
}

# Mark the sites under cells and placement blockages as taken.
proc mark_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    mark_box taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark_box taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Mark as wired the sites that a routed Metal1 or Via1 shape of a signal or clock net touches,
# widened by the Metal1 spacing. Returns the number of shapes.
proc mark_wires {} {
  set block [ord::get_db_block]
  set margin [[[[ord::get_db] getTech] findLayer Metal1] getSpacing]
  set layers {Metal1 Via1}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ni $layers} continue
          mark_box wired [expr {$via_x + [$box xMin] - $margin}] [expr {$via_y + [$box yMin] - $margin}] \
            [expr {$via_x + [$box xMax] + $margin}] [expr {$via_y + [$box yMax] + $margin}]
          incr count
        }
      } elseif {[[$shape getTechLayer] getName] in $layers} {
        mark_box wired [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
        incr count
      }
    }
  }
  return $count
}

# Site ranges of a row that no mark of the given maps covers.
proc free_ranges {index maps} {
  global rows
  set marks {}
  foreach map $maps {
    upvar #0 $map marked
    lappend marks {*}[lindex $marked $index]
  }
  set count [lindex $rows $index 4]
  set free {}
  set next 0
  foreach range [lsort -integer -index 0 $marks] {
    lassign $range start end
    if {$start > $next} {
      lappend free [list $next [expr {$start - 1}]]
    }
    set next [expr {max($next, $end + 1)}]
  }
  if {$next < $count} {
    lappend free [list $next [expr {$count - 1}]]
  }
  return $free
}

# Whether a cell stands on a wired site.
proc on_wired_sites {inst} {
  global wired
  set box [$inst getBBox]
  foreach range [sites_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lassign $range index start end
    foreach wired_range [lindex $wired $index] {
      if {[lindex $wired_range 0] <= $end && [lindex $wired_range 1] >= $start} {
        return 1
      }
    }
  }
  return 0
}

# Rows in order of their distance from a height.
proc rows_by_distance {y} {
  global rows
  set keyed {}
  set index 0
  foreach row $rows {
    lassign $row row_x row_y width height
    lappend keyed [list [expr {abs($row_y + $height / 2 - $y)}] $index]
    incr index
  }
  return [lsort -real -index 0 $keyed]
}

# Take the free sites nearest a point for a cell of the given width, searching the rows in the
# given order and within a distance, and return the cell's origin and orientation, or nothing.
proc take_sites {x y cell_width order limit} {
  global rows free
  set best {}
  foreach item $order {
    lassign $item row_distance index
    if {$row_distance > $limit || ($best ne "" && $row_distance >= [lindex $best 0])} break
    lassign [lindex $rows $index] row_x row_y width height count orient
    set sites [expr {($cell_width + $width - 1) / $width}]
    set wanted [expr {round(double($x - $row_x - $cell_width / 2) / $width)}]
    set range_index 0
    foreach range [lindex $free $index] {
      lassign $range start end
      if {$end - $start + 1 >= $sites} {
        set first [expr {min(max($wanted, $start), $end - $sites + 1)}]
        set center_x [expr {$row_x + $first * $width + $cell_width / 2}]
        set distance [expr {hypot($center_x - $x, $row_y + $height / 2 - $y)}]
        if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $index $range_index $first $sites]
        }
      }
      incr range_index
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best distance index range_index first sites
  lassign [lindex $free $index $range_index] start end
  set rest {}
  if {$first > $start} {
    lappend rest [list $start [expr {$first - 1}]]
  }
  if {$first + $sites - 1 < $end} {
    lappend rest [list [expr {$first + $sites}] $end]
  }
  lset free $index [lreplace [lindex $free $index] $range_index $range_index {*}$rest]
  lassign [lindex $rows $index] row_x row_y width height count orient
  return [list [expr {$row_x + $first * $width}] $row_y $orient]
}

proc put_cell {inst place status} {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
