# Procedures of the functional ECO stages on the signed-off routed block

source [file join [file dirname [info script]] common.tcl]

set eco_start_db [setting_from_env FLOW_ECO_START build/pnr/main/7_final.odb]
set eco_patch_file [setting_from_env FLOW_ECO_PATCH build/eco/patch.txt]

# Repair margin at placement
# New flops can land hundreds of microns from their drivers where the rows
# are full, and the routed slack of such a path read up to 0.55 ns below its
# estimate at placement, so the paths that the ECO touched are repaired to
# 0.8 ns in hand.
set eco_setup_margin 0.8

# Spare cells
# Cells named spare_* are the stock of the metal-only ECO. They drive
# nothing by design, so the sweep would remove them, and this stage leaves
# them out of every change that it makes.
set eco_spare_pattern spare_*

proc eco_is_spare {name} {
  return [string match $::eco_spare_pattern $name]
}

proc eco_without_spares {names} {
  return [lsearch -all -inline -not -glob $names $::eco_spare_pattern]
}

# Placement of the start block, a line per instance, for the later stages
proc eco_write_cells {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  close $out
}

proc eco_read_cells {path} {
  set cells [dict create]
  set in [open $path r]
  while {[gets $in line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $cells
}

proc eco_is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [lsearch -exact $::fill_cells [$master getName]] >= 0}]
}

# Names of nets, one a line
proc eco_write_names {path names} {
  set out [open $path w]
  foreach name [lsort -unique $names] {
    puts $out $name
  }
  close $out
}

proc eco_read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set in [open $path r]
  set names [split [string trim [read $in]] "\n"]
  close $in
  return [lsearch -all -inline -not -exact $names ""]
}

# Cells that the ECO added, moved or resized against the start
proc eco_changed_cells {start} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[eco_is_fill $master]} {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start $name] || [dict get $start $name] ne [list [$master getName] $x $y [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc eco_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Every cell of the start block is held while the new ones are legalized
# and repaired. The repair moves neighbours of the buffers that it inserts
# unless they are locked, which dont_touch does not prevent.
proc eco_hold {start} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc eco_release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The new paths of the residual window, setup at the slow corner and hold at
# the fast one, one after another into one report
proc eco_report_paths {paths} {
  set macro u_memories.u_residual.u_macro
  set registers [get_cells -quiet {u_registers.*}]
  set address_hold [get_cells -quiet {u_reg_port.addr_hold*}]
  set capture [get_cells -quiet {u_memories.residual_capture*}]
  set read_data [get_cells -quiet {u_registers.rdata*}]
  set out [open $paths w]
  close $out
  foreach {title corner delay arguments} [list \
      "register port to the residual memory's address" slow max [list -from $address_hold -to [get_pins $macro/A_ADDR*]] \
      "any register to the residual memory's address" slow max [list -to [get_pins $macro/A_ADDR*]] \
      "register unit to the residual memory's chip enable" slow max [list -from $registers -to [get_pins $macro/A_MEN]] \
      "residual memory to the capture register" slow max [list -from [get_cells $macro] -to $capture] \
      "capture register to the read data register" slow max [list -from $capture -to $read_data] \
      "residual memory to the capture register, hold" fast min [list -from [get_cells $macro] -to $capture] \
      "capture register to the read data register, hold" fast min [list -from $capture -to $read_data]] {
    set out [open $paths a]
    puts $out "== $title ($corner corner)"
    close $out
    report_checks -path_delay $delay -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 3 {*}$arguments >> $paths
  }
}

# Sweep of start cells that drive nothing but diodes, in rounds
# The first round takes the cells on the nets that the patch touched, so a
# run with no change removes nothing, and logic that drove nothing already
# in the start block stays as signed off. Returns the removed cells and the
# input nets that they leave.
proc eco_keeps_driving {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        return 1
      }
    }
  }
  return 0
}

proc eco_sweep {start_cells touched_nets} {
  set block [ord::get_db_block]
  set start [eco_read_cells $start_cells]
  set swept {}
  set left_nets {}
  set candidates {}
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
  set candidates [lsort -unique $candidates]
  while {[llength $candidates] > 0} {
    set next_round {}
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [eco_is_spare [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [$master isBlock]
          || ![dict exists $start [$inst getName]] || [lsearch -exact $::clock_gate_cells [$master getName]] >= 0} {
        continue
      }
      if {[eco_keeps_driving $inst]} {
        continue
      }
      set inputs {}
      foreach net [eco_signal_nets $inst] {
        if {[$net getSigType] eq "CLOCK"} {
          set inputs {}
          break
        }
        lappend left_nets [$net getName]
        lappend inputs $net
      }
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          lappend next_round [[$iterm getInst] getName]
        }
      }
    }
    set candidates [lsort -unique $next_round]
  }
  return [list $swept $left_nets]
}
