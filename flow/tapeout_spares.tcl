# Spare cell groups

source flow/eco_common.tcl
source flow/tapeout_sites.tcl
source flow/spare_groups.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# take the fill out and open an incremental route
remove_fillers
global_route -start_incremental
eco_start spares

# Free sites clear of the routed Metal1 and Via1 shapes, so that no wire of the start has to
# move for a spare
read_rows
mark_cells
puts "spares: [mark_wires] Metal1 and Via1 shapes of signal and clock wires"
set free {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  lappend free [free_ranges $index {taken wired}]
}

# logic cells that the spares serve
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $::env(ROUTE_DIODE)} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest point of the rows to a point, with its distance.
proc nearest_row_point {x y} {
  global rows
  set best {}
  foreach row $rows {
    lassign $row row_x row_y width height count
    set near_x [expr {min(max($x, $row_x), $row_x + $width * $count)}]
    set near_y [expr {min(max($y, $row_y), $row_y + $height)}]
    set distance [expr {hypot($near_x - $x, $near_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $near_x $near_y $distance]
    }
  }
  return $best
}

# Choose the group points from a lattice of a quarter of the pitch (SPARE_PITCH, 200 um) on the
# rows: each time the point that reaches the most logic cells not yet reached. Plan for a little
# less than the reach (SPARE_REACH, 150 um), since a group stands on the clean sites around its
# point rather than on it, and drop the points that turn out not to be needed.
set pitch_um $::env(SPARE_PITCH)
set reach_um $::env(SPARE_REACH)
set pitch [expr {round($pitch_um * $dbu)}]
set reach [expr {$reach_um * $dbu}]
set plan_reach [expr {0.93 * $reach}]
set core [$block getCoreArea]
set step [expr {$pitch / 4}]
set candidates {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    lassign [nearest_row_point $x $y] near_x near_y distance
    if {$distance <= $step / 2} {
      lappend candidates [list $near_x $near_y]
    }
  }
}

# logic cells counted in bins of a fifth of the lattice step
set bin [expr {$step / 5}]
set bins [dict create]
foreach cell $logic {
  dict incr bins [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]]
}
set reached [bins_in_reach $candidates $bins $bin $plan_reach]

# choose the points that reach the most cells, and drop those that others cover
lassign [choose_points $bins $reached] chosen kept open
if {[dict size $open]} {
  error "spares: [dict size $open] bins of logic cells are beyond the reach of every lattice point"
}
set points [lmap index $kept {lindex $candidates $index}]
puts "spares: [llength $points] points of [llength $candidates] on the lattice reach every logic cell\
  ([llength $chosen] chosen)"

# cells of a group, widest first
set group_cells {
  dfrbp_1 sg13g2_dfrbp_1 2
  mux2_1 sg13g2_mux2_1 1
  xor2_1 sg13g2_xor2_1 1
  a21oi_1 sg13g2_a21oi_1 1
  o21ai_1 sg13g2_o21ai_1 1
  buf_4 sg13g2_buf_4 1
  nand2_1 sg13g2_nand2_1 2
  nor2_1 sg13g2_nor2_1 2
  inv_1 sg13g2_inv_1 2
  tielo sg13g2_tielo 1
}

# create the groups on the clean sites nearest their points
set spares [dict create]
set groups {}
set unplaced 0
set group 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point x y
  set prefix spare_g[format %02d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  lassign [place_group $prefix $x $y $group_cells [expr {$pitch / 2}] PLACED] members missing
  foreach name $missing {
    puts "spares: no clean site for $name within half a pitch of its point"
    incr unplaced
  }
  foreach inst $members {
    dict set spares [$inst getName] $inst
  }

  # tie every input to the group's low net
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[$mterm getName] eq "L_LO"} {
          $iterm connect $low
        }
      } elseif {[$mterm getName] ne "CLK"} {
        $iterm connect $low
      }
    }
  }
  eco_touch $low
  lappend groups [list $prefix $members]
  incr group
}
global_connect

# Legalize with every other cell held. The spares stand on free sites already, so the legalizer
# should not move them; any that it moves is checked against the wires below.
set before [dict create]
dict for {name inst} $spares {
  dict set before $name [list {*}[$inst getLocation] [$inst getOrient]]
}
eco_lock_except $spares
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
eco_unlock
check_placement -verbose
set moved 0
dict for {name inst} $spares {
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
    incr moved
  }
}

# The legalizer sees no wires: check each spare against the wired sites again, then fix them
# (FIRM, which the DEF writes as FIXED).
set on_wires 0
dict for {name inst} $spares {
  if {[on_wired_sites $inst]} {
    puts "spares: $name stands on a routed Metal1 or Via1 shape"
    incr on_wires
  }
  $inst setPlacementStatus FIRM
}

