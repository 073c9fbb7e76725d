# Functional ECO, first stage: the new logic into the routed block
# The patch file comes from scripts/eco_cones.py. New cells get a start place
# between their connections, new flops join the clock leaf of a register that
# shares their clock and a scan chain beside them, and logic of the start
# block that no longer drives anything is removed.

source [file join [file dirname [info script]] eco_common.tcl]

flow_read_libraries
read_db $eco_start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $run_dir
eco_write_cells $run_dir/start_cells.txt

remove_fillers

array set scan_twin $scan_flop_map
set touched {}
set new_insts {}

proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::new_insts $inst
  return $inst
}

proc find_inst {name} {
  if {[eco_is_spare $name]} {
    error "eco: the patch reconnects the spare cell $name, and only a metal-only ECO maps a change onto spares"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start block"
  }
  return $inst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Patch file
set refs [dict create]
set pending {}
set tie_count 0
set in [open $eco_patch_file r]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set kind [lindex $line 0]
  switch -- $kind {
    class {
      set nets {}
      foreach name [lindex $line 2] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: no net $name in the start block"
        }
        lappend nets $net
      }
      dict set refs [lindex $line 1] [list class $nets]
    }
    wire {
      dict set refs [lindex $line 1] [list wire [new_net "eco_net_[lindex $line 1]"]]
    }
    cell {
      lassign $line kind name master pins
      set inst [new_inst $master $name]
      foreach {pin ref} $pins {
        lappend pending [list $inst $pin $ref]
      }
    }
    flop {
      lassign $line kind name master pins peers
      if {![info exists scan_twin($master)]} {
        error "eco: no scan twin for $master ($name)"
      }
      set inst [new_inst $scan_twin($master) $name]
      foreach {pin ref} $pins {
        lappend pending [list $inst $pin $ref]
      }
      set flop_peers($name) [eco_without_spares $peers]
    }
    clock {
      lassign $line kind name peers
      set iterm [[find_inst $name] findITerm CLK]
      touch [$iterm getNet]
      $iterm disconnect
      set moved_peers($name) [eco_without_spares $peers]
    }
    connect {
      lassign $line kind name pin ref
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      lappend pending [list $inst $pin $ref]
    }
    port {
      # An output port takes its new function at the input of its port buffer.
      lassign $line kind name ref
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      set inst [$driver getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        error "eco: port $name is driven by [$inst getName], not by a port buffer"
      }
      set iterm [$inst findITerm A]
      touch [$iterm getNet]
      $iterm disconnect
      lappend pending [list $inst A $ref]
    }
    default {
      error "eco: cannot apply '$kind' lines: [string range $line 0 80]"
    }
  }
}
close $in
set added_logic [llength $new_insts]

# Wires and ties first, so that new cells find their neighbours
set class_pins {}
foreach item $pending {
  lassign $item inst pin ref
  set iterm [$inst findITerm $pin]
  if {$ref in {tie0 tie1}} {
    incr tie_count
    set tie [new_inst [expr {$ref eq "tie1" ? "sg13g2_tiehi" : "sg13g2_tielo"}] "eco_tie_$tie_count"]
    set net [new_net "eco_tie_net_$tie_count"]
    [$tie findITerm [expr {$ref eq "tie1" ? "L_HI" : "L_LO"}]] connect $net
    $iterm connect $net
    set tied($tie) $inst
    continue
  }
  lassign [dict get $refs $ref] type value
  if {$type eq "wire"} {
    $iterm connect $value
  } else {
    lappend class_pins [list $inst $iterm $value]
  }
}

# Start places: each new cell at the mean of its placed neighbours, in rounds
proc neighbour_places {inst placed} {
  set near {}
  set far {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set others [$net getITerms]
    foreach other $others {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed $cell]} {
        continue
      }
      set point [dict get $placed $cell]
      # A macro pin counts at its own place, four times over, because the
      # memories' read paths leave little time for wire.
      set weight 1
      if {[[$cell getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        set point [list $x $y]
        set weight 4
      }
      for {set copy 0} {$copy < $weight} {incr copy} {
        if {[llength $others] > 40} {
          lappend far $point
        } else {
          lappend near $point
        }
      }
    }
  }
  return [expr {[llength $near] > 0 ? $near : $far}]
}

