# Spare groups and revision ties

source flow/load.tcl
source flow/tapeout_sites.tcl
source flow/spare_groups.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PLACE_DIR)/reports
file mkdir $reports

# free sites of the placed rows
read_rows
mark_cells
set free {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  lappend free [free_ranges $index {taken}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc loaded {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}]
}

# revision ties
# Put both tie cells of each bit side by side on the free sites nearest the one that the read
# multiplexer takes, so that a metal fix can move that input to the other.
for {set bit 0} {$bit < 8} {incr bit} {
  set high [find_inst "u_regs.g_revision\[$bit\].u_bit.u_tie_hi"]
  set low [find_inst "u_regs.g_revision\[$bit\].u_bit.u_tie_lo"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "spares: revision bit $bit lacks a tie cell"
  }
  set used [expr {[loaded [$high findITerm L_HI]] ? $high : $low}]
  set box [$used getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set high_width [[$high getMaster] getWidth]
  set pair_width [expr {$high_width + [[$low getMaster] getWidth]}]
  set place [take_sites $x $y $pair_width [rows_by_distance $y] [expr {20 * $dbu}]]
  if {$place eq ""} {
    error "spares: no free sites within 20 um for the ties of revision bit $bit"
  }
  put_cell $high $place FIRM
  put_cell $low [lreplace $place 0 0 [expr {[lindex $place 0] + $high_width}]] FIRM
  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
  }
  puts [format "spares: revision bit %d ties at %.2f %.2f um, %s used" $bit [expr {double([lindex $place 0]) / $dbu}] \
    [expr {double([lindex $place 1]) / $dbu}] [[$used getMaster] getName]]
}

# logic cells that the spares serve
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Candidate points: a lattice of a quarter of SPARE_PITCH, each moved to the nearest free site. A
# point in a channel under a placement blockage finds none, and a group there would find no room.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach_um $::env(SPARE_REACH)
set step [expr {$pitch / 4}]
set runs_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  lassign [lindex $rows $index] row_x row_y width height
  foreach range [lindex $free $index] {
    lassign $range start end
    dict lappend runs_at [expr {$row_y + $height / 2}] [list [expr {$row_x + $start * $width}] \
      [expr {$row_x + ($end + 1) * $width}]]
  }
}
set core [$block getCoreArea]
set candidates {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set best {}
    dict for {run_y runs} $runs_at {
      if {abs($run_y - $y) > $step / 2} continue
      foreach run $runs {
        lassign $run x0 x1
        set near_x [expr {min(max($x, $x0), $x1)}]
        set distance [expr {hypot($near_x - $x, $run_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $near_x $run_y $distance]
        }
      }
    }
    if {$best ne "" && [lindex $best 2] <= $step / 2} {
      lappend candidates [lrange $best 0 1]
    }
  }
}

# Bins of a fifth of the lattice step over the rows, each weighed by the logic cells in it and one
# more, so that the groups also reach rows where repair and the tree add buffers later. Plan for a
# little less than SPARE_REACH, since a group stands on the free sites around its point.
set bin [expr {$step / 5}]
set plan_reach [expr {0.93 * $reach_um * $dbu}]
set bins [dict create]
foreach row $rows {
  lassign $row row_x row_y width height count
  set j [expr {($row_y + $height / 2) / $bin}]
  for {set i [expr {$row_x / $bin}]} {$i <= ($row_x + $width * $count - 1) / $bin} {incr i} {
    dict set bins [list $i $j] 1
  }
}
foreach cell $logic {
  dict incr bins [list [expr {[lindex $cell 0] / $bin}] [expr {[lindex $cell 1] / $bin}]]
}
set reached [bins_in_reach $candidates $bins $bin $plan_reach]

# Leave out the empty bins that no candidate reaches, in the middle of the channels beside the
# macros, far from any free site. A logic cell there stops the stage.
set open $bins
set reachable [dict create]
foreach found $reached {
  foreach key $found {
    dict set reachable $key 1
  }
}
set beyond 0
dict for {key weight} $bins {
  if {[dict exists $reachable $key]} continue
  if {$weight > 1} {
    error "spares: logic cells at [lmap i $key {expr {($i + 0.5) * $bin / $dbu}}] um lie beyond the reach of every\
      lattice point"
  }
  dict unset open $key
  incr beyond
}
puts "spares: [dict size $bins] bins of [expr {$bin / $dbu}] um over the rows, $beyond of them empty and beyond reach"

