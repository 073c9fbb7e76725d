# Shared tie cells, for the detailed placement stage

proc tie_value {inst} {
  dict for {value cell} $::tie_cells {
    if {[[$inst getMaster] getName] eq [lindex $cell 0]} {
      return $value
    }
  }
  return ""
}

proc constant_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set value [tie_value $inst]
    if {$value ne ""} {
      set net [[$inst findITerm [lindex [dict get $::tie_cells $value] 1]] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc net_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [tie_value [$iterm getInst]] ne ""} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The load that an antenna diode of a tie net guards. The routing stage puts
# a diode beside each SRAM input, and legalization pushes it straight out of
# the halo, so it keeps the pin's x but not its y.
proc guarded_load {diode loads} {
  lassign [pin_place $diode] x y
  set macro_loads {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_loads $iterm
    }
  }
  set guarded ""
  set gap 1e9
  foreach iterm [expr {[llength $macro_loads] > 0 ? $macro_loads : $loads}] {
    lassign [pin_place $iterm] load_x load_y
    set distance [expr {[llength $macro_loads] > 0 ? abs($load_x - $x) : hypot($load_x - $x, $load_y - $y)}]
    if {$distance < $gap} {
      set gap $distance
      set guarded $iterm
    }
  }
  return $guarded
}

# Centre, farthest pin from it and half perimeter of a list of {iterm x y}
proc cluster_shape {loads} {
  set x_sum 0.0
  set y_sum 0.0
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  foreach load $loads {
    lassign $load iterm x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set x_centre [expr {$x_sum / [llength $loads]}]
  set y_centre [expr {$y_sum / [llength $loads]}]
  set farthest 0.0
  foreach load $loads {
    lassign $load iterm x y
    set farthest [expr {max($farthest, hypot($x - $x_centre, $y - $y_centre))}]
  }
  return [list $x_centre $y_centre $farthest [expr {$x_max - $x_min + $y_max - $y_min}]]
}

# Clusters are grown from the westmost load still free, taking its nearest
# free neighbours while the cluster keeps within the limits. Growing from a
# seed, rather than cutting the die in halves, keeps a spare group's pins
# together, which a cut through the group would split into many small ties.
proc tie_clusters {loads distance length} {
  set buckets [dict create]
  set order {}
  set index 0
  foreach load $loads {
    lassign $load iterm x y
    dict lappend buckets "[expr {int(floor($x / $distance))}] [expr {int(floor($y / $distance))}]" $index
    lappend order [list $x $index]
    incr index
  }
  set free [lrepeat [llength $loads] 1]
  set clusters {}
  foreach entry [lsort -real -index 0 $order] {
    set seed [lindex $entry 1]
    if {![lindex $free $seed]} {
      continue
    }
    lassign [lindex $loads $seed] iterm seed_x seed_y
    set column [expr {int(floor($seed_x / $distance))}]
    set row [expr {int(floor($seed_y / $distance))}]
    set near {}
    for {set i -2} {$i <= 2} {incr i} {
      for {set j -2} {$j <= 2} {incr j} {
        set key "[expr {$column + $i}] [expr {$row + $j}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          if {$other != $seed && [lindex $free $other]} {
            lassign [lindex $loads $other] iterm x y
            lappend near [list [expr {hypot($x - $seed_x, $y - $seed_y)}] $other]
          }
        }
      }
    }
    set members [list $seed]
    set cluster [list [lindex $loads $seed]]
    foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {3 * $::tie_max_loads}]] {
      if {[llength $members] == $::tie_max_loads} {
        break
      }
      set other [lindex $entry 1]
      set trial [concat $cluster [list [lindex $loads $other]]]
      lassign [cluster_shape $trial] x y farthest perimeter
      if {$farthest <= $distance && $perimeter <= $length} {
        lappend members $other
        set cluster $trial
      }
    }
    foreach member $members {
      lset free $member 0
    }
    lappend clusters $cluster
  }
  return $clusters
}

