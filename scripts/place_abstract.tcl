# Abstract placed in a new top

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set work $::env(ABSTRACT_DIR)
file mkdir $work

# read the technology, the cells for their site, then the block
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(ABSTRACT_LEF)

# find the block and count its pins
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  error "place_abstract: the abstract holds no macro $top"
}
if {![$master isBlock]} {
  error "place_abstract: $top is of class [$master getType], not a block"
}
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    incr signals
  }
}
puts "place_abstract: $top read with $signals signal and $supplies supply pins"

# list the layers that the block obstructs
set blocked {}
foreach obstruction [$master getObstructions] {
  set name [[$obstruction getTechLayer] getName]
  if {$name ni $blocked} {
    lappend blocked $name
  }
}
puts "place_abstract: obstructions on [join $blocked {, }]"
if {"TopMetal2" in $blocked} {
  error "place_abstract: the block blocks TopMetal2, which the chip's grid needs"
}

# instantiate the block once in an empty top
set netlist $work/abstract_top.v
set handle [open $netlist w]
puts $handle "module abstract_top ();\n  $top u_block ();\nendmodule"
close $handle
read_verilog $netlist
link_design abstract_top

# Step the block's origin by the least common multiple of the site and of the Metal2 (x) and
# Metal3 (y) pitches, so that its pins, which lie on those tracks, land on tracks of the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
if {$site eq "NULL"} {
  error "place_abstract: no library holds the site CoreSite"
}
proc common_step {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set remainder [expr {$x % $y}]
    set x $y
    set y $remainder
  }
  return [expr {$a / $x * $b}]
}
set step_x [common_step [$site getWidth] [[$tech findLayer Metal2] getPitch]]
set step_y [common_step [$site getHeight] [[$tech findLayer Metal3] getPitch]]
puts [format "place_abstract: grid %.2f x %.2f um" [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}]]

# make a die with 100 um of room on each side of the block
set margin_x [expr {int(ceil(100.0 * $dbu / $step_x)) * $step_x}]
set margin_y [expr {int(ceil(100.0 * $dbu / $step_y)) * $step_y}]
set die_width [expr {[$master getWidth] + 2 * $margin_x}]
set die_height [expr {[$master getHeight] + 2 * $margin_y}]
set core_x [expr {int(ceil(10.0 * $dbu / $step_x)) * $step_x}]
set core_y [expr {int(ceil(10.0 * $dbu / $step_y)) * $step_y}]
set to_um [expr {1.0 / $dbu}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$die_width * $to_um}] [expr {$die_height * $to_um}]] \
  -core_area [list [expr {$core_x * $to_um}] [expr {$core_y * $to_um}] \
    [expr {($die_width - $core_x) * $to_um}] [expr {($die_height - $core_y) * $to_um}]] \
  -site CoreSite
make_tracks
puts [format "place_abstract: die %.2f x %.2f um, %d rows" [expr {$die_width * $to_um}] [expr {$die_height * $to_um}] \
  [llength [$block getRows]]]

# Place the block with odb and set it FIRM, fixed for the placers. place_macro would leave it
# LOCKED, more than a first floorplan of the top wants.
set inst [$block findInst u_block]
$inst setOrient R0
$inst setLocation $margin_x $margin_y
$inst setPlacementStatus FIRM
set status [$inst getPlacementStatus]
set origin [$inst getOrigin]
puts [format "place_abstract: u_block at (%.2f, %.2f) um, %s, %s" [expr {[lindex $origin 0] * $to_um}] \
  [expr {[lindex $origin 1] * $to_um}] [$inst getOrient] $status]

# check status, place and grid
set failures 0
if {$status ni {FIRM PLACED}} {
  puts "place_abstract: FAIL the block is $status, not FIRM or PLACED"
  incr failures
}
if {$origin ne [list $margin_x $margin_y]} {
  puts "place_abstract: FAIL the block moved from the requested place"
  incr failures
}
set core [$block getCoreArea]
if {([lindex $origin 0] - [$core xMin]) % $step_x != 0 || ([lindex $origin 1] - [$core yMin]) % $step_y != 0} {
  puts "place_abstract: FAIL the block is off the grid of the core"
  incr failures
}
set bounds [$inst getBBox]
if {[$bounds xMin] < [$core xMin] || [$bounds yMin] < [$core yMin] || [$bounds xMax] > [$core xMax] \
  || [$bounds yMax] > [$core yMax]} {
  puts "place_abstract: FAIL the block reaches out of the core"
  incr failures
}

# check that every signal pin lies on a track of the top
set on_track 0
set off_track {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      set grid [$block findTrackGrid $layer]
      set box [odb::Rect]
      $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      [$inst getTransform] apply $box
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      }
      if {$centre in $tracks} {
        incr on_track
      } else {
        lappend off_track "[$mterm getName] ([$layer getName])"
      }
    }
  }
}
puts "place_abstract: [expr {$on_track + [llength $off_track]}] signal pin shapes, $on_track on a track of their layer"
foreach pin $off_track {
  puts "place_abstract: FAIL $pin is off the tracks"
  incr failures
}