proc place_rounds {rounds} {
  set placed [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} {
      dict set placed $inst [location $inst]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::new_insts {
      if {[info exists ::tied($inst)]} {
        continue
      }
      set points [neighbour_places $inst $placed]
      if {[llength $points] == 0} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set placed $inst [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
    }
  }
  return $placed
}

# Of the layout's nets that carry a signal, the one whose driver lies
# nearest, with a penalty where the net already has the fan-out limit.
proc nearest_net {nets point} {
  set best ""
  set best_cost 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [location [$driver getInst]] x y
    } elseif {[llength [$net getBTerms]] > 0} {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    } else {
      continue
    }
    set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {[llength [$net getITerms]] >= $::cts_cluster_size + 1} {
      set cost [expr {$cost + 200 * $::dbu}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best [lindex $nets 0]
  }
  return $best
}

set placed [place_rounds 8]
foreach item $class_pins {
  lassign $item inst iterm nets
  if {[dict exists $placed $inst]} {
    set point [dict get $placed $inst]
  } else {
    set point [location [[[lindex $nets 0] getFirstOutput] getInst]]
  }
  set net [nearest_net $nets $point]
  $iterm connect $net
  touch $net
}
set placed [place_rounds 8]

# New flops, and registers that change their clock: the clock leaf of a
# register on the same clock, nearest among
# those that share most of the name and have room under the fan-out limit.
# Where every such leaf is full, the leaf buffer nearest to the flop is
# copied, with the same input, as a new leaf beside it.
proc leaf_loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

set flops 0
set extra_leaves {}
set leaf_copies 0
foreach name [lsort [concat [array names flop_peers] [array names moved_peers]]] {
  set inst [$block findInst $name]
  set point [dict get $placed $inst]
  set peers [expr {[info exists flop_peers($name)] ? $flop_peers($name) : $moved_peers($name)}]
  set best ""
  set nearest ""
  set rank 0
  foreach peer $peers {
    set other [$block findInst $peer]
    if {$other eq "NULL"} {
      error "eco: clock peer $peer of $name is not in the start block"
    }
    set leaf [[$other findITerm CLK] getNet]
    lassign [location $other] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    set cost [expr {$distance + $rank * 20 * $dbu}]
    incr rank
    if {[leaf_loads $leaf] >= $cts_cluster_size} {
      continue
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  foreach entry $extra_leaves {
    lassign $entry leaf leaf_point source
    set distance [expr {abs([lindex $leaf_point 0] - [lindex $point 0]) + abs([lindex $leaf_point 1] - [lindex $point 1])}]
    if {$source eq [[[$nearest getFirstOutput] getInst] getName] && [leaf_loads $leaf] < $cts_cluster_size
        && ($best eq "" || $distance < $best_cost)} {
      set best $leaf
      set best_cost $distance
    }
  }
  if {$best eq ""} {
    set source [[$nearest getFirstOutput] getInst]
    incr leaf_copies
    set buffer [new_inst [[$source getMaster] getName] "eco_clkbuf_$leaf_copies"]
    set best [new_net "eco_clknet_$leaf_copies"]
    $best setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm A] getNet]
    [$buffer findITerm X] connect $best
    dict set placed $buffer $point
    lappend extra_leaves [list $best $point [$source getName]]
    touch [[$source findITerm A] getNet]
  }
  [$inst findITerm CLK] connect $best
  touch $best
  set clock_leaf($name) [$best getName]
  if {[info exists flop_peers($name)]} {
    incr flops
  } else {
    puts "eco: $name moves to clock leaf [$best getName]"
  }
}

# Scan: each new flop goes into one of the shortest chains of its domain,
# just ahead of the nearest flop there, and takes that flop's scan enable.
# Taking the nearest chain instead put the 55 flops of the residual window
# on a few chains and broke the chains' balance.
set scan_masters [dict values $scan_flop_map]
# A chain traced back from its scan output
proc chain_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
        set net [$iterm getNet]
      }
    }
  }
  error "eco: scan net [$net getName] is too deep"
}


