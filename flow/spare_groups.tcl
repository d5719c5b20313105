# Spare group points and cells

# Bins, among the given ones, whose centres lie within a distance of each candidate point.
proc bins_in_reach {candidates bins bin reach} {
  set span [expr {int(ceil($reach / $bin)) + 1}]
  set reached {}
  foreach candidate $candidates {
    lassign $candidate x y
    set found {}
    for {set i [expr {$x / $bin - $span}]} {$i <= $x / $bin + $span} {incr i} {
      for {set j [expr {$y / $bin - $span}]} {$j <= $y / $bin + $span} {incr j} {
        if {[dict exists $bins [list $i $j]] && hypot(($i + 0.5) * $bin - $x, ($j + 0.5) * $bin - $y) <= $reach} {
          lappend found [list $i $j]
        }
      }
    }
    lappend reached $found
  }
  return $reached
}

# Choose candidates, each time the one that reaches the most weight of the bins not yet reached,
# then drop those whose bins others reach as well, those that reach least first. Returns the
# chosen and the kept candidates by index, and the bins that no candidate reaches.
proc choose_points {bins reached} {
  set open $bins
  set chosen {}
  while {[dict size $open]} {
    set best -1
    set most 0
    for {set index 0} {$index < [llength $reached]} {incr index} {
      set count 0
      foreach key [lindex $reached $index] {
        if {[dict exists $open $key]} {
          incr count [dict get $open $key]
        }
      }
      if {$count > $most} {
        set best $index
        set most $count
      }
    }
    if {$best < 0} break
    lappend chosen $best
    foreach key [lindex $reached $best] {
      dict unset open $key
    }
  }

  # drop the points that others cover
  set cover [dict create]
  foreach index $chosen {
    foreach key [lindex $reached $index] {
      dict incr cover $key
    }
  }
  set kept {}
  foreach item [lsort -integer -index 0 [lmap index $chosen {list [llength [lindex $reached $index]] $index}]] {
    set index [lindex $item 1]
    set needed 0
    foreach key [lindex $reached $index] {
      if {[dict get $cover $key] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $index
    } else {
      foreach key [lindex $reached $index] {
        dict incr cover $key -1
      }
    }
  }
  return [list $chosen $kept $open]
}

# Create the cells of a spare group, given as kind, master and count, on the free sites nearest a
# point and within a distance of it. Returns the cells and the names of those that found no site.
proc place_group {prefix x y group_cells limit status} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set order [rows_by_distance $y]
  set members {}
  set missing {}
  foreach {kind master_name count} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name in the kit"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set name ${prefix}_$kind[expr {$count > 1 ? "_[string index ab $copy]" : ""}]
      set place [take_sites $x $y [$master getWidth] $order $limit]
      if {$place eq ""} {
        lappend missing $name
        continue
      }
      set inst [odb::dbInst_create $block $master $name]
      put_cell $inst $place $status
      lappend members $inst
    }
  }
  return [list $members $missing]
}

# Centre of a group, as the mean of the centres of its cells.
proc group_centre {members} {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
