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
read_spef $::env(FINAL_SPEF)

# Port budgets count from the mean clock arrival, so the constraints are read
# once the parasitics are in, as sign-off and the routed stages read them.
# Read before them, the reference register is chosen without the extraction,
# and on release 3.0 the two timers chose registers whose input hold budgets
# then differed by up to 43 ps.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

proc fail {message} {
  puts "[file rootname [file tail [info script]]]: FAIL $message"
  exit 1
}

# Clock pin of the register or macro that owns a pin, or "" for a port
# The SRAM has two clock pins, A_CLK and A_BIST_CLK, which no clock reaches,
# and the timers list them in either order. Take the one that a clock
# reaches, since the other reads an arrival of INF. Asking for a pin's clocks
# can free the timer's path objects (OpenROAD crashed on a path read after
# it), so callers take a path's pins first.
proc owner_clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} {
    return ""
  }
  set clocks [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  foreach clock_pin $clocks {
    if {[llength [get_property $clock_pin clocks]] > 0} {
      return $clock_pin
    }
  }
  return [lindex $clocks 0]
}
