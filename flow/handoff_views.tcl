# Hand-off views: abstract, netlist and parasitics

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(PNR_THREADS)

read_db $::env(VIEWS_SOURCE).odb

# abstract for the top floorplan
# Every layer is blocked over the whole die, so that the top needs no detail of the block. The
# writer blocks the pins as well, which a router that keeps to the obstructions can't reach, so each
# pin's own layer is cut back around it.
source flow/handoff_abstract.tcl
write_abstract_lef -bloat_occupied_layers $handoff/$::env(TOP).whole.lef
abstract_cut_pins $handoff/$::env(TOP).whole.lef $handoff/$::env(TOP).lef
file delete $handoff/$::env(TOP).whole.lef

# netlist as routed
write_verilog $handoff/$::env(TOP).v

# parasitics from the kit's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$::env(TOP).spef
