# Procedures common to the layout stages

source [file join [file dirname [info script]] settings.tcl]

# Options that only the layout tool in use takes, from a file that the make
# include names. A hook file may also define flow_wire_model, which then
# follows every read of the platform's wire values.
set tree_options {}
if {[setting_from_env FLOW_HOOKS ""] ne ""} {
  source $::env(FLOW_HOOKS)
}

set_thread_count $thread_count

proc flow_read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc flow_sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# Constraints and wire models
# The scan enable is left free, so that shift paths get hold repair in the
# functional session. Its own paths to the scan flops and clock gates are
# static in functional use and are timed in the shift mode at sign-off, so
# the flow leaves them out. The SRAMs' clock pins get extra hold uncertainty
# because the fast corner's SRAM hold times are not met with the common margin.
proc flow_read_constraints {} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::sdc_func
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set sram_clock_pins {}
  foreach inst [flow_sram_instances] {
    lappend sram_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
  }
  if {[llength $sram_clock_pins] > 0} {
    set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $sram_clock_pins
  }
  source $::platform_dir/setRC.tcl
  if {[info procs flow_wire_model] ne ""} {
    flow_wire_model
  }
  set_dont_use $::dont_use_cells
}

proc flow_open {stage} {
  flow_read_libraries
  read_db $::run_dir/$stage.odb
  flow_read_constraints
}

proc flow_save {stage {with_def 0}} {
  write_db $::run_dir/$stage.odb
  if {$with_def} {
    write_def $::run_dir/$stage.def
  }
}

# Parasitics as sign-off extracts them
# The layout tool's own extractor reads about 3% more wire capacitance than
# sign-off's, cannot scale it by corner, and takes the via resistances that
# setRC.tcl wrote into the database (2 ohm a cut against the kit's 20). A
# routed stage therefore hands its DEF to sign-off's extractor in a session
# of its own and times on the slow and fast files that come back. The
# nominal file stands in for the stage's SPEF, for the reports at typical.
proc flow_signoff_parasitics {stage def} {
  set folder $::run_dir/${stage}_signoff
  file delete -force $folder
  file mkdir $folder
  set ::env(VIEWS_DIR) $folder
  set ::env(VIEWS_DEF) $def
  set ::env(PLATFORM_DIR) $::platform_dir
  set ::env(SRAM_DIR) $::sram_dir
  set started [clock seconds]
  exec {*}$::signoff_extractor -threads $::thread_count $::signoff_extraction_script \
    > $folder/parasitics.log 2>@1
  foreach corner {typ slow fast} {
    if {![file exists $folder/${::design_top}_$corner.spef]} {
      error "sign-off's extraction of $def wrote no $corner parasitics, see $folder/parasitics.log"
    }
  }
  file copy -force $folder/${::design_top}_typ.spef $::run_dir/$stage.spef
  read_spef -corner slow $folder/${::design_top}_slow.spef
  read_spef -corner fast $folder/${::design_top}_fast.spef
  # The port budgets count from the mean clock arrival at the registers, so
  # the constraints are read again on this extraction, as sign-off reads them.
  flow_read_constraints
  puts "flow: $stage timed on sign-off's extraction at slow and fast, [expr {[clock seconds] - $started}] s"
}

# Place and master of every cell, to find what a repair on the routed block
# touched
proc flow_cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $record
}

# Every net on a new, moved or resized cell loses its wires, so that the
# router takes it again. Returns the count of such cells and of their nets.
proc flow_unroute_changed {before} {
  set touched [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed [dict size $touched]]
}

# Markers of a router report: their count and the tracks over capacity
proc flow_markers {report} {
  set count 0
  set excess 0
  if {[file exists $report]} {
    set in [open $report r]
    while {[gets $in line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
      if {[regexp {congestion:(\d+)} $line match tracks]} {
        incr excess $tracks
      }
    }
    close $in
  }
  return [list $count $excess]
}

# Slack over limit at the pin with the least slew slack at one corner. The
# timer's own ratio takes the worst over every corner by slack, which is the
# fast corner's tighter limits, not the slow corner's larger slews.
proc flow_slew_headroom {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> limit slew slack]} {
      return [format %.3f [expr {$slack / $limit}]]
    }
  }
  error "no max slew check found at corner $corner"
}

# Figures of a stage, one "name value" pair a line, for the run table
proc flow_record {stage {parasitics placement} {extra {}}} {
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
      incr cell_count
    }
  }
  set figures [dict create \
    stage $stage \
    setup_wns_slow [format %.3f [sta::worst_slack -max -corner slow]] \
    setup_tns_slow [format %.2f [sta::total_negative_slack -max -corner slow]] \
    hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]] \
    hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]] \
    max_slew_headroom [flow_slew_headroom slow] \
    max_slew_violations [sta::max_slew_violation_count] \
    max_cap_violations [sta::max_capacitance_violation_count] \
    cells $cell_count \
    area_um2 [format %.0f $cell_area] \
    utilization [format %.3f [expr {$cell_area / $core_area}]]]
  if {$::flow_mode ne ""} {
    dict set figures mode $::flow_mode
  }
  set figures [dict merge $figures $extra]
  set out [open $::run_dir/$stage.metrics w]
  dict for {name value} $figures {
    puts $out "$name $value"
    puts "figure $name $value"
  }
  close $out
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::run_dir/$stage.setup.rpt
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $::run_dir/$stage.setup.rpt
  report_checks -path_delay min -corner fast -digits 3 > $::run_dir/$stage.hold.rpt
}

# SRAM inputs with little slew headroom
# A weak driver far from an SRAM input, on a net that repair_design leaves
# as it is, left the residual memory's A_ADDR[7] at 0.553 of 0.595 ns at
# slow, under the flow's tenth of headroom. Each SRAM input pin with less
# headroom than the repair margin gets a buffer beside it.
proc flow_buffer_macro_inputs {corner margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set added 0
  # The worst slew check is read again after each buffer, up to a bound.
  for {set round 0} {$round < 20} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -digits 4
    set text [sta::redirect_string_end]
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin_name limit slew slack]} {
        set found 1
        break
      }
    }
    if {!$found || $slack / $limit >= $margin / 100.0} {
      break
    }
    set parts [split $pin_name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      break
    }
    set iterm [$inst findITerm [lindex $parts end]]
    lassign [$iterm getAvgXY] ok x y
    set name [regsub -all {[^A-Za-z0-9_]} $pin_name _]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_input_$name -net_name macro_input_$name
    puts [format "flow: %s at %.3f of %.3f ns slew at %s, buffered beside the pin" $pin_name $slew $limit $corner]
    incr added
  }
  return $added
}
