# Libraries and corners

set_thread_count $::env(PNR_THREADS)

set platform $::env(PLATFORM_DIR)
set sram_views $::env(SRAM_DIR)/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# slow for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_views/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_views/${macro}_fast_1p32V_m55C.lib
}
