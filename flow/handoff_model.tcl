# Timing model of one mode and corner

set platform $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)/lib
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set_thread_count $::env(PNR_THREADS)

# Load one corner alone: with several loaded, a model takes the slow corner's clock-to-output.
read_liberty $platform/lib/sg13g2_stdcell_$::env(MODEL_CELL_CORNER).lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_views/${macro}_$::env(MODEL_SRAM_CORNER).lib
}
read_db $::env(VIEWS_SOURCE).odb
# Read the parasitics first, since the port budgets take their reference register from the clock
# arrivals when the constraints are read.
read_spef $::env(HANDOFF_DIR)/$::env(TOP).spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set model $::env(MODEL_LIB)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $::env(TOP) $model
puts "handoff: timing model of $mode at the $corner corner written to $model"