# group centres, and the worst distance from a logic cell to the nearest
set report [open $reports/spares.txt w]
puts $report "# spare groups of [file tail $::env(ECO_START_DB)], written by flow/tapeout_spares.tcl"
puts $report "# group centre_x_um centre_y_um cells"
set nearest [lrepeat [llength $logic] Inf]
proc nearest_group {x y} {
  global logic nearest
  set index 0
  foreach cell $logic {
    lassign $cell cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}
foreach item $groups {
  lassign $item prefix members
  if {![llength $members]} continue
  lassign [group_centre $members] x y
  nearest_group $x $y
  puts $report [format "%s %.2f %.2f %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [lmap inst $members {$inst getName}]]
}
close $report
set worst [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]

# Nets of the ungated core_clk tree, from the port down through buffers. The clock stage hangs
# each spare flip-flop on the nearest of those that it offers.
set depth [dict create]
set pending [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net level
  dict set depth [$net getName] $level
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend pending [list $output [expr {$level + 1}]]
    }
  }
}

# Offer the nets one buffer above the clock pins of standard-cell registers, at the level of most
# such pins or below. A net higher up would clock a spare far earlier than the registers around it.
set leaf_pins [dict create]
set parents [dict create]
dict for {name level} $depth {
  set net [$block findNet $name]
  set pins 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
      incr pins
    }
  }
  if {!$pins || $level < 2} continue
  dict incr leaf_pins $level $pins
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set parents [plain_name [[[$iterm getInst] findITerm A] getNet]] [expr {$level - 1}]
    }
  }
}
set usual_level [lindex [lsort -integer -stride 2 -index 1 -decreasing $leaf_pins] 0]

# A tap may climb from its branch towards the root. Where it reaches the net of a small tree
# buffer that also clocks a macro, its load moves that macro's clock and the compare path beside
# it, so branches below such a buffer are not offered.
proc clocks_macro {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return 0
}

proc below_small_macro_buffer {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2} && [clocks_macro $net]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set candidates {}
set kept_off 0
dict for {name level} $parents {
  if {$level < $usual_level - 1} continue
  if {[below_small_macro_buffer [$block findNet $name]]} {
    incr kept_off
    continue
  }
  lappend candidates $name
}
puts "spares: $kept_off clock nets below a small buffer that clocks a macro are not offered"
set candidates [join [lsort $candidates]]
puts "spares: register clock pins by tree level: $leaf_pins"

# Give each group the nearest of those nets that serves fewer than SPARE_GROUPS_PER_NET groups, so that the clock
# stage can give every group a leaf of its own below one tap a net.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  error "spares: clock net [$net getName] has no driver"
}
set branch_places [dict create]
foreach name $candidates {
  dict set branch_places $name [lrange [driver_place [$block findNet $name]] 1 2]
}
set group_flops [dict create]
dict for {name inst} $spares {
  if {[[$inst getMaster] isSequential]} {
    regexp {^spare_g[0-9]+} $name group
    dict lappend group_flops $group $inst
  }
}
set served [dict create]
set assigned [dict create]
dict for {group flops} $group_flops {
  lassign [[lindex $flops 0] getLocation] x y
  set best ""
  dict for {name place} $branch_places {
    if {[dict exists $served $name] && [dict get $served $name] >= $::env(SPARE_GROUPS_PER_NET)} continue
    lassign $place net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  if {$best eq ""} {
    error "spares: no clock net left for $group"
  }
  dict incr served [lindex $best 0]
  dict set assigned $group [lindex $best 0]
}
set handle [open $layout_dir/spares_clock.tcl w]
puts $handle "# clock pins of the spare flip-flops and the core_clk net each hangs on, written by flow/tapeout_spares.tcl"
set flops 0
dict for {group members} $group_flops {
  foreach inst $members {
    puts $handle "clock {[$inst getName]} {CLK} {[dict get $assigned $group]}"
    incr flops
  }
}
close $handle
puts "spares: groups on each clock net: $served"
puts "spares: $flops spare flip-flops to clock from [llength $candidates] nets of the core_clk tree at level [expr {$usual_level - 1}] or below"

# figures
set placed [dict size $spares]
eco_figure groups [llength $groups]
eco_figure cells $placed
eco_figure lattice_pitch_um [format %.1f [expr {double($step) / $dbu}]]
eco_figure worst_distance_um [format %.1f $worst]
eco_figure cells_without_clean_site $unplaced
eco_figure cells_moved_by_legalizer $moved
eco_figure cells_on_wires $on_wires
if {$on_wires} {
  error "spares: $on_wires spares stand on routed Metal1 or Via1 shapes"
}
if {$worst > $reach_um} {
  error "spares: a logic cell is [format %.1f $worst] um from the nearest group, over $reach_um um"
}

eco_save 0_spares