# The loads of the given constant nets get new tie cells, one for each
# cluster, at its centre, with the cluster held to this share of the limits.
# Spare cells share ties only among themselves, so that a metal-only fix
# that takes a spare never rewires a net of the logic. SRAM pins cluster
# apart too, along a stretch of the macro's edge shorter by the halo,
# because their tie stands beyond the halo and that gap counts in the net's
# length. The old ties and nets go, and the new nets are kept from repair.
# An antenna diode that routing put on a tie net is no load. It follows the
# pin that it guards onto that pin's new net.
proc share_ties {nets share} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set distance [expr {$::tie_max_distance * $share}]
  set length(logic) [expr {$::tie_max_length * $share}]
  set length(spare) $length(logic)
  set length(macro) [expr {$::tie_max_length * $share - $::macro_halo}]

  set loads [dict create]
  set diodes {}
  set old_ties {}
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} {
      error "ties: constant net [$net getName] reaches a port"
    }
    set tie [net_tie $net]
    lappend old_ties $tie
    set value [tie_value $tie]
    $net setDoNotTouch 0
    set net_loads {}
    set net_diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_diode $inst]} {
        lappend net_diodes $iterm
        continue
      }
      lappend net_loads $iterm
      if {[string match ${::spare_prefix}* [$inst getName]]} {
        set group spare
      } elseif {[[$inst getMaster] isBlock]} {
        set group macro
      } else {
        set group logic
      }
      dict lappend loads "$value $group" [list $iterm {*}[pin_place $iterm]]
    }
    foreach diode $net_diodes {
      lappend diodes [list $diode [guarded_load $diode $net_loads]]
    }
  }

  set made 0
  dict for {key group_loads} $loads {
    lassign $key value group
    lassign [dict get $::tie_cells $value] master_name pin
    set master [$db findMaster $master_name]
    foreach cluster [tie_clusters $group_loads $distance $length($group)] {
      while {[$block findInst "tie_${value}_$::tie_serial"] ne "NULL"} {
        incr ::tie_serial
      }
      set name "tie_${value}_$::tie_serial"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm $pin] connect $net
      lassign [cluster_shape $cluster] x y
      set x [expr {min(max(round($x * $dbu - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(round($y * $dbu - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      foreach load $cluster {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
      }
      $net setDoNotTouch 1
      incr made
    }
  }

  foreach entry $diodes {
    lassign $entry diode guarded
    if {$guarded eq ""} {
      continue
    }
    set net [$guarded getNet]
    $net setDoNotTouch 0
    $diode disconnect
    $diode connect $net
    $net setDoNotTouch 1
  }

  foreach tie $old_ties {
    set net [[$tie findITerm [lindex [dict get $::tie_cells [tie_value $tie]] 1]] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $made
}
set tie_serial 0

# Figures of the constant nets: tie cells, their largest load count, the
# farthest load pin from its tie cell (an SRAM pin apart, since the halo
# keeps its tie 40 um away) and the longest net by half perimeter. The nets
# that break a limit are returned too.
proc tie_figures {} {
  set ties 0
  set most_loads 0
  set farthest 0.0
  set farthest_macro 0.0
  set longest 0.0
  set failing {}
  foreach net [constant_nets] {
    set tie [net_tie $net]
    # Measured from the tie's own pin, as the spare check reads the DEF. Its
    # centre put one net of a 4.0 trial at 79.6 um here and 80.1 um there.
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie} {
        lassign [pin_place $iterm] tie_x tie_y
      }
    }
    set pins [list [list $tie $tie_x $tie_y]]
    set loads 0
    set net_farthest 0.0
    set net_farthest_macro 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie || [is_diode [$iterm getInst]]} {
        continue
      }
      incr loads
      lassign [pin_place $iterm] x y
      lappend pins [list $iterm $x $y]
      set gap [expr {hypot($x - $tie_x, $y - $tie_y)}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set net_farthest_macro [expr {max($net_farthest_macro, $gap)}]
      } else {
        set net_farthest [expr {max($net_farthest, $gap)}]
      }
    }
    set perimeter [lindex [cluster_shape $pins] 3]
    incr ties
    set most_loads [expr {max($most_loads, $loads)}]
    set farthest [expr {max($farthest, $net_farthest)}]
    set farthest_macro [expr {max($farthest_macro, $net_farthest_macro)}]
    set longest [expr {max($longest, $perimeter)}]
    if {$loads > $::tie_max_loads || $net_farthest > $::tie_max_distance
        || $net_farthest_macro > $::tie_max_distance + $::macro_halo || $perimeter > $::tie_max_length} {
      lappend failing $net
    }
  }
  return [list $ties $most_loads [format %.1f $farthest] [format %.1f $farthest_macro] [format %.1f $longest] $failing]
}
