# Global routing, antenna protection of the SRAM pins and repair on routed wires

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

flow_open 5_cts

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [lsort [array names layer_adjustment]] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# SRAM antenna diodes
# The SRAM's abstract carries no antenna figures for wires that cross its
# edge, so a diode is placed beside each SRAM input and beside each gate
# that an SRAM output drives.
set diode [$db findMaster $antenna_cell]
set diodes 0
foreach sram [flow_sram_instances] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $sram} {
          lappend targets $load
        }
      }
    }
    # Tie nets are dont_touch and take their diodes with the mark lifted.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach target $targets {
      set inst [odb::dbInst_create $block $diode "antenna_[incr diodes]"]
      lassign [$target getAvgXY] found x y
      $inst setLocation $x [expr {$y - [$diode getHeight]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
    $net setDoNotTouch $kept
  }
}
puts "antenna: $diodes diodes beside the SRAM pins"
global_connect
detailed_placement
check_placement -verbose

global_route -congestion_iterations 50 -congestion_report_file $run_dir/6_1_congestion.rpt

# Repair with routed wire estimates
estimate_parasitics -global_routing
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Timing repair leaves weak buffers on side paths, and sign-off reads the
# slow corner on 12% more wire capacitance than this estimate, so the slew
# and load limits are met again with a margin in hand.
repair_design -slew_margin $drv_margin -cap_margin $drv_margin -max_utilization $max_utilization
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $run_dir/6_1_congestion_repair.rpt

repair_antennas $antenna_cell -iterations 3 -ratio_margin 20
check_placement -verbose

lassign [flow_markers $run_dir/6_1_congestion_repair.rpt] edges overflow
flow_record 6_1_global_route global_routing [dict create overflow $overflow]

# Detailed routing starts only from a design that nearly meets timing, so
# the database is not written otherwise.
set setup_slack [sta::worst_slack -max -corner slow]
if {$setup_slack < $route_setup_limit} {
  error "setup slack [format %.3f $setup_slack] ns at global route is below $route_setup_limit ns"
}

flow_save 6_1_global_route
