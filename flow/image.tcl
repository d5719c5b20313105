# Picture of the placed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(PLACE_DIR)/$::env(TOP).placed.def

# Leave the supply straps out so the cells and channels show.
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PLACE_DIR)/$::env(TOP).placed.png
