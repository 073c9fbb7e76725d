# Shared tie nets after post-route sizing, split again where they break the tie rule

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ties.tcl]

set ::clock_tree_built 1

flow_open 6_4_size

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Routed repair and sizing move and resize the loads of tie nets that were
# shared at placement, which can stretch a net past the rule (on 2.0, one load
# 42.3 um from its tie cell). Such nets get new tie cells from their loads'
# places, and only the nets of what moved are routed again.
lassign [tie_figures] ties most_loads farthest farthest_macro longest failing
puts "ties: after sizing $ties tie cells, at most $most_loads loads, farthest load $farthest um (SRAM pins $farthest_macro um), longest net $longest um, [llength $failing] nets over a limit"
set split_nets [llength $failing]
set violations 0

# As at placement, legalization can stretch a net that was just split, so
# the split is repeated up to three times, each time to a smaller share of
# the limits, before the changed nets are routed.
set antenna_before 0
set antenna_after 0
if {$split_nets > 0} {
  set antenna_before [check_antennas]
  set before [flow_cell_record]
  global_route -start_incremental
  set share $tie_cluster_share
  set pass 0
  while {[llength $failing] > 0 && [incr pass] <= 3} {
    foreach net $failing {
      puts "ties: [$net getName] is over a limit and is split, pass $pass"
    }
    share_ties $failing $share
    detailed_placement
    set share [expr {$share * 0.8}]
    lassign [tie_figures] ties most_loads farthest farthest_macro longest failing
  }
  check_placement -verbose

  lassign [flow_unroute_changed $before] changed nets
  puts "ties: $changed cells new, moved or resized, $nets nets routed again"
  global_route -end_incremental -congestion_report_file $run_dir/6_5_congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/6_5_ties_drc.rpt \
    -verbose 1
  lassign [flow_markers $run_dir/6_5_ties_drc.rpt] violations excess
  puts "ties: $violations router violations"
  set antenna_after [check_antennas -report_file $run_dir/6_5_ties_antenna.rpt]
  puts "ties: $antenna_after nets over the antenna rule, $antenna_before before the split"

  puts "ties: after the split $ties tie cells, at most $most_loads loads, farthest load $farthest um (SRAM pins $farthest_macro um), longest net $longest um, [llength $failing] nets over a limit"
  if {[llength $failing] > 0} {
    error "ties: [llength $failing] tie nets still break the tie rule, such as [[lindex $failing 0] getName]"
  }
  if {$antenna_after > $antenna_before} {
    error "ties: the split leaves [expr {$antenna_after - $antenna_before}] more nets over the antenna rule"
  }
}

flow_save 6_5_ties

set out [open $run_dir/6_5_ties.metrics w]
puts $out "stage 6_5_ties"
puts $out "tie_cells $ties"
puts $out "tie_nets_split $split_nets"
puts $out "drc $violations"
puts $out "antenna_nets $antenna_after"
close $out
