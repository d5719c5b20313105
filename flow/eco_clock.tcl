# ECO clock leaves

source flow/eco_common.tcl
eco_start clock
read_db $layout_dir/1_edit.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal4
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# cells of the start
set start_cells [dict create]
set handle [open $layout_dir/start_cells.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    dict set start_cells [lindex $line 0] 1
  }
}
close $handle

# clock arrivals of the start before the ECO, on the estimates
estimate_parasitics -placement
set start_pins {}
set baseline [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $start_cells [[eco_inst [string range $name 0 [expr {[string last / $name] - 1}]]] getName]]} {
    lappend start_pins $pin
    dict set baseline $name [get_property $pin arrival_max_rise]
  }
}

# clock records of the change list
set clock_records {}
set handle [open $layout_dir/changes.tcl]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "clock"} {
    lappend clock_records [lrange $line 1 end]
  }
}
close $handle
puts "eco: [llength $clock_records] clock pins to connect"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Go from a net up through one buffer; the input net, or NULL at a gate, register or port.
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [[[$driver getInst] getMaster] getName] ni [concat $::env(CTS_BUFFERS) $::env(CTS_SRAM_DELAY_CELL) \
    sg13g2_buf_1 $::env(ECO_LEAF_CELL)]} {
    return "NULL"
  }
  return [$input getNet]
}

# clock branches: the nets one buffer above the register clock pins
set branch_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set branch [parent_net $net]
      if {$branch ne "NULL" && ![$branch isDoNotTouch]} {
        dict set branch_nets [$branch getName] 1
      }
      break
    }
  }
}
puts "eco: [dict size $branch_nets] clock branches"

# the branch that feeds the read registers of each macro, and the one that feeds the macro itself
set read_branch [dict create]
set macro_branch [dict create]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set branches [dict create]
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      # the new flops have no clock yet
      set pin_name [get_full_name $clock_pin]
      set slash [string last / $pin_name]
      set clock_net [[[eco_inst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {$clock_net eq "NULL"} continue
      set branch [parent_net $clock_net]
      if {$branch ne "NULL"} {
        dict incr branches [$branch getName]
      }
    }
  }
  set best ""
  set most 0
  dict for {branch count} $branches {
    if {$count > $most} {
      set best $branch
      set most $count
    }
  }
  set plain [string map {\\ {}} $name]
  dict set read_branch $plain $best
  set own [parent_net [[[eco_inst $plain] findITerm A_CLK] getNet]]
  dict set macro_branch $plain [expr {$own eq "NULL" ? "" : [$own getName]}]
  puts "eco: read registers of $plain hang on [dict size $branches] branches, most on $best; the macro on [dict get $macro_branch $plain]"
}

# flops, grouped by the branch that they hang on
set groups [dict create]
set new_gates {}
foreach record $clock_records {
  lassign $record inst_name pin candidates
  set inst [eco_inst $inst_name]
  set candidate_names [dict create]
  foreach candidate $candidates {
    dict set candidate_names [string map {\\ {}} $candidate] 1
  }
  # the macros' BIST clocks were joined in the edit
  if {[[$inst getMaster] isBlock]} continue

  # the read branch of the macro beside the flop, else the macro's own, where it carries the same clock
  set branch ""
  set wrapper_of_inst ""
  dict for {macro candidate} $read_branch {
    set wrapper [string range $macro 0 [string last . $macro]]
    if {[string first $wrapper $inst_name] != 0} continue
    set wrapper_of_inst $wrapper
    foreach candidate [list $candidate [dict get $macro_branch $macro]] {
      if {$branch eq "" && $candidate ne "" && [dict exists $candidate_names [string map {\\ {}} $candidate]]} {
        set branch $candidate
      }
    }
  }

  # else the nearest branch of the same clock, one level above the leaves
  if {$branch eq ""} {
    lassign [$inst getLocation] x y
    set best_distance -1
    foreach candidate $candidates {
      set net [eco_net $candidate]
      if {$net eq "NULL" || ![dict exists $branch_nets [$net getName]]} continue
      lassign [net_driver_center $net] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set branch [$net getName]
        set best_distance $distance
      }
    }
  }
  if {$branch eq ""} {
    error "eco: no clock branch for $inst_name"
  }

  # a new clock gate gets a tap of its own on the branch below
  if {[[$inst getMaster] getName] eq $::env(CTS_CLOCK_GATE)} {
    lappend new_gates [list $inst $wrapper_of_inst $branch]
    continue
  }
  dict lappend groups [list $branch $wrapper_of_inst] [list $inst $pin]
}

