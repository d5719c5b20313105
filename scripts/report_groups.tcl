# Worst path of each path group

source flow/load.tcl
read_db $::env(GROUPS_DB)
set tree_built [expr {[info exists ::env(GROUPS_TREE)] && $::env(GROUPS_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(GROUPS_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal4
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
  read_spef $::env(GROUPS_SPEF)
  set wires "extracted wires"
} elseif {$tree_built} {
  estimate_parasitics -placement
  set wires "placement estimates, propagated clocks"
} else {
  estimate_parasitics -placement
  set wires "placement estimates, ideal clocks"
}
set corner $::env(GROUPS_CORNER)
puts "groups: $::env(GROUPS_DB), $::env(GROUPS_SDC), $wires, $corner corner"

# print the worst path of one group
proc report_group {name kind args} {
  global corner
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts [format "group  %-34s %-4s %9s  no path" $name $kind "-"]
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "group  %-34s %-4s %9.3f  %s -> %s" $name $kind [get_property $path slack] $start $end]
}

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set compare_registers [get_cells -quiet -hierarchical *u_selftest.*]
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fabric_clk]
set gate_enables [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == GATE || name == SCE"]

# memory read data, to the read registers and to the self-test's compare
report_group "DOUT to read registers" max -from $macro_outputs -to [delete_from_list $core_registers $compare_registers]
report_group "DOUT to self-test compare" max -from $macro_outputs -to $compare_registers
report_group "registers to memory inputs" max -to $macro_inputs
report_group "raster loop" max -from [get_cells -quiet {g_engine*u_engine.read_register* g_engine*u_engine.g_capture*.data*}] \
  -to [get_pins g_engine*u_engine.u_bank*.u_macro/B_DIN*]

# each wrapper's read data
foreach macro $macros {
  set wrapper [regsub {\.u_macro$} [get_full_name $macro] {}]
  report_group "DOUT of $wrapper" max -from [get_pins -of_objects $macro -filter "direction == output"]
}

# clock gates' enables
report_group "clock gate enables" max -to $gate_enables

# ports
report_group "smp_* to registers" max -from [get_ports {smp_data[*] smp_valid smp_trigger}]
report_group "rl_ready to registers" max -from [get_ports rl_ready]
report_group "registers to rl_*" max -to [get_ports {rl_data[*] rl_valid rl_last}]
report_group "ahb_* to registers" max -from [get_ports {ahb_* fabric_rst_n}]
report_group "registers to ahb_*" max -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
report_group "scan_in to registers" max -from [get_ports scan_in*]
report_group "registers to scan_out" max -to [get_ports scan_out*]

# crossings and the reset
report_group "core_clk to fabric_clk" max -from $core_registers -to $fabric_registers
report_group "fabric_clk to core_clk" max -from $fabric_registers -to $core_registers
report_group "core_rst_n" max -from [get_ports core_rst_n]

# register to register in each clock, recovery included
report_group "core_clk to core_clk" max -from $core_registers -to $core_registers
report_group "fabric_clk to fabric_clk" max -from $fabric_registers -to $fabric_registers

# hold of every group
report_group "hold, memory inputs" min -to $macro_inputs
report_group "hold, core_clk" min -from $core_registers -to $core_registers
report_group "hold, fabric_clk" min -from $fabric_registers -to $fabric_registers
report_group "hold, inputs" min -from [all_inputs]
