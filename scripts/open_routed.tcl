# Routed block at one corner, for the clock reports (PLATFORM_DIR, SRAM_DIR,
# CLOCK_CORNER, FINAL_DEF, FINAL_SPEF and CLOCK_SDC from the environment)

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(CLOCK_CORNER)
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(FINAL_SPEF)

proc fail {message} {
  puts "[file rootname [file tail [info script]]]: FAIL $message"
  exit 1
}
