# Clock tree figures of one layout stage at one corner (CLOCK_STAGE, CLOCK_CORNER)

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_FIGURES) w]

# One corner alone, so that no figure mixes two
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_names [list $corner]
set corner_libs($corner) [list \
  $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib \
  $sram_dir/lib/${sram_master}_$sram_corner($corner).lib]

set ::clock_tree_built 1
flow_open $stage

# Parasitics as the stage itself last saw them
if {[file exists $run_dir/$stage.spef]} {
  read_spef $run_dir/$stage.spef
} elseif {[string match 6_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc figure {name value} {
  puts $::out "$name $value"
  puts "figure $name $value"
}

# Timing
figure setup_wns [format %.3f [sta::worst_slack -max]]
figure hold_wns [format %.3f [sta::worst_slack -min]]

# Tree structure
# Each sink's level is the number of cells between the clock port and it.
# Buffers, inverters and clock gates are followed, anything else is a sink.
set block [ord::get_db_block]
set tree_cells [dict create]
set sink_levels [dict create]
set gate_levels [dict create]
set nets [list [list [[$block findBTerm clk] getNet] 0 0]]
while {[llength $nets] > 0} {
  set next {}
  foreach item $nets {
    lassign $item net level gates
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
        dict set sink_levels [$inst getName] $level
        dict set gate_levels [$inst getName] $gates
        continue
      }
      dict incr tree_cells $master
      set is_gate [regexp {lgcp} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$level + 1}] [expr {$gates + $is_gate}]]
        }
      }
    }
  }
  set nets $next
}
set levels [dict values $sink_levels]
figure sinks [dict size $sink_levels]
figure levels_min [tcl::mathfunc::min {*}$levels]
figure levels_max [tcl::mathfunc::max {*}$levels]
figure levels_mean [format %.2f [expr {[tcl::mathop::+ {*}$levels] / double([llength $levels])}]]
set buffers 0
dict for {master count} $tree_cells {
  figure cells_$master $count
  if {![string match *lgcp* $master]} {
    incr buffers $count
  }
}
figure tree_buffers $buffers

# Buffers that hold repair added, by their names
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
figure hold_buffers $hold_buffers

# Arrivals at the registers, mean of early and late, SRAMs apart
set port_cells [dict create]
foreach name [port_register_cells] {
  dict set port_cells $name 1
}
set all_means {}
set port_means {}
set worst_sink_slew 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set name [get_full_name $cell]
  set mean [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_sink_slew} {
    set worst_sink_slew $slew
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  lappend all_means $mean
  if {[dict exists $port_cells $name]} {
    lappend port_means $mean
  }
}
figure arrival_min [format %.3f [tcl::mathfunc::min {*}$all_means]]
figure arrival_mean [format %.3f [expr {[tcl::mathop::+ {*}$all_means] / [llength $all_means]}]]
figure arrival_max [format %.3f [tcl::mathfunc::max {*}$all_means]]
figure skew [format %.3f [expr {[tcl::mathfunc::max {*}$all_means] - [tcl::mathfunc::min {*}$all_means]}]]
figure port_registers [llength $port_means]
figure port_arrival_mean [format %.3f [expr {[tcl::mathop::+ {*}$port_means] / [llength $port_means]}]]
figure sink_slew_max [format %.3f $worst_sink_slew]

# Slew at every pin of the tree, gate and buffer inputs included
set worst_tree_slew 0.0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_tree_slew} {
      set worst_tree_slew $slew
    }
  }
}
figure tree_slew_max [format %.3f $worst_tree_slew]
figure slew_headroom [flow_slew_headroom $corner]

# Power with the timer's default activity, by its groups
sta::redirect_string_begin
report_power -digits 4
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    set group [string tolower $group]
    figure power_${group}_mw [format %.2f [expr {$total * 1e3}]]
    if {$group eq "clock"} {
      figure power_clock_internal_mw [format %.2f [expr {$internal * 1e3}]]
      figure power_clock_switching_mw [format %.2f [expr {$switching * 1e3}]]
    }
  }
}
close $out
