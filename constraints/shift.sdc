# siarnaq_adr scan test mode, shift and capture

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Propagate both clocks once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode high, since the reset ports then drive the registers directly.
# scan_en stays free, so that its rise before the shift and its fall before the capture edge are timed.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# sample bus
set sample_inputs [get_ports {smp_data[*] smp_valid smp_trigger}]
set_input_delay {*}$core_edge -max 3.5 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# raster link
set_input_delay {*}$core_edge -max 4.3 [get_ports rl_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rl_ready]
set link_outputs [get_ports {rl_data[*] rl_valid rl_last}]
set_output_delay {*}$core_edge -max 4.3 $link_outputs
set_output_delay {*}$core_edge -min 0.0 $link_outputs

# AHB-Lite slave and fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set_input_delay {*}$fabric_edge -max 4.5 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_edge -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# scan chains 0 to 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.25 * 40.0}] $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.25 * 40.0}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# scan chain 7
set_input_delay {*}$fabric_edge -max [expr {0.25 * 40.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max [expr {0.25 * 40.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# scan enable and test mode, which reach registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max [expr {0.25 * 40.0}] $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_input_delay {*}$fabric_edge -max [expr {0.25 * 40.0}] -add_delay $test_inputs
set_input_delay {*}$fabric_edge -min 0.0 -add_delay $test_inputs

# crossings between the clocks and the asynchronous reset

# Settings and status cross from core_clk registers through two-flop synchronizers and handshakes.
# Bound the path to the functional core period so that the data settles before it is taken.
# The bound starts at the registers, since scan_en, which has a budget against each clock, reaches
# both domains and is timed against the 40 ns period of its own clock instead.
set_max_delay 8.695 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Settings and status cross from fabric_clk registers in the same way, bounded to the functional core period.
set_max_delay 8.695 -ignore_clock_latency -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# core_rst_n is asserted asynchronously and released through the reset synchronizer, so bound it to the functional core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no clock to hold against.
set_false_path -hold -from [get_ports core_rst_n]