# A later ECO names its buffers apart from those of the one before.
set ::name_prefix [expr {[info exists ::env(ECO_NAME_PREFIX)] ? $::env(ECO_NAME_PREFIX) : "eco"}]

# Give each group leaf buffers of its own, at most ECO_LEAF_SIZE flops each, by position.
# A branch without room for them gets a buffer of its own in between; a full one passes them
# to the net above it, so that the leaves keep the depth of the branch's own.
set leaf_master [$db findMaster $::env(ECO_LEAF_CELL)]
set top_wrapper [dict create]
set added_buffers {}
set new_cells [dict create]
set counter 0

proc new_clock_buffer {input_net x y {master_name ""}} {
  global block db leaf_master counter added_buffers new_cells
  incr counter
  set master [expr {$master_name eq "" ? $leaf_master : [$db findMaster $master_name]}]
  set inst [odb::dbInst_create $block $master ${::name_prefix}_clock_buffer_$counter]
  set net [odb::dbNet_create $block ${::name_prefix}_clock_net_$counter]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  eco_touch $input_net
  eco_touch $net
  lappend added_buffers $inst
  dict set new_cells [$inst getName] $inst
  return $net
}

proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Several groups can share a branch, so its room is counted as the leaves are hung.
# Order flops for chunks of neighbours: along the longer side of their box, in bands across it.
proc order_by_place {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lassign [[lindex $member 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach member $members x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $member]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Centre of a list of {instance pin} members.
proc members_center {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[lindex $member 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Hang a tap on a net of the start, right beside the net's driver, so that the start's wire and
# load hardly change; the tap drives the long wire to the new registers. A small tap keeps the
# load on a weak branch driver low.
proc new_tap {net master_name} {
  set driver [net_driver $net]
  lassign [iterm_center $driver] x y
  return [new_clock_buffer $net $x $y $master_name]
}

# The registers of a self-test port drive BIST pins, whose hold time is as long as that of the
# functional pins, so their tap is a delay cell. A full branch passes its tap to the net above.
dict for {group members} $groups {
  lassign $group branch wrapper
  set net [$block findNet $branch]
  if {[clock_loads $net] >= $::env(ECO_MAX_FANOUT)} {
    set net [parent_net $net]
    if {$net eq "NULL" || [clock_loads $net] >= $::env(ECO_MAX_FANOUT)} {
      error "eco: branch $branch and the net above it are full"
    }
  }
  set ordered [order_by_place $members]
  set leaves [expr {([llength $ordered] + $::env(ECO_LEAF_SIZE) - 1) / $::env(ECO_LEAF_SIZE)}]
  if {$leaves > $::env(ECO_MAX_FANOUT)} {
    error "eco: $leaves leaves on one branch are over the fanout limit"
  }
  set source [new_tap $net [expr {$wrapper ne "" ? $::env(CTS_SRAM_DELAY_CELL) : $::env(ECO_TAP_CELL)}]]
  dict set top_wrapper [lindex $added_buffers end] $wrapper
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set chunk [lrange $ordered [expr {$leaf * $::env(ECO_LEAF_SIZE)}] [expr {($leaf + 1) * $::env(ECO_LEAF_SIZE) - 1}]]
    set leaf_net [new_clock_buffer $source {*}[members_center $chunk]]
    foreach member $chunk {
      lassign $member inst pin
      eco_connect $inst $pin $leaf_net
    }
  }
  puts "eco: [llength $ordered] flops on $leaves new leaves below a tap on [$net getName]"
}

# new clock gates: a tap on their branch
foreach item $new_gates {
  lassign $item gate wrapper branch
  set net [$block findNet $branch]
  if {[clock_loads $net] >= $::env(ECO_MAX_FANOUT)} {
    set net [parent_net $net]
  }
  eco_connect $gate CLK [new_tap $net $::env(ECO_TAP_CELL)]
  dict set top_wrapper [lindex $added_buffers end] $wrapper
}

# New clock gates drive their registers through leaf buffers of their own, as the tree builder
# gave every gate of the start.
set gate_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_CLOCK_GATE) || [dict exists $start_cells [$inst getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend members [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  $gated_net setSigType CLOCK
  set ordered [order_by_place $members]
  set leaves [expr {([llength $ordered] + $::env(ECO_LEAF_SIZE) - 1) / $::env(ECO_LEAF_SIZE)}]

  # put the gate among its registers, so that only its input crosses to the tree
  $inst setLocation {*}[members_center $ordered]
  dict set new_cells [$inst getName] $inst
  eco_touch_inst $inst
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set chunk [lrange $ordered [expr {$leaf * $::env(ECO_LEAF_SIZE)}] [expr {($leaf + 1) * $::env(ECO_LEAF_SIZE) - 1}]]
    set leaf_net [new_clock_buffer $gated_net {*}[members_center $chunk]]
    foreach member $chunk {
      lassign $member member_inst pin
      eco_connect $member_inst $pin $leaf_net
    }
    incr gate_leaves
  }
}
puts "eco: $gate_leaves leaves behind the new clock gates"

# Move each tap to the level at which its registers come out nearest the middle of the start's
# sinks. Registers behind a compare gate take DOUT, so they aim at ECO_COMPARE_LEAD after their
# macro's clock, which keeps the SRAM lead on the extracted wires, and those that drive BIST pins
# aim at ECO_BIST_LATE after it.
estimate_parasitics -placement
set start_arrivals [dict values $baseline]
set start_early [tcl::mathfunc::min {*}$start_arrivals]
set start_late [tcl::mathfunc::max {*}$start_arrivals]
set middle [expr {($start_early + $start_late) / 2.0}]
puts [format "eco: start sinks from %.3f to %.3f ns on the estimates" $start_early $start_late]

proc pin_arrival {iterm} {
  return [get_property [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# latest register clock pin below a pin of the tree
proc latest_below {iterm} {
  set latest 0.0
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(CTS_CLOCK_GATE) || [string match sg13g2_buf* $master]} {
    set output [expr {$master eq $::env(CTS_CLOCK_GATE) ? "GCLK" : "X"}]
    foreach load [[[$inst findITerm $output] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        set latest [expr {max($latest, [latest_below $load])}]
      }
    }
    return $latest
  }
  return [pin_arrival $iterm]
}

# the taps, with the target of each
set tops {}
foreach inst $added_buffers {
  set input [$inst findITerm A]
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL" || ![dict exists $start_cells [[$driver getInst] getName]]} continue
  set wrapper [expr {[dict exists $top_wrapper $inst] ? [dict get $top_wrapper $inst] : ""}]
  set target $middle
  if {$wrapper ne ""} {
    set macro_clock [pin_arrival [[eco_inst ${wrapper}u_macro] findITerm A_CLK]]
    set feeds_gate 0
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $::env(CTS_CLOCK_GATE)} {
        set feeds_gate 1
      }
    }
    if {$feeds_gate} {
      set target [expr {max($target, $macro_clock + $::env(ECO_COMPARE_LEAD))}]
    } else {
      set target [expr {min($start_late, $macro_clock + $::env(ECO_BIST_LATE))}]
    }
  }
  lappend tops [list $inst $target]
}

# Most that any sink of the start has moved from its place before the ECO.
proc start_shift {{report 0}} {
  set shift 0.0
  set moved {}
  foreach pin $::start_pins {
    set delta [expr {[get_property $pin arrival_max_rise] - [dict get $::baseline [get_full_name $pin]]}]
    set shift [expr {max($shift, abs($delta))}]
    lappend moved [list [get_full_name $pin] $delta]
  }
  if {$report} {
    foreach item [lrange [lsort -real -decreasing -index 1 $moved] 0 4] {
      puts [format "eco: start sink %s moved %+.3f ns" {*}$item]
    }
  }
  return $shift
}

# Each net up the branch and each tap size is tried on the estimates, with the tap beside the
# net's driver, and kept only if the registers come out nearer the target and no sink of the
# start moves further than ECO_CLOCK_SHIFT.
eco_figure start_shift_of_taps [format %.3f [start_shift 1]]
set raised 0
set sized 0
foreach item $tops {
  lassign $item inst target
  set input [$inst findITerm A]
  set home [$input getNet]
  set home_master [[$inst getMaster] getName]
  set best [list $home [$inst getLocation] $home_master]
  set best_error [expr {abs([latest_below $input] - $target)}]
  set candidates [list $home]
  set net [parent_net $home]
  while {$net ne "NULL" && ![$net isDoNotTouch] && [net_driver $net] ne "NULL"} {
    if {[clock_loads $net] < $::env(ECO_MAX_FANOUT)} {
      lappend candidates $net
    }
    set net [parent_net $net]
  }
  foreach net $candidates {
    if {$net ne $home} {
      eco_connect $inst A $net
    }
    lassign [iterm_center [net_driver $net]] x y
    $inst setLocation $x $y
    foreach master_name $::env(ECO_TAP_SIZES) {
      $inst swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      set error [expr {abs([latest_below $input] - $target)}]
      if {$error < $best_error - 0.005 && [start_shift] <= $::env(ECO_CLOCK_SHIFT)} {
        set best [list $net [$inst getLocation] $master_name]
        set best_error $error
      }
    }
  }
  lassign $best net place master_name
  eco_connect $inst A $net
  $inst setLocation {*}$place
  $inst swapMaster [$db findMaster $master_name]
  if {$net ne $home} {
    incr raised
  }
  if {$master_name ne $home_master} {
    incr sized
  }
  estimate_parasitics -placement
  puts [format "eco: tap %s (%s) on %s, registers %.3f ns off the target %.3f ns" [$inst getName] $master_name \
    [$net getName] $best_error $target]
}
eco_figure taps_resized $sized
eco_figure tree_points_raised $raised
eco_figure start_shift [format %.3f [start_shift 1]]

# legalize the new buffers and gates alone
eco_lock_except $new_cells
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
eco_unlock
check_placement -verbose
foreach inst $added_buffers {
  eco_touch_inst $inst
}
global_connect

# check fanout, insertion delay, skew and the SRAMs' clock lead on the estimated wires
estimate_parasitics -placement
set worst_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst_fanout [expr {max($worst_fanout, [clock_loads $net])}]
}
set arrivals {}
set start_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  lappend arrivals [list $name $arrival]
  if {[dict exists $start_cells [[eco_inst [string range $name 0 [expr {[string last / $name] - 1}]]] getName]]} {
    lappend start_arrivals $arrival
  }
}
set arrivals [lsort -real -index 1 $arrivals]
set latest [lindex $arrivals end 1]
set skew [expr {$latest - [lindex $arrivals 0 1]}]
puts "eco: earliest sinks"
foreach item [lrange $arrivals 0 4] {
  puts [format "  %7.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
puts "eco: latest sinks"
foreach item [lreverse [lrange $arrivals end-4 end]] {
  puts [format "  %7.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
eco_figure start_insertion_estimate [format %.3f [tcl::mathfunc::max {*}$start_arrivals]]
eco_figure start_skew_estimate [format %.3f [expr {[tcl::mathfunc::max {*}$start_arrivals] - [tcl::mathfunc::min {*}$start_arrivals]}]]
eco_figure clock_buffers_added [llength $added_buffers]
eco_figure clock_pins_connected [llength $clock_records]
eco_figure worst_clock_fanout $worst_fanout
eco_figure insertion_delay_estimate [format %.3f $latest]
eco_figure skew_estimate [format %.3f $skew]
foreach inst $added_buffers {
  puts "eco: clock buffer [$inst getName] from [[[$inst findITerm A] getNet] getName] at [$inst getLocation]"
}
if {$worst_fanout > $::env(ECO_MAX_FANOUT)} {
  error "eco: a clock net drives $worst_fanout loads, over $::env(ECO_MAX_FANOUT)"
}

eco_save 2_clock
