# ECO netlist edits and placement

source flow/eco_common.tcl
eco_start edit
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# take the fill out and open an incremental route
remove_fillers
global_route -start_incremental

# keep the start's cells, which later stages hold and compare with
set start_cells [open $layout_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $start_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $start_cells

# read the change list
set records [dict create]
set handle [open $layout_dir/changes.tcl]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict lappend records [lindex $line 0] [lrange $line 1 end]
}
close $handle
foreach kind {net cell delete connect choose clock scan} {
  if {![dict exists $records $kind]} {
    dict set records $kind {}
  }
  puts "eco: [llength [dict get $records $kind]] $kind records"
}

# create the nets and cells
foreach record [dict get $records net] {
  odb::dbNet_create $block [lindex $record 0]
}
set new_cells [dict create]
set added_masters [dict create]
foreach record [dict get $records cell] {
  lassign $record name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set new_cells [$inst getName] $inst
  dict incr added_masters $master_name
}

# wire the new cells and the rewired pins
foreach record [dict get $records connect] {
  lassign $record inst_name pin net_name
  set inst [eco_inst $inst_name]
  set net [eco_net $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: cannot connect $inst_name/$pin to $net_name"
  }
  eco_connect $inst $pin $net
}

# The macros' BIST clocks take the nets of the ports' own clocks, which carry the same signal.
set macro_clock_pins 0
foreach record [dict get $records clock] {
  lassign $record inst_name pin candidates
  set inst [eco_inst $inst_name]
  if {![[$inst getMaster] isBlock]} continue
  set functional [string map {_BIST_CLK _CLK} $pin]
  set net [[$inst findITerm $functional] getNet]
  if {$net eq "NULL" || [lsearch -exact [lmap candidate $candidates {string map {\\ {}} $candidate}] [plain_name $net]] < 0} {
    error "eco: $inst_name/$functional does not carry the clock that $pin wants"
  }
  eco_connect $inst $pin $net
  incr macro_clock_pins
}

# Walk back from every net that lost a load and remove the cells of the old cones that now drive
# nothing, the ties of the BIST pins among them, with the antenna diodes on their outputs. The
# change list names the same cells, and registers that the new RTL drops.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] && [[[$other getInst] getMaster] getName] ne $::env(ROUTE_DIODE)} {
        return 0
      }
    }
  }
  return 1
}

set expected [dict create]
foreach record [dict get $records delete] {
  dict set expected [lindex $record 0] 1
}
set removed_masters [dict create]
set swept [dict create]
set pending $::eco_lost
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [dict exists $new_cells [$driver getName]]} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$net getSigType] eq "CLOCK" || ![drives_nothing $driver]} continue
  foreach iterm [$driver getITerms] {
    set other_net [$iterm getNet]
    if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach diode [$other_net getITerms] {
        if {![$diode isOutputSignal]} {
          set diode_inst [$diode getInst]
          dict set swept [plain_name $diode_inst] 1
          dict incr removed_masters [[$diode_inst getMaster] getName]
          odb::dbInst_destroy $diode_inst
        }
      }
    } else {
      lappend pending [$other_net getName]
    }
    eco_touch $other_net
  }
  dict set swept [plain_name $driver] 1
  dict incr removed_masters [$master getName]
  odb::dbInst_destroy $driver
}

# registers that the new RTL drops, and a check against the change list
foreach name [dict keys $expected] {
  if {[dict exists $swept $name]} continue
  set inst [eco_inst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "eco: the change list removes $name, which the walk from the rewired pins keeps"
  }
  dict incr removed_masters [[$inst getMaster] getName]
  eco_touch_inst $inst
  odb::dbInst_destroy $inst
}
foreach name [dict keys $swept] {
  if {![dict exists $expected $name]} {
    error "eco: the walk from the rewired pins removes $name, which the change list keeps"
  }
}
puts "eco: [dict size $swept] cells of the old cones removed by the walk, as the change list expects"

