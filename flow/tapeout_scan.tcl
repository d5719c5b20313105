# Tape-out ECO: revision ties and chain balance

source flow/eco_common.tcl
eco_start scan
read_db $layout_dir/2_clock.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
global_route -start_incremental

# Put both tie cells of each revision bit side by side, the unused one beside the one that the
# read multiplexer takes, on the nearest free sites of its row or the rows next to it.
proc row_cells {row skip} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $skip} continue
    set cell_box [$inst getBBox]
    if {[$cell_box yMin] >= [$box yMax] || [$cell_box yMax] <= [$box yMin]} continue
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lappend taken [list [$cell_box xMin] [$cell_box xMax]]
  }
  return [lsort -integer -index 0 $taken]
}

proc free_run {row width x skip} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set best ""
  set start [$box xMin]
  foreach interval [concat [row_cells $row $skip] [list [list [$box xMax] [$box xMax]]]] {
    lassign $interval left right
    if {$left - $start >= $width} {
      set place [expr {max($start, min($x, $left - $width))}]
      set place [expr {[$box xMin] + (($place - [$box xMin] + $site - 1) / $site) * $site}]
      if {$place + $width <= $left && ($best eq "" || abs($place - $x) < abs($best - $x))} {
        set best $place
      }
    }
    set start [expr {max($start, $right)}]
  }
  return $best
}

set rows [$block getRows]
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [eco_inst "u_regs.g_revision\[$bit\].u_bit.u_tie_hi"]
  set low [eco_inst "u_regs.g_revision\[$bit\].u_bit.u_tie_lo"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "scan: revision bit $bit lacks a tie cell"
  }
  set used [expr {[[$high findITerm L_HI] getNet] eq "NULL" ? $low : $high}]
  lassign [$used getLocation] x y
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set best ""
  foreach row $rows {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y - $y) > 20 * $dbu} continue
    set place [free_run $row $width $x [list $high $low]]
    if {$place eq ""} continue
    set cost [expr {abs($place - $x) + abs($row_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $place $row]
    }
  }
  if {$best eq ""} {
    error "scan: no free sites for the ties of revision bit $bit"
  }
  lassign $best cost place row
  set orient [$row getOrient]
  set row_y [[$row getBBox] yMin]
  $high setOrient $orient
  $high setLocation $place $row_y
  $low setOrient $orient
  $low setLocation [expr {$place + [[$high getMaster] getWidth]}] $row_y
  foreach inst [list $high $low] {
    $inst setPlacementStatus FIRM
    eco_touch_inst $inst
  }
  incr pairs
  puts [format "scan: revision bit %d ties at %.2f %.2f um, %.1f um from the first place" $bit \
    [expr {double($place) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($cost) / $dbu}]]
}
eco_figure revision_tie_pairs $pairs

# Cells that repair put on the scan paths: buffers, delay cells and inverters, with their outputs.
proc link_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [list [$inst findITerm X] 0]
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return [list [$inst findITerm Y] 1]
  }
  return {}
}

proc signal_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ROUTE_DIODE)} {
      incr count
    }
  }
  return $count
}

# The pin where a link may be moved: the first pin of its path, on a net of the source's polarity,
# after which every cell serves the link alone, so that a buffer that also drives functional loads
# stays where it is. The path holds each pin with the polarity of its net.
proc link_pin {path} {
  set index [expr {[llength $path] - 1}]
  while {$index > 0 && [signal_load_count [[lindex $path $index 0] getNet]] == 1} {
    incr index -1
  }
  while {$index < [llength $path] && [lindex $path $index 1]} {
    incr index
  }
  if {$index == [llength $path]} {
    error "scan: no pin of the link to [pin_name [lindex $path end 0]] may move"
  }
  return [lindex $path $index 0]
}

# From a net, the chain's next stop: the scan flop or output port that the net reaches through
# such cells, and the pin where the link to it may be moved.
proc next_stop {net port} {
  set found {}
  foreach start [$net getITerms] {
    if {[$start isOutputSignal]} continue
    set pending [list [list $start 0 [list [list $start 0]]]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item iterm inverted path
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {!$inverted} {
          lappend found [list [link_pin $path] $inst]
        }
        continue
      }
      set through [link_cell $inst]
      if {![llength $through] || [[lindex $through 0] getNet] eq "NULL"} continue
      set next_net [[lindex $through 0] getNet]
      set parity [expr {$inverted ^ [lindex $through 1]}]
      foreach bterm [$next_net getBTerms] {
        if {[$bterm getName] eq $port && !$parity} {
          lappend found [list [link_pin $path] port]
        }
      }
      foreach load [$next_net getITerms] {
        if {![$load isOutputSignal]} {
          lappend pending [list $load $parity [concat $path [list [list $load $parity]]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      lappend found [list $bterm port]
    }
  }
  if {[llength $found] != 1} {
    foreach item $found {
      puts "scan: [$net getName] leads to [lindex $item 1] by [pin_name [lindex $item 0]]"
    }
    error "scan: [$net getName] leads to [llength $found] next stops"
  }
  return [lindex $found 0]
}

# The net behind a scan input's own buffers, which stay with the port when its chain changes.
proc port_source {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ROUTE_DIODE)} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set through [link_cell $inst]
    if {![regexp {^(input|rebuffer)} [plain_name $inst]] || ![llength $through] || [lindex $through 1]} break
    set net [[lindex $through 0] getNet]
  }
  return $net
}

