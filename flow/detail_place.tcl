# Timing-driven placement, design repair and legalization

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ties.tcl]

flow_open 4_2_scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Inputs under case analysis get none from buffer_ports, so they are buffered one by one.
buffer_ports
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]] > 0} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_load [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [$first_load getName]]} {
    continue
  }
  set clean [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name input_buffer_$clean -net_name ${clean}_buffered
}

# Tie cells
# Synthesis ties the reset pin of every register without a reset to one
# cell, 14,344 loads over the whole die, and setup repair in release 1.0
# strung weak buffers along that constant net until one branch broke the
# slew limit at sign-off. The timing-driven placement runs with a tie cell
# beside each load, as in 1.0, because a net that joined the resets of eight
# registers would pull them together. The spare cells are dont_touch and keep
# the synthesized ties until then. The loads then share tie cells in
# clusters, and every tie net is marked dont_touch so that no repair buffers
# or merges it.
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
set own_ties 0
set constant_pins 0
foreach net [constant_nets] {
  $net setDoNotTouch 1
  incr own_ties
  incr constant_pins [expr {[llength [$net getITerms]] - 1}]
}

global_placement -incremental -timing_driven -density $place_density

set shared [share_ties [constant_nets] $tie_cluster_share]
puts "ties: $constant_pins constant pins on $own_ties tie cells, replaced by $shared shared ones"

# Port buffers beside their pins
# The placer pulls a port's buffer toward its loads, up to 800 um from the
# pin, and the timing view then lumps that wire into one pin capacitance, 20
# to 50 ps off the routed block. Each buffer is put back at its pin, so the
# long wire lies behind it and repair_design buffers it.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "ports: $moved port buffers moved beside their pins"

# SRAM capture registers beside their read data pins
# The macro's clock-to-output takes about 6.8 ns of the 6.94 ns period at
# slow, so a capture register that the placer pulls toward its loads misses
# setup on the wire. Each register that a read data pin drives alone, also
# through buffers or inverters that the timing-driven placement put in, is
# put just outside the pin edge's halo at the pin's x, with those cells.
proc sole_load {net driver} {
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $driver && [$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

set captures 0
foreach macro [flow_sram_instances] {
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set load [sole_load [$iterm getNet] $iterm]
    while {$load ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      set cell [$load getInst]
      lappend chain $cell
      set load ""
      foreach candidate [$cell getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set load [sole_load [$candidate getNet] $candidate]
        }
      }
    }
    if {$load eq "" || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    set register [$load getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y < $middle_y} {
      set y [expr {[$box yMin] - int(($macro_halo + 2.0) * $dbu) - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + int(($macro_halo + 2.0) * $dbu)}]
    }
    foreach cell [concat $chain [list $register]] {
      $cell setLocation $pin_x $y
      $cell setPlacementStatus PLACED
    }
    incr captures
  }
}
puts "sram: $captures capture registers moved beside their read data pins"

repair_design -max_utilization $max_utilization

# Root clock gates
# Each unit's root gate stands near the clock pin, so that the ungated trunk is
# short and every unit's subtree is built below its own gate.
set clock_pin [$block findBTerm $clock_port]
lassign [$clock_pin getFirstPinLocation] found clock_x clock_y
set sram [[ord::get_db] findMaster $sram_master]
set gate_y [expr {[[$block getCoreArea] yMin] + [$sram getHeight] + int(($macro_halo + 10.0) * $dbu)}]
set root_gates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] >= 0
      && [regexp -- $root_clock_gate_pattern [$inst getName]]} {
    lappend root_gates $inst
  }
}
set index 0
foreach inst $root_gates {
  set column [expr {$index % 4 - 2}]
  set row [expr {$index / 4}]
  $inst setLocation [expr {$clock_x + $column * int(8.0 * $dbu)}] [expr {$gate_y + $row * int(3.78 * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "clock: [llength $root_gates] root clock gates moved to the clock pin"

detailed_placement
optimize_mirroring

# Setup repair ahead of the clock tree
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

detailed_placement

# Tie nets that placement stretched
# Placement moves loads after their ties were shared, and legalization moves
# the ties, so the clusters of a net now over a limit are made again from
# the loads' new places, up to three times, each time to a smaller share of
# the limits.
set pass 0
set share $tie_cluster_share
while 1 {
  lassign [tie_figures] ties most_loads farthest farthest_macro longest failing
  puts "ties: $ties tie cells, at most $most_loads loads, farthest load $farthest um (SRAM pins $farthest_macro um), longest net $longest um, [llength $failing] nets over a limit"
  if {[llength $failing] == 0 || [incr pass] > 3} {
    break
  }
  share_ties $failing $share
  set share [expr {$share * 0.8}]
  detailed_placement
}
check_placement -verbose

flow_record 4_3_place_detail placement [dict create tie_cells $ties]
flow_save 4_3_place_detail 1
