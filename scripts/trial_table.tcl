# Setup endpoints of a layout stage at slow, by unit and register stage
#
# For each endpoint under TRIAL_BOUND ns of setup slack (default 0), the
# worst path into it, the clock arrivals at both ends, the slack of the
# stage before (paths into the startpoint register) and of the stage after
# (paths out of the endpoint register), and the cut that the logic needs
# once the skew that the path loses is brought down to TRIAL_SKEW ns
# (default 0.10); before the clock tree, clocks are ideal and no skew is
# lost. Macro pins count as their own stage. Written to
# TRIAL_TABLE; the stage is TRIAL_STAGE, read with the parasitics it saw
# or with those of TRIAL_SPEF.

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(TRIAL_STAGE)
set bound [expr {[info exists ::env(TRIAL_BOUND)] ? $::env(TRIAL_BOUND) : 0.0}]
set skew_goal [expr {[info exists ::env(TRIAL_SKEW)] ? $::env(TRIAL_SKEW) : 0.10}]

array set cell_corner {slow slow_1p08V_125C}
set corner_names {slow}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]

set ::clock_tree_built [expr {![string match 4_* $stage]}]
flow_open $stage
# functional use: scan shift off, as sign-off's functional modes take it
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(TRIAL_SPEF)]} {
  read_spef $::env(TRIAL_SPEF)
} elseif {[file exists $run_dir/$stage.spef]} {
  read_spef $run_dir/$stage.spef
} elseif {[string match 6_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 0} {
    return ""
  }
  set clocks [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  return [expr {[llength $clocks] ? [lindex $clocks 0] : ""}]
}

# unit and register stage of a pin: the hierarchy down to the register's
# own name, generate indices folded
proc unit_stage {pin_name} {
  set cell [join [lrange [split $pin_name /] 0 end-1] /]
  if {$cell eq ""} {
    return [list port $pin_name]
  }
  regsub {\$.*$} $cell {} cell
  set dot [string last . $cell]
  set unit [string range $cell 0 [expr {$dot - 1}]]
  set reg [string range $cell [expr {$dot + 1}] end]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  regsub -all {\[[0-9]+\]} $reg {} reg
  if {$unit eq ""} {
    set unit top
  }
  return [list $unit $reg]
}

# worst setup slack over the paths -to or -from the given pins, "" if none
proc worst_setup {direction pins} {
  set worst ""
  foreach pin $pins {
    foreach path [find_timing_paths $direction $pin -path_delay max -group_path_count 1] {
      if {[$path check_role] eq "setup" && ($worst eq "" || [$path slack] < $worst)} {
        set worst [$path slack]
      }
    }
  }
  return $worst
}

proc ns {value} {
  return [expr {$value eq "" ? "-" : [format %.3f [expr {$value * 1e9}]]}]
}

set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack] {
  if {[$path check_role] ne "setup"} {
    continue
  }
  set end_pin [$path pin]
  set start_pin [[[$path path] start_path] pin]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set launch_clock [clock_pin_of $start_pin]
  set capture_clock [clock_pin_of $end_pin]
  set launch [expr {$launch_clock eq "" ? "" : [get_property $launch_clock arrival_max_rise]}]
  set capture [expr {$capture_clock eq "" ? "" : [get_property $capture_clock arrival_min_rise]}]
  # skew the path loses: capture earlier than launch
  set lost 0.0
  if {$::clock_tree_built && $launch ne "" && $capture ne ""} {
    set lost [expr {max(0.0, $launch - $capture)}]
  }
  set slack [expr {[$path slack] * 1e9}]
  set cut [expr {max(0.0, -$slack - max(0.0, $lost - $skew_goal))}]
  # stage before: into the startpoint register's data pins
  set before ""
  set start_cell [get_cells -quiet -of_objects $start_pin]
  if {[llength $start_cell] && ![string match RM_* [get_property $start_cell ref_name]]} {
    set before [worst_setup -to [get_pins -quiet -of_objects $start_cell -filter "direction == input && is_clock == 0"]]
  }
  # stage after: out of the endpoint register
  set after ""
  set end_cell [get_cells -quiet -of_objects $end_pin]
  if {[llength $end_cell] && ![string match RM_* [get_property $end_cell ref_name]]} {
    set after [worst_setup -from [get_pins -quiet -of_objects $end_cell -filter "direction == output"]]
  }
  lassign [unit_stage $end_name] end_unit end_reg
  lassign [unit_stage $start_name] start_unit start_reg
  lappend rows [list $slack $end_unit $end_reg $start_unit $start_reg $lost $cut $before $after $end_name $start_name]
}

set out [open $::env(TRIAL_TABLE) w]
puts $out "# stage $stage, corner slow, period [get_property [get_clocks clk] period] ns; endpoints under $bound ns"
puts $out "# lost: launch clock late arrival less capture early arrival (ns, when positive)"
puts $out "# cut: what the logic needs once the path loses at most $skew_goal ns to skew"
puts $out [format "%-8s %-6s %-6s %-8s %-8s  %s  <-  %s" slack lost cut before after endpoint startpoint]
foreach row $rows {
  lassign $row slack eu er su sr lost cut before after end_name start_name
  puts $out [format "%8.3f %6.3f %6.3f %8s %8s  %s  <-  %s" $slack $lost $cut [ns $before] [ns $after] $end_name $start_name]
}
close $out

# summary by endpoint unit and register stage
set groups [dict create]
foreach row $rows {
  lassign $row slack eu er su sr lost cut before after
  set key "$eu $er <- $su $sr"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $lost $cut $before $after]
  }
  lassign [dict get $groups $key] n worst worst_lost worst_cut b a
  # stage before and after: the worst over the group's registers
  foreach var {b a} value [list $before $after] {
    if {$value ne "" && ([set $var] eq "" || $value < [set $var])} {
      set $var $value
    }
  }
  dict set groups $key [list [incr n] [expr {min($worst, $slack)}] [expr {max($worst_lost, $lost)}] \
    [expr {max($worst_cut, $cut)}] $b $a]
}
set out [open $::env(TRIAL_TABLE).summary w]
puts $out [format "%9s %8s %6s %6s %8s %8s  %s" endpoints worst lost cut before after "unit stage <- unit stage"]
set summary {}
dict for {key value} $groups {
  lappend summary [concat $value [list $key]]
}
foreach entry [lsort -real -index 1 $summary] {
  lassign $entry n worst lost cut before after key
  puts $out [format "%9d %8.3f %6.3f %6.3f %8s %8s  %s" $n $worst $lost $cut [ns $before] [ns $after] $key]
}
close $out
puts "trial_table: [llength $rows] endpoints under $bound ns at $stage"
