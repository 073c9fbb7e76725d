# Metal-only ECO, last stage: final views of the routed block

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1

flow_open 3_route
set block [ord::get_db_block]

# Final views
# Every cell of the release stays, fill included, so nothing is placed. The
# database and the DEF are written ahead of extraction, which drops the
# router's patches.
flow_save 4_final 1
write_verilog -remove_cells $fill_cells $run_dir/4_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $run_dir/4_final_power.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/4_final.spef
read_spef $run_dir/4_final.spef

# Routing and supply completeness, as at the end of the main flow
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "finish: unrouted net [$net getName]"
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

flow_record 4_final none [dict create unrouted $unrouted]
