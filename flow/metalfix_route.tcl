# Metal-only change: route the new nets in Metal1 to Metal3, with every other wire held

source flow/eco_common.tcl
eco_start route
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $layout_dir/2_trim.def
set block [ord::get_db_block]

# the nets to route
set routed_nets {}
set handle [open $layout_dir/route_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [eco_net $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "route: $name is missing or has wires already"
  }
  dict set routed_nets [$net getName] 1
}
close $handle
eco_figure nets_to_route [dict size $routed_nets]

# nets whose hop over a lost pin went, and the two ends that the router must join again
set bridges [dict create]
set handle [open $layout_dir/bridges.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} continue
  lassign $line name x y layer
  dict lappend bridges [[eco_net $name] getName] [list $x $y $layer]
}
close $handle
eco_figure nets_to_bridge [dict size $bridges]

# Hold every other wire as special wiring, so that the router takes it as fixed and routes
# nothing else.
set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $routed_nets [$net getName]]} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      set x [expr {([$box xMin] + [$box xMax] - [$via_box xMin] - [$via_box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax] - [$via_box yMin] - [$via_box yMax]) / 2}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  if {![dict exists $bridges [$net getName]]} {
    $net setSpecial
  }
  incr held
}

# A net to bridge keeps its wires as special wiring of its own, loses its pins for this session,
# and gets a pin at each end of the hop, so that the router joins the two ends and nothing else.
set db [ord::get_db]
set bridge_pins 0
set unhooked [open $layout_dir/bridge_pins.txt w]
dict for {name ends} $bridges {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    puts $unhooked "$name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
  foreach end $ends {
    lassign $end x y layer_name
    set layer [[$db getTech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set bterm [odb::dbBTerm_create $net metalfix_bridge_$bridge_pins]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    incr bridge_pins
  }
}
close $unhooked
eco_figure bridge_pins $bridge_pins
eco_figure nets_held $held
eco_figure shapes_held $shapes

# route in Metal1 to Metal3 only
set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -output_drc $reports/metalfix_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -verbose 1
# Count the violations apart from those of a bridged net against its own pins, which this session
# unhooked; the final stage checks the joined layout by the same rules.
set violations 0
set unhooked_only 0
if {[file exists $reports/metalfix_route_drc.rpt]} {
  set drc [open $reports/metalfix_route_drc.rpt]
  set text [read $drc]
  close $drc
  foreach item [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set sources [regexp -all -inline {(?:net|iterm):\S+} $item]
    set bridged 0
    foreach source $sources {
      if {[string match net:* $source] && [dict exists $bridges [string map {\\ {}} [string range $source 4 end]]]} {
        set bridged 1
      }
    }
    if {$bridged && [llength [regexp -all -inline {net:} $item]] <= 1} {
      incr unhooked_only
    } else {
      incr violations
    }
  }
}
eco_figure route_violations $violations
eco_figure route_violations_at_unhooked_pins $unhooked_only

# Drop the held wiring before the DEF is written: only the new nets' wires are taken from it, and
# some held shapes are odd in width, which special wiring cannot write.
foreach net [$block getNets] {
  if {[dict exists $routed_nets [$net getName]] || [$net getSigType] in {POWER GROUND} || [llength [$net getSWires]] == 0} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  if {[$net isSpecial]} {
    $net clearSpecial
  }
}
write_def $layout_dir/3_route.def
eco_figure seconds [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
