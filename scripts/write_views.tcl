# Hand-off views of the routed block at one corner, one corner a session

set top cherbourg_vo
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
read_def $::env(VIEWS_DEF)
read_spef $out/${top}_$corner.spef

# The timing model would count the input driver into every arc, the clock's
# included, so the views are timed from the hand-off constraints without
# set_driving_cell.
set source [open $out/${top}_func.sdc]
set lines [split [read $source] "\n"]
close $source
set copy [open $out/logs/${top}_func_$corner.undriven.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $out/logs/${top}_func_$corner.undriven.sdc

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# Insertion delay at the registers, without the port drivers
set report [open $out/logs/clocks_$corner.txt w]
foreach clock {clk hk_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    # SRAMs count as memories, not macros, to the timer
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    puts "write_views: FAIL no register is clocked by $clock"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-6s %-7s %6d %8.3f %8.3f %8.3f" $corner $clock [expr {[llength $arrivals] / 2}] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $report

if {$corner eq "slow"} {
  write_abstract_lef $out/logs/$top.written.lef
  write_verilog -remove_cells $fill_cells $out/$top.v
}
