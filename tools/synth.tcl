# Flat synthesis of cherbourg_vo at the slow corner (gatesyn tools/synth.tcl NAME=VALUE ..)

# arguments
array set arg {
  top cherbourg_vo
  lanes {}
  threads 4
  keep_units 0
}
foreach word $argv {
  lassign [split $word =] name value
  set arg($name) $value
}
foreach name {files out sdc platform sram} {
  if {![info exists arg($name)]} {
    error "synth.tcl needs $name=VALUE"
  }
}
set top $arg(top)
set out $arg(out)
file mkdir $out
set_thread_count $arg(threads)

# libraries: cells first, since the first Liberty sets the units
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
read_liberty $arg(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $arg(sram)/lib/${sram_master}_slow_1p08V_125C.lib
read_lef $arg(platform)/lef/sg13g2_tech.lef
read_lef $arg(platform)/lef/sg13g2_stdcell.lef
read_lef $arg(sram)/lef/$sram_master.lef

# The kit's latch clock gate with a test enable is the only gate the scan
# flow can hold open, so the plain one is barred.
set_dont_use sg13g2_lgcp_1

# sources
set list [open $arg(files)]
set files [split [string trim [read $list]] "\n"]
close $list
set parameters {}
if {$arg(lanes) ne ""} {
  lappend parameters -parameter LANES=$arg(lanes)
}
read_rtl -top $top {*}$parameters {*}$files

# Sign-off pairs registers by name with the RTL and cannot follow registers
# that synthesis joins or inverts, so every register is kept as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Enables shared by fewer than eight bits keep their multiplexer, since a gate
# costs about as much clock power as eight held flops.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
if {$arg(keep_units)} {
  set_keep_hierarchy -all
}

# constraints
# gatesyn turns a command that fails in the SDC into a warning (SDC-002). The
# constraints stop when a mode variable is missing, and here that would leave
# the core unclocked and the run passing, so the run stops instead.
read_sdc -read_dir /opt/signoff $arg(sdc)
foreach clock {clk hk_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "synth.tcl: the constraints define no clock $clock (see the SDC-002 warnings above)"
  }
}

synthesize -stages $out/hints

# results
write_netlist $out/$top.v
write_hints $out/hints
if {$arg(keep_units)} {
  write_netlist -flat -paths $out/$top.flat.v
}
write_register_record $out/$top.registers.tsv
report_cell_usage > $out/$top.cells.txt
report_results > $out/$top.results.txt
report_checks -path_count 10 > $out/$top.paths.txt
report_checks -path_count 2000 -format end > $out/$top.endpoints.txt
report_estimate > $out/$top.estimate.txt
