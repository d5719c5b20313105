# core_clk insertion delay and skew

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set def $::env(CHECK_DEF)
set max_insertion [expr {[info exists ::env(CHECK_MAX_INSERTION)] ? $::env(CHECK_MAX_INSERTION) : 3.0}]
set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW)] ? $::env(CHECK_MAX_SKEW) : 0.6}]
set min_lead [expr {[info exists ::env(CHECK_MIN_LEAD)] ? $::env(CHECK_MIN_LEAD) : 0.0}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_views [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_views [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
if {![dict exists $cell_views $corner]} {
  puts "check_clock: FAIL no views for the corner $corner"
  exit 1
}
puts "check_clock: reading $def at the $corner corner"

# views at the corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
  read_liberty $sram_dir/lib/${macro}_[dict get $sram_views $corner].lib
}
read_def $def

# Open the spare clock gates in this session, which writes nothing. Their enables stand on tie-low
# nets, which the timer propagates as a constant that stops the clock, so their flip-flops would
# have no arrival. A metal fix opens a gate by moving its enable to a constant high.
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm GATE] eq "NULL"} continue
  foreach pin {GATE SCE} {
    [$inst findITerm $pin] disconnect
  }
  incr opened
}
puts "check_clock: $opened spare clock gates opened"

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# extracted wires once routed, else estimates from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {$routed} {
  puts "check_clock: routed, extracting the wires"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $def].clock.spef
  write_spef $spef
  read_spef $spef
} else {
  puts "check_clock: not routed, estimating the wires from the placement"
  # Price clock wires as Metal4, in the middle of the layers the router gives clocks. The
  # platform's clock wire value put the skew 0.27 ns above what the routed tree measured.
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# late arrival of the rising edge at every sink
# The sinks are the register clock pins behind every gate and the SRAM clock pins.
set arrivals {}
set macro_pins 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "check_clock: FAIL [get_full_name $pin] has no clock arrival"
    exit 1
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    incr macro_pins
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {[llength $arrivals] == 0} {
  puts "check_clock: FAIL core_clk reaches no sink"
  exit 1
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set skew [expr {$latest - $earliest}]

# report
puts [format "check_clock: %d sinks of core_clk, %d of them SRAM clock pins" [llength $arrivals] $macro_pins]
puts "check_clock: earliest sinks"
foreach item [lrange $arrivals 0 4] {
  puts [format "  %7.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
puts "check_clock: latest sinks"
foreach item [lreverse [lrange $arrivals end-4 end]] {
  puts [format "  %7.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
puts [format "check_clock: insertion delay %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" \
  $latest $max_insertion $skew $max_skew]

# every spare flip-flop counts as a sink, the gated ones too
set spare_flops [get_cells -quiet -filter "is_sequential == 1 && ref_name =~ sg13g2_df*" spare_*]
set spare_sinks [llength [lsearch -all -glob [lmap item $arrivals {lindex $item 0}] spare_*]]
puts "check_clock: [llength $spare_flops] spare flip-flops, $spare_sinks of them clocked sinks"

# Sinks by SRAM wrapper: the macro's clock pins and the registers inside the wrapper, such as the
# self-test port's. The east engines' wrappers lie nearest the insertion limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [string map {\\ {}} [get_full_name $macro]]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set times {}
  foreach item $arrivals {
    if {[string first $wrapper. [string map {\\ {}} [lindex $item 0]]] == 0} {
      lappend times [lindex $item 1]
    }
  }
  set inst [$block findInst [get_full_name $macro]]
  set x [expr {$inst eq "NULL" ? 0.0 : [lindex [$inst getLocation] 0] / double($dbu)}]
  puts [format "check_clock: wrapper %-28s at x %6.0f um, %3d sinks from %.3f to %.3f ns, spread %.3f ns" $wrapper $x \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# Registers behind each clock gate against the free ones
# A register's clock net is traced up through the tree's buffers to a gate or to the port.
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set free_times {}
set gated_times [dict create]
foreach item $arrivals {
  set pin [get_pins [lindex $item 0]]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} continue
  set iterm [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
  set gate [clock_gate_of [$iterm getNet]]
  if {$gate eq ""} {
    lappend free_times [lindex $item 1]
  } else {
    dict lappend gated_times $gate [lindex $item 1]
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set offsets {}
dict for {gate times} $gated_times {
  lappend offsets [list $gate [expr {[mean $times] - [mean $free_times]}] [llength $times]]
}
set offsets [lsort -real -index 1 $offsets]
set all_gated [concat {*}[dict values $gated_times]]
puts [format "check_clock: %d registers on a free clock, mean %.3f ns; %d behind %d gates, mean %.3f ns" \
  [llength $free_times] [mean $free_times] [llength $all_gated] [dict size $gated_times] [mean $all_gated]]
foreach item [list [lindex $offsets 0] [lindex $offsets end]] {
  puts [format "check_clock: gate %-44s %4d registers, mean %+.3f ns from the free registers" \
    [lindex $item 0] [lindex $item 2] [lindex $item 1]]
}

# SRAM clock against the registers that take its read data
# A macro clock that comes later than its read registers eats into the 1.2 ns that is left
# after the SRAM clock-to-output, so it may only be early.
set late_macros 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set readers {}
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend readers [get_property $clock_pin arrival_max_rise]
    }
  }
  if {![llength $readers]} continue
  set earliest_reader [tcl::mathfunc::min {*}$readers]
  set macro_clock 0.0
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set macro_clock [expr {max($macro_clock, [get_property $pin arrival_max_rise])}]
    }
  }
  set lead [expr {$earliest_reader - $macro_clock}]
  puts [format "check_clock: %-40s clock %.3f ns, %3d read registers from %.3f ns, lead %+.3f ns" \
    [get_full_name $macro] $macro_clock [llength $readers] $earliest_reader $lead]
  if {$lead < $min_lead} {
    incr late_macros
  }
}

# verdict
set failed 0
if {$spare_sinks < [llength $spare_flops]} {
  puts "check_clock: FAIL [expr {[llength $spare_flops] - $spare_sinks}] spare flip-flops have no clock arrival"
  set failed 1
}
if {$late_macros} {
  puts [format "check_clock: FAIL %d SRAMs lead their read registers by less than %+.3f ns" $late_macros $min_lead]
  set failed 1
}
if {$latest > $max_insertion} {
  puts [format "check_clock: FAIL insertion delay %.3f ns over %.2f ns at %s" $latest $max_insertion $latest_pin]
  set failed 1
}
if {$skew > $max_skew} {
  puts [format "check_clock: FAIL skew %.3f ns over %.2f ns, %s to %s" $skew $max_skew $earliest_pin $latest_pin]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "check_clock: PASS"
