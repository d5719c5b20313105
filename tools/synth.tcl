# siarnaq_adr synthesis

lassign $argv out_dir engines threads file_list sdc_file
set top siarnaq_adr
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads
puts "synthesis of $top at ENGINES=$engines from $file_list into $out_dir"

# libraries, the standard cells first for their units and the SRAMs last
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# wire estimates from the technology
read_lef -tech $libs/sg13g2_stdcell/lef/sg13g2_tech.lef

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fabric_rst_n}
set_clock_gating -off

# pad cells, should their library ever be read
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler*}

# cells left to the layout and to scan insertion
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold}
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
set_dont_use {sg13g2_lgcp_1 sg13g2_dfrbp_2}

# one tie cell for each constant output
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every unit as a group of cells so that counts come out per unit, and let logic move across the borders.
set_keep_hierarchy -all -across

# design
set list_file [open $file_list]
set sources [read $list_file]
close $list_file
read_rtl -top $top -parameter ENGINES=$engines -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every instantiated clock gate, since one whose enable turns out constant would else be dropped.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "[llength $clock_gates] clock gates kept"

# Lengthen register paths by 5% beyond the constraints' derate, since a netlist built right at the
# period leaves placement no room, and the margin costs well under 1% of the cell area.
set_layout_estimate -figures {derate 0.05}

# build
puts "synthesizing"
synthesize -stages $out_dir/stages
report_results

# results
puts "writing the netlist and reports"
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt
write_register_record -flat $out_dir/registers.tsv

# count cells by unit, the first level of instances
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[string match sg13g2_df* $master]} {
    set kind registers
  } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    set kind buffers
  } else {
    set kind logic
  }
  incr count($unit,$kind)
  incr count($unit,cells)
  incr count(total,$kind)
  incr count(total,cells)
  set unit_names($unit) 1
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-24s %8s %10s %8s %8s %7s" unit cells registers logic buffers macros]
foreach unit [concat [lsort [array names unit_names]] total] {
  set row [list $unit]
  foreach kind {cells registers logic buffers macros} {
    lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
  }
  puts $report [format "%-24s %8d %10d %8d %8d %7d" {*}$row]
}
close $report
puts "cells by unit in $out_dir/units.rpt"
