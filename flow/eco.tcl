# ECO on the routed block: the last hold, slew and load repair

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

flow_open 6_2_route

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
read_spef -corner slow $run_dir/6_2_route_signoff/${design_top}_slow.spef
read_spef -corner fast $run_dir/6_2_route_signoff/${design_top}_fast.spef

# Places and masters before the repair, to find what it touched
set before [flow_cell_record]

# Setup comes first, to the floor that the sizing stage keeps, so that
# sizing needs no second round of repair. On a 4.0 trial a nand4_1 and a
# nor2_2 on 48 and 58 fF of routed wire took 1.45 ns of a solver path that
# global route had put at +0.05 ns. Hold buffers then go onto the repaired
# paths.
global_route -start_incremental
repair_timing -setup -setup_margin [expr {$size_setup_floor + 0.02}] -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
repair_design -slew_margin $drv_margin -cap_margin $drv_margin -max_utilization $max_utilization
flow_buffer_macro_inputs slow $drv_margin
detailed_placement
check_placement -verbose

lassign [flow_unroute_changed $before] changed nets
puts "eco: $changed cells new, moved or resized, $nets nets routed again"
global_route -end_incremental -congestion_report_file $run_dir/6_3_congestion.rpt

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $run_dir/6_3_eco_drc.rpt \
  -verbose 1

check_antennas -report_file $run_dir/6_3_eco_antenna.rpt
lassign [flow_markers $run_dir/6_3_eco_drc.rpt] violations excess
puts "eco: $violations router violations"

flow_save 6_3_eco 1
write_verilog $run_dir/6_3_eco.v

flow_signoff_parasitics 6_3_eco $run_dir/6_3_eco.def
flow_record 6_3_eco none [dict create drc $violations]