set chain_members [dict create]
set chain_domain [dict create]
set flop_chain [dict create]
set old_report [open [file join [file dirname $eco_start_db] scan_chains.txt] r]
while {[gets $old_report line] >= 0} {
  lassign $line word chain domain
  set members {}
  set flop [chain_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {$flop ne ""} {
    lappend members $flop
    dict set flop_chain [$flop getName] $chain
    set flop [chain_driver [[$flop findITerm SCD] getNet]]
  }
  dict set chain_members $chain $members
  dict set chain_domain $chain $domain
}
close $old_report

proc shortest_chain_flop {point domain} {
  set shortest ""
  dict for {chain members} $::chain_members {
    if {[dict get $::chain_domain $chain] eq $domain
        && ($shortest eq "" || [llength $members] < [llength [dict get $::chain_members $shortest]])} {
      set shortest $chain
    }
  }
  set best ""
  foreach other [dict get $::chain_members $shortest] {
    if {[eco_is_spare [$other getName]]} {
      continue
    }
    lassign [location $other] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return [list $shortest $best]
}

foreach name [lsort [array names flop_peers]] {
  set inst [$block findInst $name]
  set peer [lindex $flop_peers($name) 0]
  if {![dict exists $flop_chain $peer]} {
    error "eco: clock peer $peer of $name is in no scan chain"
  }
  set domain [dict get $chain_domain [dict get $flop_chain $peer]]
  lassign [shortest_chain_flop [dict get $placed $inst] $domain] chain next
  set scan_data [$next findITerm SCD]
  set chain_net [$scan_data getNet]
  [$inst findITerm SCD] connect $chain_net
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  $scan_data disconnect
  $scan_data connect [[$inst findITerm Q] getNet]
  touch $chain_net
  touch [[$next findITerm SCE] getNet]
  dict lappend chain_members $chain $inst
  dict set flop_chain $name $chain
  puts "eco: $name on clock leaf $clock_leaf($name), in scan chain $chain ahead of [$next getName]"
}

# Sweep: logic that the patch left driving nothing, spare cells aside
lassign [eco_sweep $run_dir/start_cells.txt $touched] swept swept_inputs
foreach name $swept_inputs {
  lappend touched $name
}

# Touched nets left without a driver or a load lose their diodes and are removed
set removed_nets 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driven 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  if {!$driven || $loads == 0} {
    if {$driven && [llength [$net getITerms]] == 1} {
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# Start places, then the tie cells beside their pins
foreach inst $new_insts {
  if {[info exists tied($inst)]} {
    continue
  }
  if {![dict exists $placed $inst]} {
    error "eco: no place for [$inst getName], which has no placed neighbour"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach tie [array names tied] {
  lassign [location $tied($tie)] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}
global_connect

set old_report [open [file join [file dirname $eco_start_db] scan_chains.txt] r]
set report [open $run_dir/scan_chains.txt w]
while {[gets $old_report line] >= 0} {
  lassign $line word chain domain
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set chain_flops {}
  set flop [chain_driver $net]
  while {$flop ne ""} {
    lappend chain_flops $flop
    set flop [chain_driver [[$flop findITerm SCD] getNet]]
  }
  puts $report "chain $chain $domain [llength $chain_flops] [[lindex $chain_flops end] getName] [[lindex $chain_flops 0] getName]"
}
close $old_report
close $report

eco_write_names $run_dir/touched_nets.txt $touched
puts "eco: [expr {$added_logic - $flops}] logic cells and $flops flops added, $leaf_copies clock leaves copied, $tie_count tie cells, [llength $swept] cells swept, $removed_nets nets removed"
eco_write_names $run_dir/swept_cells.txt $swept

# The removed cells, as the exceptions of the sign-off's frozen placement
set out [open $run_dir/frozen_except.toml w]
puts $out "\[frozen\]"
puts $out "except = \["
foreach name [lsort $swept] {
  puts $out "  \"[string map {\\ \\\\} $name]\","
}
puts $out "\]"
close $out

flow_save 1_patch
