# Metal-only ECO, routing of the changed nets in a scratch session

source [file join [file dirname [info script]] eco_common.tcl]

set route_options {}
if {[setting_from_env FLOW_ECO_METAL_HOOKS ""] ne ""} {
  source $::env(FLOW_ECO_METAL_HOOKS)
}

# The conversion of held nets below is reported to crash on a database read
# from the .odb, so this session reads the patched DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $run_dir/2_patch.def
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

set changed [eco_read_names $run_dir/changed_nets.txt]
if {[llength $changed] == 0} {
  error "eco: $run_dir/changed_nets.txt lists no net"
}
set changed_nets {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: changed net $name is not in the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: changed net $name still has wiring in the patched database"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    error "eco: changed net $name is a supply or special net"
  }
  lappend changed_nets $net
}

# Neighbours that may make way
# The release routed other nets over the spare cells' open pins, so a pin can
# be shut in by a Metal2 wire right over it. Nets with wires or vias on
# Metal1 and Metal2 within 0.5 um of a pin of a changed net stay free, and
# the router moves only those in its way. Clock nets stay held, as the clock
# tree is frozen.
set pin_reach 0.5
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_reach * $dbu)}]
set cell_size [expr {4 * $dbu}]
set pin_cells [dict create]
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $area x0 y0 x1 y1
    for {set gx [expr {$x0 / $cell_size}]} {$gx <= $x1 / $cell_size} {incr gx} {
      for {set gy [expr {$y0 / $cell_size}]} {$gy <= $y1 / $cell_size} {incr gy} {
        dict lappend pin_cells $gx,$gy $area
      }
    }
  }
}
set near_layers {}
foreach name {Metal1 Metal2} {
  lappend near_layers [[ord::get_db_tech] findLayer $name]
}

proc near_pin {x0 y0 x1 y1} {
  set size $::cell_size
  for {set gx [expr {$x0 / $size}]} {$gx <= $x1 / $size} {incr gx} {
    for {set gy [expr {$y0 / $size}]} {$gy <= $y1 / $size} {incr gy} {
      if {![dict exists $::pin_cells $gx,$gy]} {
        continue
      }
      foreach area [dict get $::pin_cells $gx,$gy] {
        lassign $area a0 b0 a1 b1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold every other net
# The router makes way by moving the wires of neighbouring nets and clock
# trunks, and neither FIXED wiring nor dont_touch keeps it from that. Each
# wire shape and via of a held net therefore becomes special wiring of the
# same net, which the router takes as fixed and keeps its spacing to. Only
# the wiring of the changed and free nets leaves this session, and
# scripts/eco_metal_splice.py puts it into the patched DEF.
set held {}
set free {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getSigType] ne "CLOCK"} {
    set near 0
    $shape_iterator begin $wire
    while {!$near && [$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer in $near_layers} {
        set near [near_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$near} {
      lappend free [$net getName]
      continue
    }
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
eco_write_names $run_dir/3_route_free_nets.txt $free
puts "eco: [llength $free] neighbours free to make way"
puts "eco: [llength $held] nets held, [llength $changed_nets] nets to route"

# Global and detailed route of the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set_nets_to_route $changed
file delete -force $run_dir/3_route_scratch_drc.rpt
global_route -guide_file $run_dir/3_route.guide -congestion_report_file $run_dir/3_route_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $run_dir/3_route_scratch_drc.rpt -verbose 1 {*}$route_options

# Antennas on the changed nets
# A violation is cured by a layer jump near the gate, in up to three rounds
# of bridges and a new detailed route. A diode is a base-layer cell, so
# what is left needs a spare buffer from the patch stage.
proc antenna_nets {names} {
  set found {}
  foreach name $names {
    if {[check_antennas -net $name] > 0} {
      lappend found $name
    }
  }
  return $found
}

set antenna_nets [antenna_nets $changed]
for {set round 1} {$round <= 3 && [llength $antenna_nets] > 0} {incr round} {
  puts "eco: [llength $antenna_nets] changed nets break the antenna rule, layer jumps round $round"
  # The command takes a diode cell, which -jumper_only leaves unused.
  repair_antennas $antenna_cell -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/3_route_scratch_drc.rpt -verbose 1 {*}$route_options
  set antenna_nets [antenna_nets $changed]
}
eco_write_names $run_dir/3_route_antenna_nets.txt $antenna_nets

if {[llength [$block getInsts]] != $cell_count} {
  error "eco: the router left [llength [$block getInsts]] cells, the patched database has $cell_count"
}
if {![file exists $run_dir/3_route_scratch_drc.rpt]} {
  error "eco: the router wrote no $run_dir/3_route_scratch_drc.rpt"
}
lassign [flow_markers $run_dir/3_route_scratch_drc.rpt] violations excess
puts "eco: $violations router violations against the held wiring"

# Release the held nets and write the changed ones
foreach net $held {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $run_dir/3_route_scratch.def

foreach name $antenna_nets {
  puts "eco: FAIL, $name breaks the antenna rule after layer jumps and needs a spare buffer"
}
if {[llength $antenna_nets] > 0} {
  error "eco: [llength $antenna_nets] changed nets need a spare buffer against the antenna rule"
}
