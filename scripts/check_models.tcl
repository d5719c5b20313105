# Port timing of the block or of its model

set side $::env(MODELS_SIDE)
set mode $::env(MODELS_MODE)
set corner $::env(MODELS_CORNER)
set work $::env(MODELS_WORK)
set handoff $::env(HANDOFF_DIR)
set top $::env(TOP)
set label "check_models: $mode $corner $side"
if {$side ni {own model}} {
  puts "check_models: FAIL MODELS_SIDE is '$side', not own or model"
  exit 1
}
puts "$label: timing $mode at the $corner corner"

proc require {path} {
  if {![file readable $path]} {
    puts "check_models: FAIL $path is missing"
    exit 1
  }
  return $path
}

# port groups
set groups {
  smp_in            from {smp_data[*] smp_valid smp_trigger}
  rl_ready          from {rl_ready}
  rl_out            to   {rl_data[*] rl_valid rl_last}
  ahb_in            from {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*] ahb_hready}
  ahb_out           to   {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
  fabric_rst_n      from {fabric_rst_n}
  core_rst_n        from {core_rst_n}
  scan_in           from {scan_in[*]}
  scan_out          to   {scan_out[*]}
  scan_en/test_mode from {scan_en test_mode}
}

# find the worst setup and hold path of each group
proc group_slacks {kind} {
  global groups label
  set lines {}
  foreach {group direction patterns} $groups {
    foreach pattern $patterns {
      if {![llength [get_ports -quiet $pattern]]} {
        puts "check_models: FAIL $pattern of group $group matches no port"
        exit 1
      }
    }
    set ports [get_ports $patterns]
    foreach {check delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -$direction $ports -path_delay $delay -sort_by_slack \
        -group_path_count 1] 0]
      if {$worst eq ""} {
        lappend lines [join [list $kind $group $check none - -] "\t"]
        puts [format "%s: %-18s %-5s no path" $label $group $check]
        continue
      }
      set slack [get_property $worst slack]
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      lappend lines [join [list $kind $group $check [format %.4f $slack] $start $end] "\t"]
      puts [format "%s: %-18s %-5s %8.4f ns  %s to %s" $label $group $check $slack $start $end]
    }
  }
  return $lines
}

proc write_results {path lines} {
  global label
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts "$label: results written to $path"
}

# time the model in its wrapper
if {$side eq "model"} {
  read_liberty [require $::env(MODELS_LIB)]
  read_verilog [require $work/wrapper.v]
  link_design ${top}_wrapper
  read_sdc [require $work/wrapper.sdc]
  write_results $work/model.txt [group_slacks slack]
  exit
}

# read the routed block with the hand-off parasitics and the models' constraints
set sram_views $::env(SRAM_DIR)/lib
read_liberty [require $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$::env(MODELS_CELL_CORNER).lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [require $sram_views/${macro}_$::env(MODELS_SRAM_CORNER).lib]
}
read_db [require $::env(VIEWS_SOURCE).odb]
set ::clock_tree_built 1
read_sdc [require $::env(MODELS_SDC)]
read_spef [require $handoff/$top.spef]
write_sdc -no_timestamp $work/own.sdc
puts "$label: constraints as applied written to $work/own.sdc"

# time the groups with and without reconvergence credit
# The reference register of a port budget shares the block's clock tree with the launching
# register, which gives output paths a credit that a register outside the block never gets.
# The models are compared with the slacks without it.
puts "$label: port groups with reconvergence credit, as sign-off times them"
set results [group_slacks signoff]
set sta_crpr_enabled 0
puts "$label: port groups without reconvergence credit"
lappend results {*}[group_slacks slack]

# time core_rst_n as the model counts it
# A model folds each register's clock arrival into its check arc, where set_max_delay
# -ignore_clock_latency leaves it out, so add the early arrival at each endpoint's clock pin.
set counted ""
set uncovered 0
foreach end [find_timing_paths -from [get_ports core_rst_n] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1] {
  set endpoint [get_property $end endpoint]
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    puts "$label: core_rst_n ends at [get_full_name $endpoint], no register check, so no model arc"
    incr uncovered
    continue
  }
  set slack [expr {[get_property $end slack] + [get_property $clock_pin arrival_min_rise]}]
  if {$counted eq "" || $slack < [lindex $counted 0]} {
    set counted [list $slack [get_full_name $endpoint]]
  }
}
if {$counted eq ""} {
  puts "check_models: FAIL core_rst_n reaches no register"
  exit 1
}
lassign $counted slack endpoint
lappend results [join [list counted core_rst_n setup [format %.4f $slack] core_rst_n $endpoint] "\t"]
puts [format "%s: core_rst_n setup with the clock arrival counted %8.4f ns at %s, %d endpoints without an arc" \
  $label $slack $endpoint $uncovered]

# measure the reference registers of the port budgets
set sdc [open $work/own.sdc]
set written [read $sdc]
close $sdc
set references {}
foreach {line clock name} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references $name $clock
}
if {![dict size $references]} {
  puts "check_models: FAIL the constraints name no reference register"
  exit 1
}
dict for {name clock} $references {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend results [join [list reference $clock $name [format %.4f $early] [format %.4f $late]] "\t"]
  puts [format "%s: reference of %s %s, early %.4f ns, late %.4f ns" $label $clock $name $early $late]
}

# measure the clock arrivals at the sinks, derated and nominal
proc sink_arrivals {clock} {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
}

set clocks {core_clk fabric_clk}
foreach clock $clocks {
  set mean($clock) [mean_clock_arrival $clock]
  set derated($clock) [sink_arrivals $clock]
}
unset_timing_derate
foreach clock $clocks {
  lassign $derated($clock) earliest latest sinks
  lassign [sink_arrivals $clock] nominal_earliest nominal_latest
  lappend results [join [list clock $clock [format %.4f $mean($clock)] [format %.4f $earliest] \
    [format %.4f $latest] [format %.4f $nominal_earliest] [format %.4f $nominal_latest]] "\t"]
  puts [format "%s: %s at %d sinks, mean %.4f ns, earliest %.4f, latest %.4f, without derates %.4f to %.4f" \
    $label $clock $sinks $mean($clock) $earliest $latest $nominal_earliest $nominal_latest]
}

write_results $work/own.txt $results
