# Detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

flow_open 6_1_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $run_dir/6_2_route_drc.rpt \
  -verbose 1

check_antennas -report_file $run_dir/6_2_route_antenna.rpt
lassign [flow_markers $run_dir/6_2_route_drc.rpt] violations excess
puts "route: $violations violations"

flow_save 6_2_route 1
write_verilog $run_dir/6_2_route.v

flow_signoff_parasitics 6_2_route $run_dir/6_2_route.def
flow_record 6_2_route none [dict create drc $violations]
