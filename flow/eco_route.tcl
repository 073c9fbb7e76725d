# Functional ECO, third stage: route the changed nets again
# The incremental global route routes only the nets whose pins it sees change
# in this session, so every changed net is taken off its pins and put back
# before its wires are removed.

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1

flow_open 2_place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set start [eco_read_cells $run_dir/start_cells.txt]

set names [eco_read_names $run_dir/touched_nets.txt]
foreach inst [eco_changed_cells $start] {
  foreach net [eco_signal_nets $inst] {
    lappend names [$net getName]
  }
}

global_route -start_incremental
set rerouted {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
eco_write_names $run_dir/rerouted_nets.txt $rerouted
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $run_dir/3_congestion.rpt

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $run_dir/3_route_drc.rpt -verbose 1

# Long new nets can break the antenna rule: diodes and a new route, up to
# three times
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file $run_dir/3_route_antenna.rpt]
  if {$antenna_nets == 0} {
    break
  }
  puts "eco: $antenna_nets nets break the antenna rule, repair round $round"
  repair_antennas $antenna_cell -iterations 1
  global_connect
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/3_route_drc.rpt -verbose 1
}
lassign [flow_markers $run_dir/3_route_drc.rpt] violations excess
puts "eco: $violations router violations"

# The database is written ahead of extraction, which drops the router's patches.
flow_save 3_route
write_verilog $run_dir/3_route.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/3_route.spef
read_spef $run_dir/3_route.spef
flow_record 3_route none [dict create drc $violations antenna_nets [check_antennas] nets_rerouted [llength $rerouted]]
