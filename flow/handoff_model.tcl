# Timing model of one corner

set platform $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)/lib
set corner $::env(MODEL_CORNER)
set_thread_count $::env(PNR_THREADS)

# Load one corner alone: with several loaded, a model takes the slow corner's clock-to-output.
read_liberty $platform/lib/sg13g2_stdcell_$::env(MODEL_CELL_CORNER).lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_views/${macro}_$::env(MODEL_SRAM_CORNER).lib
}
read_db $::env(ROUTED).odb
# Read the parasitics first, since the port budgets take their reference register from the clock
# arrivals when the constraints are read.
read_spef $::env(HANDOFF_DIR)/$::env(TOP).spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) \
  $::env(HANDOFF_DIR)/$::env(TOP)_$corner.lib
puts "handoff: timing model of the $corner corner written"
