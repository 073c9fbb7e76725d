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

# The patch stage chose each new flop's clock leaf before legalization, and
# the placer can take a flop hundreds of microns from it, which broke the
# clock slew limit. A flop now farther than leaf_reach from its leaf buffer
# joins the nearest leaf of the same tree with room, or a copy of its leaf
# buffer beside it. The copy is fed from the nearest net with room at the
# level that feeds the leaves, so no clock net goes over the fan-out limit.
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {120 * $dbu}]
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
proc nearest_with_room {inst nets limit} {
  set best ""
  foreach net $nets {
    set reach [distance $inst [[$net getFirstOutput] getInst]]
    if {[loads $net] < $limit && ($best eq "" || $reach < $best_reach)} {
      set best $net
      set best_reach $reach
    }
  }
  return [list $best [expr {$best eq "" ? 0 : $best_reach}]]
}
set tree_leaves [dict create]
set tree_trunks [dict create]
set releafed 0
set leaf_copies 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [eco_is_spare [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set leaf [$clock getNet]
  set driver [[$leaf getFirstOutput] getInst]
  if {[distance $inst $driver] <= $leaf_reach} {
    continue
  }
  # The tree builder names a tree's nets clknet_leaf_N_ROOT and
  # clknet_N_N.._ROOT, where ROOT is the clock net at the tree's root.
  if {![regexp {^clknet_leaf_\d+(_.*)$} [$leaf getName] -> tree]} {
    error "eco: [$inst getName] is on [$leaf getName], which is no leaf of a clock tree"
  }
  if {![dict exists $tree_leaves $tree]} {
    dict set tree_leaves $tree {}
    dict set tree_trunks $tree {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[regexp {^clknet_leaf_\d+(_.*)$} $name -> root] && $root eq $tree} {
        dict lappend tree_leaves $tree $net
      } elseif {[regexp {^clknet_\d+(?:_\d+)*(?:__f)?(_.*)$} $name -> root] && $root eq $tree
                && [$net getFirstOutput] ne "NULL"} {
        dict lappend tree_trunks $tree $net
      }
    }
  }
  lassign [nearest_with_room $inst [dict get $tree_leaves $tree] $cts_cluster_size] best reach
  if {$best eq "" || $reach > $leaf_reach} {
    # Feed the copy from the level of the tree that feeds the leaves, so
    # that its flops keep their latency.
    set level_nets {}
    set level [lindex [split [[[$driver findITerm A] getNet] getName] _] 1]
    foreach net [dict get $tree_trunks $tree] {
      if {[lindex [split [$net getName] _] 1] eq $level} {
        lappend level_nets $net
      }
    }
    lassign [nearest_with_room $inst $level_nets $cts_cluster_size] feed
    if {$feed eq ""} {
      error "eco: no net at level $level of the clock tree $tree has room to feed a leaf for [$inst getName]"
    }
    incr leaf_copies
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_place_clkbuf_$leaf_copies"]
    set best [odb::dbNet_create $block "eco_place_clknet_$leaf_copies"]
    $best setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $best
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend tree_leaves $tree $best
  }
  $clock disconnect
  $clock connect $best
  incr releafed
}
puts "eco: $releafed new flops moved to a nearer clock leaf, $leaf_copies leaf buffers copied"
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
