# Metal-only ECO, timing of the paths through the rerouted nets in one mode

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
set mode [setting_from_env FLOW_ECO_MODE func]

# FLOW_SDC names the constraints of the mode, which are read as written,
# without the flow's changes to the scan enable.
flow_read_libraries
read_db $run_dir/4_final.odb
read_sdc $sdc_func
read_spef $run_dir/4_final.spef

set names [eco_read_names $run_dir/rerouted_nets.txt]
if {[llength $names] == 0} {
  error "eco: $run_dir/rerouted_nets.txt lists no net"
}

proc path_slack {net delay corner} {
  set ends [find_timing_paths -through $net -path_delay $delay -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return none
  }
  return [format %.3f $slack]
}

# Worst slack through each net
set table [open $run_dir/4_final_$mode.paths.txt w]
puts $table [format "%-60s %12s %12s" net setup_slow hold_fast]
set timed {}
set worst_setup ""
set worst_hold ""
set hold_misses {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "eco: rerouted net $name is not in the final database"
  }
  set setup [path_slack $net max slow]
  set hold [path_slack $net min fast]
  puts $table [format "%-60s %12s %12s" $name [slack_text $setup] [slack_text $hold]]
  if {$setup ne "" || $hold ne ""} {
    lappend timed $net
  }
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
  if {$hold ne "" && $hold < $hold_margin} {
    lappend hold_misses [list $name $hold]
  }
}
close $table

# Hold misses are mended by the patch stage with a spare buffer or by a
# longer route, since the ECO adds no cell.
foreach miss $hold_misses {
  lassign $miss name hold
  puts [format "eco: %s mode, hold %.3f ns at fast through %s, under the flow's %.2f ns: a spare buffer or a longer route" \
    $mode $hold $name $hold_margin]
}

# The worst paths in full
set report $run_dir/4_final_$mode.paths.rpt
if {[llength $timed] > 0} {
  report_checks -through $timed -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  report_checks -through $timed -path_delay min -corner fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
} else {
  close [open $report w]
}

set figures [dict create mode $mode nets [llength $names] nets_timed [llength $timed] \
  new_setup_slow [slack_text $worst_setup] new_hold_fast [slack_text $worst_hold] \
  new_hold_misses [llength $hold_misses] \
  setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]] \
  hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]]
set out [open $run_dir/4_final_$mode.metrics w]
dict for {name value} $figures {
  puts $out "$name $value"
  puts "eco: $name $value"
}
close $out
