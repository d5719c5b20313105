# ECO scan stitching

source flow/eco_common.tcl
eco_start scan
read_db $layout_dir/2_clock.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
global_route -start_incremental

# Buffers, delay cells and inverters that repair put on the scan paths, with their output pins.
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Follow a clock pin back through buffers and gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$candidate getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next $input
            break
          }
        }
        break
      }
    }
    if {$next eq "NULL"} {
      return "unknown"
    }
    set net [$next getNet]
  }
  return "unknown"
}

# The next scan flop along a chain: the SCD pin on the net, or behind buffers and inverter pairs.
proc next_scan_pin {net} {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst] && !$inverted} {
        return $iterm
      }
      set through [pass_through $inst]
      if {[llength $through] && [[lindex $through 0] getNet] ne "NULL"} {
        lappend pending [list [[lindex $through 0] getNet] [expr {$inverted ^ [lindex $through 1]}]]
      }
    }
  }
  return "NULL"
}

proc reaches_port {net name} {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inverted
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $name && !$inverted} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set through [pass_through [$iterm getInst]]
      if {[llength $through] && [[lindex $through 0] getNet] ne "NULL"} {
        lappend pending [list [[lindex $through 0] getNet] [expr {$inverted ^ [lindex $through 1]}]]
      }
    }
  }
  return 0
}

# Trace each chain from its scan_in port to its scan_out port.
proc trace_chains {} {
  global block chain_count
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
      set scan_pin [next_scan_pin $net]
      if {$scan_pin eq "NULL"} break
      set inst [$scan_pin getInst]
      if {[llength $flops] > 20000} {
        error "scan: chain $index loops"
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "scan: [$inst getName] on chain $index has no Q net"
      }
    }
    if {![reaches_port $net "scan_out\[$index\]"]} {
      foreach iterm [$net getITerms] {
        puts "scan: [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      error "scan: chain $index ends after [llength $flops] flops at [$net getName], not at scan_out\[$index\]"
    }
    lappend chains $flops
  }
  return $chains
}

# The synchronizer wrappers call their first stage meta, whatever the instance is called.
proc is_first_stage {inst} {
  return [regexp {\.meta(\[[0-9]+\])?($|\$)} [string map {\\ {}} [$inst getName]]]
}

# chains before the ECO, with the clock of each
set chains [trace_chains]
set chain_clock {}
set chained [dict create]
set index 0
foreach chain $chains {
  lappend chain_clock [clock_root [[lindex $chain 0] findITerm CLK]]
  foreach inst $chain {
    dict set chained [$inst getName] $index
  }
  puts "scan: chain $index on [lindex $chain_clock end], [llength $chain] flops"
  incr index
}

# new scan flops of the change list
set new_flops {}
set handle [open $layout_dir/changes.tcl]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "scan"} {
    lappend new_flops [eco_inst [lindex $line 1]]
  }
}
close $handle

# Put each new flop in front of the nearest chained flop of its clock, so that no chain's end moves.
set before [dict create]
foreach inst $new_flops {
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  set index 0
  foreach chain $chains clock $chain_clock {
    if {$clock eq $root} {
      foreach other $chain {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
    }
    incr index
  }
  if {$best eq "NULL"} {
    error "scan: no chain on $root for [$inst getName]"
  }
  dict lappend before [$best getName] [list $best_distance $inst]
}

# stitch, the farthest of a group first
set stitched 0
set counter 0
dict for {name group} $before {
  set target [$block findInst $name]
  foreach item [lsort -integer -decreasing -index 0 $group] {
    set inst [lindex $item 1]
    set input [[$target findITerm SCD] getNet]
    eco_connect $inst SCD $input
    set q [$inst findITerm Q]
    set output [$q getNet]
    if {$output eq "NULL"} {
      incr counter
      set output [odb::dbNet_create $block eco_scan_net_$counter]
      $q connect $output
    }
    eco_connect $target SCD $output
    incr stitched
  }
}

# trace again, check and record
set chains [trace_chains]
set record [open $layout_dir/chains.txt w]
puts $record "# chain position instance clock, position 0 next to scan_in"
set seen 0
set index 0
foreach chain $chains clock $chain_clock {
  set position 0
  foreach inst $chain {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      error "scan: [$inst getName] on chain $index is clocked by $root, the chain by $clock"
    }
    puts $record "$index $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }
  if {[is_first_stage [lindex $chain end]]} {
    error "scan: chain $index ends on a synchronizer's first stage"
  }
  incr seen [llength $chain]
  puts "scan: chain $index on $clock, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}
close $record
set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}
if {$flops != $seen} {
  error "scan: $flops scan flops, $seen of them on the chains"
}
eco_figure flops_stitched $stitched
eco_figure chained_flops $seen

eco_save 3_scan
