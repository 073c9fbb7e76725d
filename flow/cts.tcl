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

# Padding above the port registers' branch
# The processor top is balanced to release 1.1's mean clk arrival at the
# registers on port paths (R9). The lowest clock buffer above nearly all of
# them is found, and the single-load buffers straight above it, which only
# delay it, are taken out, up to port_branch_padding of them.
source [file join [file dirname [info script]] .. scripts port_registers.tcl]
set port_cells [dict create]
foreach name [port_register_cells] {
  dict set port_cells $name 1
}

proc clock_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::clock_gate_cells $master] >= 0} {
    return gate
  }
  if {$master eq $::cts_root_buffer || [lsearch -exact $::cts_buffers $master] >= 0} {
    return buffer
  }
  return sink
}

# Sinks and port registers below each clock cell, into ::clock_subtree
proc clock_subtree_count {net} {
  set sinks 0
  set ports 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [clock_cell_kind $inst]
    if {$kind eq "sink"} {
      incr sinks
      if {[dict exists $::port_cells [string map {\\ {}} [$inst getName]]]} {
        incr ports
      }
      continue
    }
    set output [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "X"}]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [clock_subtree_count [$output getNet]] below_sinks below_ports
    set ::clock_subtree([$inst getName]) [list $below_sinks $below_ports]
    incr sinks $below_sinks
    incr ports $below_ports
  }
  return [list $sinks $ports]
}

# Mean late arrival (slow) and early arrival (fast) at the port registers of clk
proc port_arrival_means {} {
  estimate_parasitics -placement
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[dict exists $::port_cells [get_full_name [$pin instance]]]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  format "late %.3f ns, early %.3f ns, %d registers" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $late]
}

array unset clock_subtree
lassign [clock_subtree_count [[$block findBTerm $clock_port] getNet]] clock_sinks clock_ports
# Down from the clock pin, into the buffer that holds 95% of them, while one does
set port_branch ""
set net [[$block findBTerm $clock_port] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [clock_cell_kind $inst] eq "buffer"
        && [lindex $clock_subtree([$inst getName]) 1] >= 0.95 * $clock_ports} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  set port_branch $next
  set net [[$next findITerm X] getNet]
}
if {$port_branch eq ""} {
  puts "clock: FAIL no clock buffer above 95% of the $clock_ports port registers"
  exit 1
}
puts "clock: port registers' branch [$port_branch getName], [lindex $clock_subtree([$port_branch getName]) 1] of $clock_ports port registers among [lindex $clock_subtree([$port_branch getName]) 0] sinks"
puts "clock: port registers before: [port_arrival_means]"
set padding {}
while {[llength $padding] < $port_branch_padding} {
  set input [$port_branch findITerm A]
  set input_net [$input getNet]
  set driver ""
  set loads 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [clock_cell_kind $driver] ne "buffer"} {
    break
  }
  set above [[$driver findITerm A] getNet]
  lappend padding "[$driver getName] ([[$driver getMaster] getName])"
  $input disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $input_net
  $input connect $above
}
puts "clock: [llength $padding] padding buffers taken out above the branch: [join $padding {, }]"
puts "clock: port registers after: [port_arrival_means]"

# SRAM read paths
# Read data goes straight from each macro into its capture registers, so the
# macro's clock pin must not be late against theirs. Each macro's arrivals
# and its worst read path are reported here.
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
  set read_paths [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -corner slow]
  set slack none
  if {[llength $read_paths] > 0} {
    set slack [format %.3f [expr {[[lindex $read_paths 0] slack] * 1e9}]]
  }
  if {[llength $capture_arrivals] > 0} {
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
    puts [format "clock: %s at %.3f ns, its %d capture registers at %.3f ns, read slack %s ns" \
      $name $clock_arrival [llength $capture_arrivals] $capture_mean $slack]
  } else {
    puts [format "clock: %s at %.3f ns, no register right at its outputs, read slack %s ns" $name $clock_arrival $slack]
  }
}

# Repair
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

flow_record 5_cts
flow_save 5_cts
