# Fill, final database, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

flow_open 6_5_ties

# Fill
# Decap cells break the kit's Metal1 rule M1.b next to some cells, so only plain
# fill is used.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final views
flow_save 7_final 1
write_verilog -remove_cells $fill_cells $run_dir/7_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $run_dir/7_final_power.v

flow_signoff_parasitics 7_final $run_dir/7_final.def

# Static drop on each supply, fed from the TopMetal1 straps
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $run_dir/7_final_$net.ir.rpt
}

# Routing and supply completeness
# A signal net with two or more pins and no wire is unrouted; the supply
# check stops the stage on a supply pin that the grid does not reach.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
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

flow_record 7_final none [dict create unrouted $unrouted]