# Each chain as its flops, the net at its scan input, and the pin where each link starts.
proc read_chains {} {
  global block chain_count
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set port "scan_out\[$index\]"
    set source [port_source [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set net $source
    set flops {}
    set links {}
    while {1} {
      lassign [next_stop $net $port] pin stop
      lappend links $pin
      if {$stop eq "port"} break
      lappend flops $stop
      if {[llength $flops] > 5000} {
        error "scan: chain $index does not end"
      }
      set net [[$stop findITerm Q] getNet]
    }
    lappend chains [list $source $flops $links]
  }
  return $chains
}

proc first_stage {inst} {
  return [regexp {\.meta(\[[0-9]+\])?($|\$)} [plain_name $inst]]
}

proc pin_name {pin} {
  if {[catch {$pin getInst} inst]} {
    return "port [$pin getName]"
  }
  return "[plain_name $inst]/[[$pin getMTerm] getName]"
}

# chains of the start
set chains [read_chains]
set core_flops {}
set index 0
foreach chain $chains {
  lassign $chain source flops links
  puts "scan: chain $index of the start holds [llength $flops] flops from [$source getName]"
  if {$index < $chain_count - 1} {
    lappend core_flops {*}$flops
  }
  incr index
}
eco_figure longest_chain_before [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]

# Cut the core chains, which lie one after the other along the serpentine of the first stitch,
# into equal parts again, so that only the links at the cuts change. A cut that would end a
# chain on a synchronizer's first stage moves by one flop.
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
set cuts [list 0]
for {set part 1} {$part < $core_chains} {incr part} {
  set cut [expr {$part * $total / $core_chains}]
  if {[first_stage [lindex $core_flops [expr {$cut - 1}]]]} {
    incr cut
  }
  if {[first_stage [lindex $core_flops [expr {$cut - 1}]]]} {
    error "scan: two first stages meet at the cut of chain $part"
  }
  lappend cuts $cut
}
lappend cuts $total

# Hand each link of the new chains its source net: the scan input's net or the previous flop's Q.
set moved_links 0
set relinked [dict create]
proc relink {pin net} {
  global moved_links relinked
  puts "scan: link [pin_name $pin] moves from [[$pin getNet] getName] to [$net getName]"
  dict set relinked [[$pin getNet] getName] 1
  dict set relinked [$net getName] 1
  if {[catch {$pin getInst}]} {
    eco_touch [$pin getNet]
    $pin disconnect
    $pin connect $net
  } else {
    eco_connect [$pin getInst] [[$pin getMTerm] getName] $net
  }
  eco_touch $net
  incr moved_links
}

# the link pin and the stop before it of every flop and scan output, taken before any link moves
set link_of [dict create]
set before_of [dict create]
set index 0
foreach chain $chains {
  lassign $chain source flops links
  set previous "scan_in\[$index\]"
  foreach inst $flops pin [lrange $links 0 end-1] {
    dict set link_of [$inst getName] $pin
    dict set before_of [$inst getName] $previous
    set previous [$inst getName]
  }
  dict set link_of "scan_out\[$index\]" [lindex $links end]
  dict set before_of "scan_out\[$index\]" $previous
  incr index
}

for {set part 0} {$part < $chain_count} {incr part} {
  lassign [lindex $chains $part] source
  if {$part < $core_chains} {
    set flops [lrange $core_flops [lindex $cuts $part] [expr {[lindex $cuts [expr {$part + 1}]] - 1}]]
  } else {
    set flops [lindex $chains $part 1]
  }
  set net $source
  set previous "scan_in\[$part\]"
  foreach stop [concat [lmap inst $flops {$inst getName}] [list "scan_out\[$part\]"]] {
    if {[dict get $before_of $stop] ne $previous} {
      relink [dict get $link_of $stop] $net
    }
    if {![string match scan_out* $stop]} {
      set net [[[$block findInst $stop] findITerm Q] getNet]
      set previous $stop
    }
  }
}
eco_figure links_moved $moved_links
eco_figure nets_relinked [dict size $relinked]

# Hold on the new links: repair may buffer only the relinked nets, with every cell of the start
# held, at both corners.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $relinked [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_checks -path_delay min -scenes fast -format slack_only -digits 3
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}
if {[dict size $added]} {
  eco_lock_except $added
  detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
  eco_unlock
  dict for {name inst} $added {
    eco_touch_inst $inst
  }
}
check_placement -verbose
global_connect
eco_figure hold_cells_added [dict size $added]
report_checks -path_delay min -scenes fast -format slack_only -digits 3
report_checks -path_delay min -scenes slow -format slack_only -digits 3
eco_figure hold_slack_estimate [format %.3f [worst_slack min]]

# trace again, check and record
set chains [read_chains]
set record [open $layout_dir/chains.txt w]
puts $record "# chain position instance clock, position 0 next to scan_in"
set index 0
set longest 0
foreach chain $chains {
  lassign $chain source flops links
  set clock [expr {$index < $core_chains ? "core_clk" : "fabric_clk"}]
  set position 0
  foreach inst $flops {
    puts $record "$index $position [plain_name $inst] $clock"
    incr position
  }
  if {[first_stage [lindex $flops end]]} {
    error "scan: chain $index ends on a synchronizer's first stage"
  }
  puts "scan: chain $index on $clock, [llength $flops] flops, ends at [plain_name [lindex $flops end]]"
  set longest [expr {max($longest, [llength $flops])}]
  incr index
}
close $record
eco_figure longest_chain_after $longest

eco_save 3_scan
