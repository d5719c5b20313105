# Picture of the tape-out layout, spare groups marked

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(ROUTE_DIR)/$::env(TOP).def

# mark every spare cell
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 1
    incr spares
  }
}
puts "image: $spares spare cells marked"
if {$spares == 0} {
  error "image: the layout holds no spare cells"
}

# Leave the supply straps and fill out so the signal wiring shows.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.0}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$::env(ROUTE_DIR)/$::env(TOP).png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