# nets that lost every pin
set emptied 0
foreach net_name [dict keys $::eco_touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect

# first places: each new cell at the weighted mean of the pins it connects to, a few rounds over
# the new cells. Macro pins pull hardest, so that the self-test ports stand at their DOUT and BIST
# pins, and a new register keeps close to the logic at its D pin, so that the compare registers
# stand at the DOUT pins. Nets with many pins pull by their driver alone, or weakly between new
# cells; choices and clocks are left out until placed.
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set anchors [dict create]
set neighbours [dict create]
set places [dict create]
dict for {name inst} $new_cells {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins [$net getITerms]
    set weight [expr {[llength $pins] > 10 ? 0.2 : 1.0}]
    foreach other $pins {
      if {[[$other getMTerm] getName] eq "D" && [dict exists $new_cells [[$other getInst] getName]]} {
        set weight 4.0
      }
    }
    if {[llength $pins] > 20} {
      set pins [list]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins $other
        }
      }
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {[$other_inst getName] eq $name} continue
      if {[dict exists $new_cells [$other_inst getName]]} {
        lappend movable [list [$other_inst getName] $weight]
      } else {
        lappend fixed [list {*}[iterm_center $other] [expr {[[$other_inst getMaster] isBlock] ? 8.0 : 1.0}]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [list {*}[net_driver_center $net] 1.0]
    }
  }
  dict set anchors $name $fixed
  dict set neighbours $name $movable
  dict set places $name $center
}
for {set round 0} {$round < 40} {incr round} {
  dict for {name fixed} $anchors {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach point $fixed {
      lassign $point x y weight
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set total [expr {$total + $weight}]
    }
    foreach item [dict get $neighbours $name] {
      lassign $item other weight
      lassign [dict get $places $other] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set total [expr {$total + $weight}]
    }
    if {$total > 0} {
      dict set places $name [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
    }
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $places $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# put each new register beside the new gate at its D pin, so that the compare registers stand at
# the DOUT pins
foreach record [dict get $records scan] {
  set flop [eco_inst [lindex $record 0]]
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $new_cells [$driver getName]]} {
      $flop setLocation {*}[$driver getLocation]
    }
  }
}

# spread and legalize the new cells alone
eco_lock_except $new_cells
global_placement -incremental -density $::env(GPL_DENSITY)
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
eco_unlock
check_placement -verbose
dict for {name inst} $new_cells {
  eco_touch_inst $inst
}

# take the nearest of equal nets that has room for one more load
set chosen 0
foreach record [dict get $records choose] {
  lassign $record inst_name pin candidates
  set inst [eco_inst $inst_name]
  lassign [iterm_center [$inst findITerm $pin]] x y
  set best "NULL"
  set best_distance 0
  set fallback "NULL"
  set fallback_distance 0
  foreach candidate $candidates {
    set net [eco_net $candidate]
    if {$net eq "NULL"} continue
    set point [net_driver_center $net]
    if {$point eq ""} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$fallback eq "NULL" || $distance < $fallback_distance} {
      set fallback $net
      set fallback_distance $distance
    }
    if {[signal_loads $net] < $::env(ECO_MAX_FANOUT) && ($best eq "NULL" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best $fallback
  }
  if {$best eq "NULL"} {
    error "eco: no net among the choices for $inst_name/$pin"
  }
  eco_connect $inst $pin $best
  incr chosen
}

# figures
set added 0
dict for {master count} $added_masters {
  incr added $count
  puts [format "eco: added %5d %s" $count $master]
}
set removed 0
dict for {master count} $removed_masters {
  incr removed $count
  puts [format "eco: removed %5d %s" $count $master]
}
eco_figure cells_added $added
eco_figure cells_removed $removed
set ties 0
foreach master {sg13g2_tielo sg13g2_tiehi} {
  if {[dict exists $removed_masters $master]} {
    incr ties [dict get $removed_masters $master]
  }
}
eco_figure ties_removed $ties
eco_figure pins_chosen $chosen
eco_figure macro_clock_pins $macro_clock_pins
eco_figure nets_emptied $emptied
report_design_area

eco_save 1_edit
