# Functional ECO, second stage: legalize the new cells and repair their nets
# Every cell of the start block is locked in place and kept as it is, so the
# repair can only size new cells and buffer nets that the patch touched.

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1

flow_open 1_patch
set block [ord::get_db_block]
set start [eco_read_cells $run_dir/start_cells.txt]

set held [eco_hold $start]
detailed_placement
check_placement -verbose

# Keep the start block as it is
set repairable [dict create]
foreach name [eco_read_names $run_dir/touched_nets.txt] {
  dict set repairable $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  } else {
    foreach net [eco_signal_nets $inst] {
      dict set repairable [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $repairable [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [dict size $repairable] nets open to repair"

estimate_parasitics -placement
repair_design -slew_margin $drv_margin -cap_margin $drv_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
eco_release $held

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

flow_save 2_place 1

# Timing of the new paths
estimate_parasitics -placement
eco_report_paths $run_dir/2_place.paths.rpt
flow_record 2_place none
