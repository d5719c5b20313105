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

# write the top
write_def $work/abstract_top.def
if {$failures > 0} {
  error "place_abstract: $failures failures"
}
puts "place_abstract: passed, the block is placed in abstract_top ($work/abstract_top.def)"
