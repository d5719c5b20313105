# Hand-off views: abstract, netlist and parasitics

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(PNR_THREADS)

read_db $::env(ROUTED).odb

# abstract for the top floorplan
write_abstract_lef -bloat_occupied_layers $handoff/$::env(TOP).lef

# netlist as routed
write_verilog $handoff/$::env(TOP).v

# parasitics from the kit's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$::env(TOP).spef
