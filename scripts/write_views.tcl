# Hand-off views of the routed block at one corner, one corner a session

set top cherbourg_vo
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
read_def $::env(FINAL_DEF)

# The timing model would count the input driver into every arc, so the views
# are timed from a copy of the constraints without set_driving_cell.
set source [open $::env(VIEWS_SDC)]
set lines [split [read $source] "\n"]
close $source
set copy [open $out/$top.views.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy

set ::clock_tree_built 1
read_sdc $out/$top.views.sdc
set_propagated_clock [all_clocks]

# parasitics
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $out/$top.lef
  write_verilog $out/$top.v
}
