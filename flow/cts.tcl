# Clock tree and timing repair with propagated clocks

source [file join [file dirname [info script]] common.tcl]

flow_open 4_3_place_detail

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock gates
set root_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[regexp -- $root_clock_gate_pattern [$inst getName]]} {
    lappend root_gates $inst
  } else {
    lappend leaf_gates $inst
  }
}

# The tree builder pulls every clock gate toward its registers, which took
# the root gates of release 1.1 up to 1,300 um from the clock pin and left
# the trunk ungated across the die. The root gates are held where placement
# put them while the tree is built.
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}

# Leaf gates at the centre of their registers
set moved 0
foreach inst $leaf_gates {
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "clock: $moved leaf gates moved to the centre of their registers, [llength $root_gates] root gates held"
detailed_placement

# Memory clocks
# A read at 144 MHz misses by about 0.34 ns at slow before any wire, because
# the macro's clock-to-output takes most of the period. Each macro's clock
# pin is therefore built macro_clock_lead ahead of the tree, as skew on
# purpose. The latency is a target for the builder, which takes it out once
# the tree stands. The macro inputs give that time up, since the address
# and data pins have negative setup at slow.
set sram_clock_pins {}
foreach sram [flow_sram_instances] {
  lappend sram_clock_pins [get_pins [$sram getName]/A_CLK]
}
set_clock_latency [expr {-$macro_clock_lead}] $sram_clock_pins

# Tree
# The cells' fanout limit of 8 holds on clock nets too, so no cluster is larger.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -distance_between_buffers $cts_buffer_distance \
  {*}$tree_options
unset_clock_latency $sram_clock_pins
foreach inst $root_gates {
  $inst setPlacementStatus PLACED
}

# Root buffers beside the clock pins
# The builder puts a clock's root buffer at the middle of its loads, up to
# 430 um from the pin, and the timing views lump that wire into the pin, up
# to 15 ps off the routed block. Each root buffer moves to within 60 um of
# its pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {60 * $dbu}]
foreach port [list $clock_port $hk_clock_port] {
  set clock_pin [$block findBTerm $port]
  set root_buffer [[lindex [[$clock_pin getNet] getITerms] 0] getInst]
  set box [[lindex [$clock_pin getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$root_buffer getLocation] buffer_x buffer_y
  set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
  if {$distance > $reach} {
    set share [expr {double($reach) / $distance}]
    $root_buffer setLocation [expr {int($pin_x + ($buffer_x - $pin_x) * $share)}] \
      [expr {int($pin_y + ($buffer_y - $pin_y) * $share)}]
  }
  puts [format "clock: root buffer %s %.1f um from pin %s, moved to %.1f um" [$root_buffer getName] \
    [expr {double($distance) / $dbu}] $port [expr {double(min($distance, $reach)) / $dbu}]]
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it exists
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3

# Port registers
# They hang on the tree like every other register, and their mean arrival
# at each corner goes into the integration notes.
source [file join [file dirname [info script]] .. scripts port_registers.tcl]
set port_cells [dict create]
foreach name [port_register_cells] {
  dict set port_cells $name 1
}
set late {}
set early {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
puts [format "clock: port registers late %.3f ns at slow, early %.3f ns at fast, %d registers" \
  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $late]]

# Memory read paths
# Each macro's lead is taken against the mean late arrival of the registers
# at its read data outputs, and the stage stops on a lead under
# macro_clock_lead_min.
set short_leads 0
foreach sram [flow_sram_instances] {
  set name [$sram getName]
  set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set capture_arrivals {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set capture [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$capture findITerm CLK] ne "NULL"} {
        lappend capture_arrivals [get_property [get_pins [$capture getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {[llength $capture_arrivals] == 0} {
    puts "clock: FAIL $name has no register at its read data outputs"
    exit 1
  }
  set read_paths [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -corner slow]
  set slack none
  if {[llength $read_paths] > 0} {
    set slack [format %.3f [expr {[[lindex $read_paths 0] slack] * 1e9}]]
  }
  set capture_mean [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
  set lead [expr {$capture_mean - $clock_arrival}]
  puts [format "clock: %s at %.3f ns, its %d capture registers at %.3f ns, lead %.3f ns, read slack %s ns" \
    $name $clock_arrival [llength $capture_arrivals] $capture_mean $lead $slack]
  if {$lead < $macro_clock_lead_min} {
    incr short_leads
  }
}
if {$short_leads > 0} {
  puts "clock: FAIL $short_leads macros lead their capture registers by less than $macro_clock_lead_min ns"
  exit 1
}

# Repair
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

flow_record 5_cts
flow_save 5_cts