# choose the points that reach the most cells, and drop those that others cover
lassign [choose_points $open $reached] chosen kept open
if {[dict size $open]} {
  error "spares: [dict size $open] bins of the rows lie beyond the reach of every lattice point, such as\
    [lmap key [lrange [dict keys $open] 0 5] {lmap i $key {expr {($i + 0.5) * $bin / $dbu}}}] um"
}
set points [lmap index $kept {lindex $candidates $index}]
puts "spares: [llength $points] points of [llength $candidates] on the lattice reach every row\
  ([llength $chosen] chosen)"

# cells of a group, widest first
set group_cells [list \
  dfrbp_1 sg13g2_dfrbp_1 2 \
  [string map {sg13g2_ {}} $::env(SPARE_CLOCK_GATE)] $::env(SPARE_CLOCK_GATE) 1 \
  mux2_1 sg13g2_mux2_1 1 \
  xor2_1 sg13g2_xor2_1 1 \
  a21oi_1 sg13g2_a21oi_1 1 \
  o21ai_1 sg13g2_o21ai_1 1 \
  buf_4 sg13g2_buf_4 1 \
  nand2_1 sg13g2_nand2_1 2 \
  nor2_1 sg13g2_nor2_1 2 \
  inv_1 sg13g2_inv_1 2 \
  tielo sg13g2_tielo 1]

# create the groups on the free sites nearest their points
# Every input but a clock goes to the group's tie-low, the gate's enable and test enable too. The
# gate takes core_clk and clocks the group's flip-flops.
set clock [[$block findBTerm core_clk] getNet]
set groups {}
set group 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point x y
  set prefix spare_g[format %02d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set gated [odb::dbNet_create $block ${prefix}_clock]
  lassign [place_group $prefix $x $y $group_cells [expr {$pitch / 2}] FIRM] members missing
  if {[llength $missing]} {
    error "spares: no free site for $missing within half a pitch of their point"
  }
  foreach inst $members {
    set gate [expr {[[$inst getMaster] getName] eq $::env(SPARE_CLOCK_GATE)}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$pin eq "L_LO"} {
        $iterm connect $low
      } elseif {$gate && $pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$gate && $pin eq "GCLK"} {
        $iterm connect $gated
      } elseif {$pin eq "CLK"} {
        $iterm connect $gated
      } elseif {[$mterm getIoType] ne "OUTPUT"} {
        $iterm connect $low
      }
      if {[$iterm getNet] eq "NULL" && ($gate || [$mterm getIoType] ne "OUTPUT")} {
        error "spares: [$inst getName]/$pin is left open"
      }
    }
    # Hold the spares against repair, but for the gate and the flip-flops, which the tree builder
    # must be free to work on.
    if {!$gate && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  lappend groups [list $prefix $members]
  incr group
}
global_connect
check_placement -verbose

# group centres, and the worst distance from a logic cell to the nearest
set report [open $reports/spares.txt w]
puts $report "# spare groups, written by flow/spares.tcl"
puts $report "# group centre_x_um centre_y_um cells"
set centres {}
foreach item $groups {
  lassign $item prefix members
  set centre [group_centre $members]
  lappend centres $centre
  puts $report [format "%s %.2f %.2f %s" $prefix {*}[lmap value $centre {expr {double($value) / $dbu}}] \
    [lmap inst $members {$inst getName}]]
}
close $report
set worst 0.0
foreach cell $logic {
  lassign $cell cell_x cell_y
  set nearest Inf
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $cell_x, [lindex $centre 1] - $cell_y))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
set worst [expr {$worst / $dbu}]
puts [format "spares: %d groups, %d cells, worst distance from a logic cell to a group %.1f um, limit %.1f um" \
  [llength $groups] [expr {[llength $groups] * [llength [lindex $groups 0 1]]}] $worst $reach_um]
if {$worst > $reach_um} {
  error "spares: a logic cell is [format %.1f $worst] um from the nearest group, over $reach_um um"
}

# save
report_design_area
write_db $::env(STAGE_RESULT).odb
write_def $::env(STAGE_RESULT).def
