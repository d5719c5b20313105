# Checks after global placement

source flow/load.tcl
read_db $::env(PLACE_DIR)/gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Count every pattern of the constraints that matches nothing, one pattern at a time.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [original_COMMAND -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [original_COMMAND {*}$args]
  }]
}
read_sdc $::env(FUNC_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}
foreach item $unmatched {
  puts "check: FAIL the constraints name $item, which matches nothing"
  incr failures
}
source $platform/setRC.tcl
estimate_parasitics -placement

# endpoints without a constraint
set report $::env(PLACE_DIR)/reports/check_setup.rpt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set findings [string trim [read [set handle [open $report]]]]
close $handle
if {$findings ne ""} {
  puts $findings
  puts "check: FAIL check_setup found unconstrained endpoints or clocks"
  incr failures
} else {
  puts "check: every endpoint is constrained"
}

# macros: placed, fixed, on the row grid and apart
set core [$block getCoreArea]
set row_origin_x [$core xMin]
set row_origin_y [$core yMin]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: FAIL macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "check: FAIL macro $name is turned [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: FAIL macro $name leaves the core"
    incr failures
  }
  if {([$box xMin] - $row_origin_x) % 480 != 0 || ([$box yMin] - $row_origin_y) % 3780 != 0} {
    puts "check: FAIL macro $name is off the site and row grid"
    incr failures
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      puts "check: FAIL macros [$a getName] and [$b getName] overlap"
      incr failures
    }
  }
}
puts "check: [llength $macros] macros placed"

# supply pins on their nets, and the grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "check: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(PLACE_DIR)/reports/grid_$net.rpt} message]} {
    puts "check: FAIL check_power_grid on $net: $message"
    incr failures
  } else {
    puts "check: grid of $net is whole"
  }
}

# Remove the cells from this session, which saves nothing, so that the legality check sees only
# the fixed macros: cells are not legal before detailed placement.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL check_placement: $message"
  incr failures
} else {
  puts "check: macro placement is legal"
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
