# Static drop of the routed block at one corner and activity, with the kit's resistances

set top cherbourg_vo
set corner $::env(DROP_CORNER)
set activity $::env(DROP_ACTIVITY)
set out $::env(DROP_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set supply {slow 1.08 typ 1.2 fast 1.32}

# The layout is read from its DEF with the technology LEF. The flow's
# database holds the estimation resistances of set_layer_rc instead, ten
# times the kit's on Metal1, and gives a drop several times too high.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
read_def $::env(DROP_DEF)
read_spef $::env(DROP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(DROP_SDC)

# Activity
# Sign-off's power run leaves the workload's activity of every pin as a
# script. Without it the timer's default applies (0.1 transitions a cycle).
if {$activity ne "default"} {
  namespace eval ::so {}
  source $activity
}
report_power > $out/power_$corner.txt
set source [open $out/power_$corner.txt]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $source] -> watts
close $source

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/${net}_$corner.voltage.csv
}

# Worst instance pin of each net
set report [open $out/drop_$corner.txt w]
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply($corner) : 0.0}]
  set source [open $out/${net}_$corner.voltage.csv]
  gets $source
  set worst -1
  while {[gets $source line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $source
  set line [format "%s %s %.1f mW %.3f mV %.3f%% at %s" $corner $net [expr {$watts * 1e3}] \
    [expr {$worst * 1e3}] [expr {100 * $worst / $supply($corner)}] $where]
  puts $report $line
  puts "supply_drop: $line"
}
close $report