# give every signal pin a port of its own on the top's edge that faces it
set die [$block getDieArea]
set reach {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set shapes [lmap mpin [$mterm getMPins] {$mpin getGeometry}]
  if {[llength [concat {*}$shapes]] != 1} {
    puts "place_abstract: FAIL $name has [llength [concat {*}$shapes]] shapes, not one"
    incr failures
    continue
  }
  set shape [lindex $shapes 0 0]
  set layer [$shape getTechLayer]
  set pin [odb::Rect]
  $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  [$inst getTransform] apply $pin
  set x0 [$pin xMin]
  set y0 [$pin yMin]
  set x1 [$pin xMax]
  set y1 [$pin yMax]
  if {$x0 == [$bounds xMin]} {
    set port [list [$die xMin] $y0 [expr {[$die xMin] + $x1 - $x0}] $y1]
  } elseif {$x1 == [$bounds xMax]} {
    set port [list [expr {[$die xMax] - $x1 + $x0}] $y0 [$die xMax] $y1]
  } elseif {$y0 == [$bounds yMin]} {
    set port [list $x0 [$die yMin] $x1 [expr {[$die yMin] + $y1 - $y0}]]
  } elseif {$y1 == [$bounds yMax]} {
    set port [list $x0 [expr {[$die yMax] - $y1 + $y0}] $x1 [$die yMax]]
  } else {
    puts "place_abstract: FAIL $name lies on no edge of the block"
    incr failures
    continue
  }
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$port
  $bpin setPlacementStatus FIRM
  dict set reach $name [list [$layer getName] [list $x0 $y0 $x1 $y1] $port]
}
puts "place_abstract: [dict size $reach] ports on the top's edges, each facing its pin"

# route them
set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "place_abstract: the router left $violations violations ($work/route_drc.rpt)"
if {$violations != 0} {
  incr failures
}

# Join each net's wire shapes that touch on a common layer, a via being on both of its layers,
# and see that the block's pin and the top's port end up in one piece.
proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] \
    && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# list a wire's shapes as {layers box metal}, metal being each {layer box} that it draws
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      lappend pieces [list [list $layer] $box [list [list $layer $box]]]
      continue
    }
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    set metal {}
    foreach part [$via getBoxes] {
      set layer [[$part getTechLayer] getName]
      if {$layer in $layers} {
        lappend metal [list $layer [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
          [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]]
      }
    }
    lappend pieces [list $layers $box $metal]
  }
  return $pieces
}

proc joined {pieces layer first second} {
  lappend pieces [list [list $layer] $first] [list [list $layer] $second]
  set count [llength $pieces]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $pieces $i] layers_i box_i
      lassign [lindex $pieces $j] layers_j box_j
      set common 0
      foreach name $layers_i {
        if {$name in $layers_j} {
          set common 1
        }
      }
      if {!$common || ![touches $box_i $box_j]} continue
      set from [lindex $group $j]
      set to [lindex $group $i]
      if {$from == $to} continue
      set group [lmap member $group {expr {$member == $from ? $to : $member}}]
    }
  }
  expr {[lindex $group end] == [lindex $group end-1]}
}

# Count the metal that comes closer to an obstruction of its layer than the spacing to wide metal.
# The router entered every pin of the release 1.0 abstract through the obstruction over it and
# reported no violation, so the clearance is measured here.
proc clearance_faults {pieces obstructions tech wide} {
  set faults 0
  foreach piece $pieces {
    foreach metal [lindex $piece 2] {
      lassign $metal layer box
      if {![dict exists $obstructions $layer]} continue
      lassign $box x0 y0 x1 y1
      set tech_layer [$tech findLayer $layer]
      foreach obstruction [dict get $obstructions $layer] {
        lassign $obstruction a0 b0 a1 b1
        set dx [expr {max($a0 - $x1, $x0 - $a1, 0)}]
        set dy [expr {max($b0 - $y1, $y0 - $b1, 0)}]
        if {$dx > 0 && $dy > 0} {
          set close [expr {hypot($dx, $dy) < [$tech_layer getSpacing]}]
        } elseif {$dx > 0} {
          set close [expr {$dx < [$tech_layer getSpacing $wide [expr {min($y1, $b1) - max($y0, $b0)}]]}]
        } elseif {$dy > 0} {
          set close [expr {$dy < [$tech_layer getSpacing $wide [expr {min($x1, $a1) - max($x0, $a0)}]]}]
        } else {
          set close 1
        }
        if {$close} {
          incr faults
          break
        }
      }
    }
  }
  return $faults
}

# find the block's obstructions in the top
set obstructions {}
foreach obstruction [$master getObstructions] {
  set box [odb::Rect]
  $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
  [$inst getTransform] apply $box
  dict lappend obstructions [[$obstruction getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set wide [expr {max([$master getWidth], [$master getHeight])}]

set reached 0
set unreached {}
set crowded {}
set faults 0
dict for {name ends} $reach {
  lassign $ends layer pin port
  set pieces [wire_pieces [$block findNet $name]]
  if {[joined $pieces $layer $pin $port]} {
    incr reached
  } else {
    lappend unreached $name
  }
  set count [clearance_faults $pieces $obstructions $tech $wide]
  if {$count > 0} {
    lappend crowded $name
    incr faults $count
  }
}
puts "place_abstract: [dict size $reach] signal pins, $reached reached by a wire from the top's edge"
puts "place_abstract: [llength $crowded] nets with $faults wire shapes closer to an obstruction of their layer\
  than its spacing"
foreach name $unreached {
  puts "place_abstract: FAIL $name is not reached"
  incr failures
}
foreach name $crowded {
  puts "place_abstract: FAIL $name comes too close to an obstruction of the block"
  incr failures
}

# write the top
write_def $work/abstract_top.def
if {$failures > 0} {
  error "place_abstract: $failures failures"
}
puts "place_abstract: passed, the block is placed in abstract_top and every signal pin is routed\
  ($work/abstract_top.def)"
