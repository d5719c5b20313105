# Metal-only change: the final database, its checks and parasitics

source flow/eco_common.tcl
eco_start finish
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def [expr {[info exists ::env(METALFIX_SPLICED)] ? $::env(METALFIX_SPLICED) : "$layout_dir/4_splice.def"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# the router's rules around every net that the change touched
set changed {}
set handle [open $layout_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  lappend changed [eco_net $name]
}
close $handle
set violations 0
set index 0
foreach net $changed {
  set bbox [$net getTermBBox]
  lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bbox [$wire getBBox]
    set x0 [expr {min($x0, [$bbox xMin])}]
    set y0 [expr {min($y0, [$bbox yMin])}]
    set x1 [expr {max($x1, [$bbox xMax])}]
    set y1 [expr {max($y1, [$bbox yMax])}]
  }
  set margin [expr {5 * $dbu}]
  set report $reports/finish_drc_$index.rpt
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] -output_file $report
  set found 0
  if {[file exists $report]} {
    set drc [open $report]
    set found [llength [regexp -all -inline {violation type} [read $drc]]]
    close $drc
  }
  if {$found} {
    puts "finish: $found violations around [$net getName], in $report"
  }
  incr violations $found
  incr index
}
eco_figure drc_violations_near_changes $violations

# antennas of the changed nets
set antennas [check_antennas -report_file $reports/antenna.rpt]
eco_figure antenna_violations $antennas
check_placement -verbose

set result $::env(METALFIX_RESULT)
write_db $result.odb
write_def $result.def
write_verilog $result.v

# time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result.spef
read_spef $result.spef
report_design_area
foreach corner {slow fast} {
  puts "finish: $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
eco_figure seconds [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
if {$violations || $antennas} {
  error "finish: $violations router rule violations and $antennas antenna violations near the change"
}
