# Hand-off constraints of one mode, with every figure resolved

set top cherbourg_vo
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set constraints $::env(VIEWS_CONSTRAINTS)

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef

# All three corners are loaded, so that the budgets count from the register
# nearest the mean clock arrival at every corner, not at one alone.
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty -corner $corner $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
}
read_def $::env(VIEWS_DEF)
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/${top}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $constraints
write_sdc $out/logs/${top}_$mode.written.sdc

# Header, and the resolved commands
# With several corners loaded, the driving cells name the slow library,
# which a session at another corner does not have. The library is dropped,
# so that each session takes the cell from its own corner.
set source [open $out/logs/${top}_$mode.written.sdc]
set lines [split [read -nonewline $source] "\n"]
close $source

set target [open $out/${top}_$mode.sdc w]
puts $target "# Cherbourg-VO $mode mode, hand-off constraints"
puts $target "# Resolved from $constraints at commit $::env(VIEWS_COMMIT), on the routed"
puts $target "# block $::env(VIEWS_DEF_NAME) (SHA-256 $::env(VIEWS_DEF_SHA))."
puts $target "# Port budgets count from the register named by -reference_pin, which lies"
puts $target "# nearest the mean clock arrival at every corner. Stand-alone file, sources nothing."
set body 0
foreach line $lines {
  if {!$body && ![string match "#*" $line]} {
    set body 1
  }
  if {!$body} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[regexp {^\s*(source|read_sdc|include)\s} $line] || [string match "*at_mean_arrival*" $line]} {
    puts "write_views_sdc: FAIL the written constraints still load a file: $line"
    exit 1
  }
  puts $target $line
}
close $target
puts "write_views_sdc: $out/${top}_$mode.sdc from $constraints"
