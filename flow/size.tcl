# Downsizing on the routed block, after the routed repair

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

flow_open 6_3_eco

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

read_spef -corner slow $run_dir/6_3_eco_signoff/${design_top}_slow.spef
read_spef -corner fast $run_dir/6_3_eco_signoff/${design_top}_fast.spef

# Hold buffers, by the names that hold repair gives them
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Cells between a port and its first register, clock ports aside, from
# ports of the given directions
proc port_cone_cells {{directions {INPUT OUTPUT}}} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [get_clocks -quiet [$bterm getName]]] == 0
        && [lsearch -exact $directions [$bterm getIoType]] >= 0} {
      lappend nets [list $net [$bterm getIoType]]
    }
  }
  set cone [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net direction
      if {[dict exists $seen [$net getName],$direction]} {
        continue
      }
      dict set seen [$net getName],$direction 1
      set forward [expr {$direction eq "INPUT"}]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
          continue
        }
        dict set cone [$inst getName] $inst
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"
              && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend next [list $other_net $direction]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $cone]
}

# A driver sized up, one size at a time in its family, until the slowest
# edge at the given load pins is at most limit at slow. Returns 1 if it
# changed.
proc size_up_driver {driver pins limit} {
  if {[$driver isDoNotTouch] || ![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
    return 0
  }
  set from [[$driver getMaster] getName]
  while {1} {
    set slowest 0
    foreach pin $pins {
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    if {$slowest <= $limit} {
      break
    }
    set larger ""
    foreach candidate {2 4 8 16} {
      set master [[ord::get_db] findMaster $family$candidate]
      if {$candidate > $size && $master ne "NULL" && [lsearch -exact $::dont_use_cells $family$candidate] < 0} {
        set larger $master
        set size $candidate
        break
      }
    }
    if {$larger eq ""} {
      break
    }
    $driver swapMaster $larger
  }
  expr {[[$driver getMaster] getName] ne $from}
}

proc size_sta_pin {iterm} {
  get_pins [get_full_name [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# Drivers in the cones of the outputs, sized up where an edge at one of
# their loads is slower than port_output_max_slew at slow
proc size_output_cones {} {
  set sized {}
  foreach inst [port_cone_cells OUTPUT] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [size_sta_pin $load]
        }
      }
      set from [[$inst getMaster] getName]
      if {[llength $loads] > 0 && [size_up_driver $inst $loads $::port_output_max_slew]} {
        lappend sized "[$inst getName] $from to [[$inst getMaster] getName]"
      }
    }
  }
  return $sized
}

set routed [flow_cell_record]
set hold_before [hold_buffer_count]
set setup_before [sta::worst_slack -max -corner slow]

# The first round recovers power. The rerouted nets of the resized cells
# took 26 to 74 ps of setup slack in trials, so a second round repairs setup
# on the extracted wires where the first one ends under the floor.
set round 1
while {1} {
  set before [flow_cell_record]
  global_route -start_incremental
  if {$round == 1} {
    # The port cones keep their sizes, because the timing views lump each
    # port's net into one pin capacitance and a weak driver there moves the
    # views away from the routed block.
    set sized [size_output_cones]
    puts "size: [llength $sized] drivers in the outputs' cones sized up: [join $sized {; }]"
    set held {}
    foreach inst [port_cone_cells] {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    puts "size: [llength $held] cells in the port cones held at their sizes"
    repair_timing -recover_power 100 -setup_margin $size_recover_margin -max_utilization $max_utilization
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    # Smaller drivers give slower edges, and the sharper edges that
    # repair_design then restores at the SRAM inputs cost hold there.
    repair_design -slew_margin $drv_margin -cap_margin $drv_margin -max_utilization $max_utilization
    flow_buffer_macro_inputs slow $drv_margin
  } else {
    repair_timing -setup -setup_margin [expr {$size_setup_floor + 0.02}] -max_utilization $max_utilization
  }
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  detailed_placement
  check_placement -verbose

  lassign [flow_unroute_changed $before] changed nets
  puts "size: round $round, $changed cells new, moved or resized, $nets nets routed again"
  global_route -end_incremental -congestion_report_file $run_dir/6_4_congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/6_4_size_drc.rpt \
    -verbose 1
  check_antennas -report_file $run_dir/6_4_size_antenna.rpt

  flow_save 6_4_size 1
  write_verilog $run_dir/6_4_size.v
  flow_signoff_parasitics 6_4_size $run_dir/6_4_size.def

  set setup_slack [sta::worst_slack -max -corner slow]
  puts [format "size: round %d ends with %.3f ns of setup slack at slow" $round $setup_slack]
  if {$round == 2 || $setup_slack >= $size_setup_floor} {
    break
  }
  incr round
}

# What changed against the routed repair
set resized 0
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr added
  } elseif {[lindex [dict get $routed $name] 1] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set hold_after [hold_buffer_count]
puts [format "size: %d cells resized and %d added in %d rounds, hold buffers %d before and %d after, setup slack at slow %.3f ns before and %.3f ns after" \
  $resized $added $round $hold_before $hold_after $setup_before $setup_slack]

lassign [flow_markers $run_dir/6_4_size_drc.rpt] violations excess
puts "size: $violations router violations"
flow_record 6_4_size none [dict create drc $violations resized $resized hold_buffers $hold_after]

# The routed block keeps the setup floor, or no later stage starts from it.
if {$setup_slack < $size_setup_floor} {
  file delete $run_dir/6_4_size.odb
  error "setup slack [format %.3f $setup_slack] ns after sizing is below $size_setup_floor ns"
}
