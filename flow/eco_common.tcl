# ECO session set-up and shared procedures

source flow/load.tcl
set layout_dir $::env(ECO_LAYOUT_DIR)
set reports $layout_dir/reports
file mkdir $reports
set stage_start [clock milliseconds]

# Find an instance or net by its plain name, as the change list and the netlists write it.
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Remember each net whose pins change, so that its wires go before the routes are updated.
set ::eco_touched [dict create]
set ::eco_lost {}
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_lost [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Hold every placed cell but the given ones while the legalizer runs, and free them after.
proc eco_lock_except {movable} {
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

proc eco_unlock {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  set ::eco_locked {}
}

# Centre of a pin, or of a port's first shape, in database units.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ROUTE_DIODE)} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Record a figure of the stage for the run record.
proc eco_figure {key value} {
  puts [format "eco: %-28s %s" $key $value]
  set handle [open $::reports/$::eco_stage.figures a]
  puts $handle "$key\t$value"
  close $handle
}

# Drop the wires of the touched nets, update their global routes and save the stage.
proc eco_save {name} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net_name [dict keys $::eco_touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  eco_figure nets_touched [dict size $::eco_touched]
  eco_figure wires_removed $destroyed
  eco_figure seconds [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  write_db $::layout_dir/$name.odb
}

proc eco_start {stage} {
  set ::eco_stage $stage
  file delete $::reports/$stage.figures
}

# Hold the start's cells, and the nets that touch no new cell, so that repair changes only new
# cells and the nets that reach them. Cells that were held in the start stay so.
proc eco_hold_start {start_cells} {
  set ::eco_held {}
  set new_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::eco_held $inst
      }
    } else {
      dict set new_cells [$inst getName] $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    set touches_new 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_cells [[$iterm getInst] getName]]} {
        set touches_new 1
        break
      }
    }
    if {!$touches_new} {
      $net setDoNotTouch 1
      lappend ::eco_held $net
    }
  }
  return $new_cells
}

proc eco_release_start {} {
  foreach object $::eco_held {
    $object setDoNotTouch 0
  }
  set ::eco_held {}
}

proc read_start_cells {} {
  set start_cells [dict create]
  set handle [open $::layout_dir/start_cells.txt]
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      dict set start_cells [lindex $line 0] $line
    }
  }
  close $handle
  return $start_cells
}

# worst slack over every path group and corner
proc worst_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
