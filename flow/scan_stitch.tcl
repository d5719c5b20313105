# Scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Follow a clock pin back through gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return "logic:[$inst getName]"
    }
    set net [$next getNet]
  }
  return "unknown"
}

# scan flops and their clocks
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  dict lappend flops_by_clock $root $inst
}
dict for {root flops} $flops_by_clock {
  puts "scan: [llength $flops] flops on $root"
}
if {[lsort [dict keys $flops_by_clock]] ne {core_clk fabric_clk}} {
  error "scan: flops on clocks other than core_clk and fabric_clk"
}

# Order flops along a serpentine of bands 40 um high across the core.
proc serpentine {flops dbu} {
  set band [expr {40 * $dbu}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order flops by clock gate, each gate's flops along the serpentine and the gates in the order of
# their first flop on it. Hold repair buffered nearly every shift path between two gated branches,
# where the derates act on the clock paths below the point where the branches part.
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
proc by_gate {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [gate_of $inst] $inst
  }
  set ordered {}
  dict for {gate members} $groups {
    lappend ordered {*}$members
  }
  return $ordered
}

# The synchronizer wrappers call their first stage meta, whatever the instance is called.
proc is_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {\.meta(\[[0-9]+\])?($|\$)} $name]
}

# seven core chains cut from one serpentine, the fabric chain on its own
set core_flops [serpentine [dict get $flops_by_clock core_clk] $dbu]
if {$::env(SCAN_ORDER) eq "gates"} {
  set core_flops [by_gate $core_flops]
} elseif {$::env(SCAN_ORDER) ne "serpentine"} {
  error "scan: SCAN_ORDER is serpentine or gates, not $::env(SCAN_ORDER)"
}
set core_chains [expr {$chain_count - 1}]
set chains {}
set total [llength $core_flops]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $flops_by_clock fabric_clk] $dbu]

# No chain may end on a synchronizer's first stage: move the last plain flop to the end.
set fixed {}
foreach chain $chains {
  if {[is_first_stage [lindex $chain end]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![is_first_stage [lindex $chain $k]]} break
    }
    set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
  }
  lappend fixed $chain
}
set chains $fixed

# Give a port a net of its own, off any tie cell that drove it.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 0} {
    return $net
  }
  if {$net ne "NULL"} {
    $bterm disconnect
  }
  set net [odb::dbNet_create $block "${name}_scan"]
  $bterm connect $net
  return $net
}

# stitch and record
set port_ties [dict create]
set record [open $::env(PLACE_DIR)/chains.txt w]
puts $record "# chain position instance clock, position 0 next to scan_in"
set index 0
foreach chain $chains {
  set clock [expr {$index < $core_chains ? "core_clk" : "fabric_clk"}]
  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan_q"]
      $q connect $previous
    }
    puts $record "$index $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set tie [$out getNet]
  if {$tie ne "NULL"} {
    dict set port_ties [$tie getName] 1
  }
  $out disconnect
  $out connect $previous
  puts "scan: chain $index on $clock, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}
close $record

# Drop the tie cells that the scan outputs left without loads. Others stay, such as a revision
# bit's unused tie, which a metal fix may take.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $port_ties [$net getName]] && [$net getSigType] eq "SIGNAL" \
        && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
