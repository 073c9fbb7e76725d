# Floorplan with its outline, rows, tracks, macros and pins

source [file join [file dirname [info script]] common.tcl]

flow_read_libraries
read_verilog $netlist_file
link_design $design_top
flow_read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[[ord::get_db] findLib sg13g2_stdcell] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline is derived from the synthesized area until RTL freeze, and
# fixed from then on.
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_height * $core_aspect}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um (%.3f mm2), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$die_width * $die_height > $die_area_goal} {
  error "die area [expr {$die_width * $die_height}] um2 is over the goal of $die_area_goal um2"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer [array names top_track] {
  lassign $top_track($layer) offset pitch
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# Macro roles
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set macros [flow_sram_instances]
if {[llength $macros] != 11} {
  error "expected 11 instances of $sram_master, found [llength $macros]"
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]

foreach role [array names macro_pattern] {
  set matches {}
  foreach inst $macros {
    set all_match 1
    foreach pattern $macro_pattern($role) {
      if {![regexp -- $pattern [$inst getName]]} {
        set all_match 0
      }
    }
    if {$all_match} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    error "macro role $role matches [llength $matches] instances: $matches"
  }
  set macro_of($role) [lindex $matches 0]
}

# Macro rows
# place_macro snaps each macro so that its pins meet the tracks, so the boxes
# for halos and pins are read back from the database, and the residual memory
# steps west until it lies inside the core.
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc placed_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set pitch [expr {$macro_width + $macro_spacing}]
set row_length [expr {[llength $macro_north_row] * $pitch - $macro_spacing}]
if {$row_length > $core_urx - $core_llx} {
  error "a macro row needs $row_length um, but the core is [expr {$core_urx - $core_llx}] um wide"
}

set north_y [snap [expr {$core_ury - $macro_height}] $core_lly $row_height]
if {$north_y + $macro_height > $core_ury} {
  set north_y [expr {$north_y - $row_height}]
}
set index 0
foreach role $macro_north_row {
  set x [snap [expr {$core_llx + $index * $pitch}] $core_llx $site_width]
  place_macro -macro_name $macro_of($role) -location [list $x $north_y] -orientation R0
  set macro_box($role) [placed_box $macro_of($role)]
  incr index
}
set index 0
foreach role $macro_south_row {
  set x [snap [expr {$core_llx + $index * $pitch}] $core_llx $site_width]
  place_macro -macro_name $macro_of($role) -location [list $x $core_lly] -orientation MX
  set macro_box($role) [placed_box $macro_of($role)]
  incr index
}

# Residual memory, east end of the middle band
set band_bottom [expr {$core_lly + $macro_height + $macro_halo}]
set band_top [expr {$north_y - $macro_halo}]
set residual_x [expr {floor(($core_urx - $macro_width - $core_llx) / $site_width) * $site_width + $core_llx}]
set residual_y [snap [expr {($band_bottom + $band_top - $macro_height) / 2}] $core_lly $row_height]
place_macro -macro_name $macro_of(residual) -location [list $residual_x $residual_y] -orientation R0
set macro_box(residual) [placed_box $macro_of(residual)]
while {[lindex $macro_box(residual) 2] > $core_urx} {
  set residual_x [expr {$residual_x - $site_width}]
  [$block findInst $macro_of(residual)] setPlacementStatus PLACED
  place_macro -macro_name $macro_of(residual) -location [list $residual_x $residual_y] -orientation R0
  set macro_box(residual) [placed_box $macro_of(residual)]
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Halos
# Rows are cut under each macro and its halo, and the halo is also a placement
# blockage, so that global placement spreads no cells into the channels. The
# halo is macro_halo in y, which covers every pin edge, and macro_side_halo
# in x.
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_halo -row_min_width $row_min_width
foreach role [array names macro_box] {
  lassign $macro_box($role) x1 y1 x2 y2
  set x1 [expr {max($core_llx, $x1 - $macro_side_halo)}]
  set y1 [expr {max($core_lly, $y1 - $macro_halo)}]
  set x2 [expr {min($core_urx, $x2 + $macro_side_halo)}]
  set y2 [expr {min($core_ury, $y2 + $macro_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Pins
# Each signal port keeps the side, order, layer and shape that it has in
# release 1.1's edge, which 2.0 and 3.0 kept (flow/edge_release_1.1.txt, the
# summary of that release's DEF written by scripts/check_edge.py). Its place
# comes from 4.0's macro places, measured from the feature that bounds its
# group on each edge:
# - west and east: the distance from the nearer end of the middle band, the
#   span between the pin-edge halos of the two rows;
# - north and south: the distance from the core's east edge, which must
#   leave the pin east of the halo of the row's point macro;
# - the core clock: the distance from the east edge of its channel.
# Each place is put on its layer's track. A port of the netlist that the
# summary lacks, or one that it holds and the netlist lacks, stops the stage,
# as do a pin off its free span and two pins of a side closer than two tracks.
set edge_summary [file join [file dirname [info script]] edge_release_1.1.txt]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set source [open $edge_summary]
array set edge_use {}
array set edge_shape {}
array set edge_place {}
array set edge_side {}
set edge_die {}
set edge_macros {}
while {[gets $source line] >= 0} {
  if {[regexp {^port (\S+) \S+ (\S+)$} $line -> name use]} {
    set edge_use($name) $use
  } elseif {[regexp {^shape (\S+) 1 LAYER (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x1 y1 x2 y2]} {
    set edge_shape($name) [list $layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {^place (\S+) 1 (-?\d+) (-?\d+) N$} $line -> name x y]} {
    set edge_place($name) [list $x $y]
  } elseif {[regexp {^order (\S+) \d+ (\S+)$} $line -> side name]} {
    set edge_side($name) $side
  } elseif {[regexp {^die (\d+) (\d+) (\d+) (\d+)$} $line -> x1 y1 x2 y2]} {
    set edge_die [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^macro (\S+) \S+ (-?\d+) (-?\d+) \S+$} $line -> name x y]} {
    lappend edge_macros [list [string map {\\ {}} $name] $x $y]
  }
}
close $source
if {[llength $edge_die] != 4 || [llength $edge_macros] != 11} {
  error "floorplan: $edge_summary lacks its die or its 11 macros"
}

# The features of release 1.1's edge, in microns: the macros' lower left
# corners, the middle band, the point macros' east edges and the clock's
# channel. Both outlines have the same margins.
proc edge_macro_origin {patterns} {
  set found {}
  foreach macro $::edge_macros {
    lassign $macro name x y
    set all_match 1
    foreach pattern $patterns {
      if {![regexp -- $pattern $name]} {
        set all_match 0
      }
    }
    if {$all_match} {
      lappend found [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros of $::edge_summary match $patterns"
  }
  return [lindex $found 0]
}
set old_die_width [expr {[lindex $edge_die 2] / double($dbu)}]
set old_die_height [expr {[lindex $edge_die 3] / double($dbu)}]
set old_band_bottom [expr {[lindex [edge_macro_origin $macro_pattern(point_s1)] 1] + $macro_height + $macro_halo}]
set old_band_top [expr {[lindex [edge_macro_origin $macro_pattern(point_s0)] 1] - $macro_halo}]
set old_clock_channel [lindex [edge_macro_origin $macro_pattern(track_b1_s3)] 0]

# The same features of this floorplan
set band_bottom [expr {[lindex $macro_box(point_s1) 3] + $macro_halo}]
set band_top [expr {[lindex $macro_box(point_s0) 1] - $macro_halo}]
set point_east(north) [lindex $macro_box(point_s0) 2]
set point_east(south) [lindex $macro_box(point_s1) 2]
set clock_channel [lindex $macro_box(track_b1_s3) 0]
set die_box [$block getDieArea]
set die_width [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]
set old_core_east [expr {$old_die_width - ($die_width - $core_urx)}]
lassign $macro_box(residual) residual_x1 residual_y1 residual_x2 residual_y2

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set placed 0
array set side_places {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists edge_shape($name)] || ![info exists edge_place($name)] || ![info exists edge_side($name)]} {
    error "floorplan: port $name has no pin in $edge_summary"
  }
  lassign $edge_shape($name) layer x1 y1 x2 y2
  lassign $edge_place($name) x y
  set side $edge_side($name)
  # the summary's shape is drawn about the pin's place
  set old_x [expr {($x + ($x1 + $x2) / 2.0) / $dbu}]
  set old_y [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]
  switch $side {
    west - east {
      if {$old_y < ($old_band_bottom + $old_band_top) / 2} {
        set new_y [expr {$band_bottom + $old_y - $old_band_bottom}]
      } else {
        set new_y [expr {$band_top - ($old_band_top - $old_y)}]
      }
      set new_y [on_track $new_y $track_pitch_y]
      set new_x [expr {$side eq "west" ? $old_x : $die_width - ($old_die_width - $old_x)}]
      set along $new_y
      if {$new_y < $band_bottom || $new_y > $band_top
          || ($side eq "east" && $new_y > $residual_y1 - $macro_halo && $new_y < $residual_y2 + $macro_halo)} {
        error "floorplan: pin $name at y $new_y um lies off the $side edge's free span"
      }
    }
    north - south {
      if {$name eq $clock_port} {
        set new_x [expr {$clock_channel - ($old_clock_channel - $old_x)}]
        set channel_west [lindex $macro_box(track_b0_s3) 2]
        if {$new_x <= $channel_west || $new_x >= $clock_channel} {
          error "floorplan: pin $name at x $new_x um lies outside its channel"
        }
      } else {
        set new_x [expr {$core_urx - ($old_core_east - $old_x)}]
        if {$new_x < $point_east($side) + $macro_side_halo || $new_x > $core_urx} {
          error "floorplan: pin $name at x $new_x um lies off the $side edge's free span"
        }
      }
      set new_x [on_track $new_x $track_pitch_x]
      set new_y [expr {$side eq "south" ? $old_y : $die_height - ($old_die_height - $old_y)}]
      set along $new_x
    }
    default {
      error "floorplan: port $name has no side in $edge_summary"
    }
  }
  lappend side_places($side) [list $along $name]
  place_pin -pin_name $name -layer $layer -location [list $new_x $new_y] \
    -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
  incr placed
}
foreach name [array names edge_use] {
  if {$edge_use($name) ni {POWER GROUND} && [$block findBTerm $name] eq "NULL"} {
    error "floorplan: $edge_summary holds port $name, which the netlist lacks"
  }
}
foreach side [lsort [array names side_places]] {
  set pitch [expr {$side in {west east} ? $track_pitch_y : $track_pitch_x}]
  set places [lsort -real -index 0 $side_places($side)]
  for {set index 1} {$index < [llength $places]} {incr index} {
    lassign [lindex $places [expr {$index - 1}]] first first_name
    lassign [lindex $places $index] second second_name
    if {$second - $first < 2 * $pitch - 1e-6} {
      error "floorplan: pins $first_name and $second_name on the $side edge are [expr {$second - $first}] um apart, under two tracks"
    }
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" [llength $places] $side \
    [lindex $places 0 0] [lindex $places end 0]]
}
puts "floorplan: $placed pins placed from the macro places"

# Spare cells
# Groups stand on a grid over the rows and are named by their column and
# row. They are placed here, ahead of the scan swap, so that every later step
# finds them by name, and the power grid's global connection reaches their
# supply pins as it does every other cell's. A grid point whose group would
# lie in a halo or off the rows moves to the nearest free place along its row
# or column, up to half a pitch, because dropping it would leave cells at the
# halo edges 160 um from a group. One with no place within that is left out.
proc constant_net {master_name pin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  set net [odb::dbNet_create $block "spare_constant_$pin"]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "tie_for_spares_$pin"]
  [$tie findITerm $pin] connect $net
  return $net
}

set low_net [constant_net sg13g2_tielo L_LO]
set high_net [constant_net sg13g2_tiehi L_HI]

set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set group_width 0
foreach cells $spare_rows {
  set width 0
  foreach master_name $cells {
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

proc group_fits {x y} {
  global row_spans spare_rows row_dbu group_width
  for {set index 0} {$index < [llength $spare_rows]} {incr index} {
    set row_y [expr {$y + $index * $row_dbu}]
    set covered 0
    if {[dict exists $row_spans $row_y]} {
      foreach span [dict get $row_spans $row_y] {
        lassign $span x1 x2
        if {$x >= $x1 && $x + $group_width <= $x2} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

proc row_orient {x y} {
  foreach span [dict get $::row_spans $y] {
    lassign $span x1 x2 orient
    if {$x >= $x1 && $x < $x2} {
      return $orient
    }
  }
  error "spare: no row at ($x, $y)"
}

set shift_limit [expr {round($spare_shift_limit * $dbu)}]
set shifts {{0 0 0}}
for {set step $row_dbu} {$step <= $shift_limit} {incr step $row_dbu} {
  lappend shifts [list $step 0 $step] [list $step 0 -$step]
}
for {set step $site_dbu} {$step <= $shift_limit} {incr step $site_dbu} {
  lappend shifts [list $step $step 0] [list $step -$step 0]
}
set shifts [lsort -integer -index 0 $shifts]

set llx_dbu [$core xMin]
set lly_dbu [$core yMin]
set pitch_x_dbu [expr {round($spare_pitch_x * $dbu)}]
set pitch_y_dbu [expr {round($spare_pitch_y * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_x_dbu - 0.5))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch_y_dbu - 0.5))}]
set groups 0
set moved 0
set left_out {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set grid_x [expr {$llx_dbu + ($column * 2 + 1) * $pitch_x_dbu / 2}]
    set grid_y [expr {$lly_dbu + ($row * 2 + 1) * $pitch_y_dbu / 2}]
    set x0 [expr {$llx_dbu + round(double($grid_x - $group_width / 2 - $llx_dbu) / $site_dbu) * $site_dbu}]
    set y0 [expr {$lly_dbu + round(double($grid_y - [llength $spare_rows] * $row_dbu / 2 - $lly_dbu) / $row_dbu) * $row_dbu}]
    set found 0
    foreach shift $shifts {
      lassign $shift distance dx dy
      if {[group_fits [expr {$x0 + $dx}] [expr {$y0 + $dy}]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend left_out "$column,$row"
      continue
    }
    if {$distance > 0} {
      incr moved
    }
    set y [expr {$y0 + $dy}]
    set counts [dict create]
    foreach cells $spare_rows {
      set x [expr {$x0 + $dx}]
      set orient [row_orient $x $y]
      foreach master_name $cells {
        set master [[ord::get_db] findMaster $master_name]
        set kind [regsub {^sg13g2_} $master_name {}]
        dict incr counts $kind
        set inst [odb::dbInst_create $block $master "${spare_prefix}${column}_${row}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] in $spare_high_pins} {
            $iterm connect $high_net
          } else {
            $iterm connect $low_net
          }
        }
        # Repair and buffer removal would take cells with open outputs away.
        $inst setDoNotTouch 1
        incr x [$master getWidth]
      }
      incr y $row_dbu
    }
    incr groups
  }
}
puts "spare: $groups groups on a grid of $columns by $rows, $moved moved off a halo, [llength $left_out] left out ($left_out)"

report_design_area
flow_save 1_floorplan 1
