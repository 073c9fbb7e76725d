# Skew on the worst paths and the hold buffers that clock spread costs, at one corner

source [file join [file dirname [info script]] clock_open.tcl]
set check $::env(CLOCK_CHECK)
set path_count [expr {[info exists ::env(CLOCK_PATHS)] ? $::env(CLOCK_PATHS) : 20}]
# Skew that a path may lose before it is flagged; none when not given
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : ""}]

if {$check ni {setup hold}} {
  fail "CLOCK_CHECK is '$check', not setup or hold"
}

# Branch of a sink: the clock gate whose output reaches it, or the root
proc branch_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return [get_full_name $net]
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match "sg13g2_*lgcp*" $cell]} {
      return [get_full_name [get_cells -of_objects $driver]]
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return other
    }
    set net [get_nets -of_objects $inputs]
  }
  fail "clock path deeper than 40 cells at [get_full_name $pin]"
}

proc branch_label {branch} {
  regsub {\.u_gate(\.u_gate)?$} $branch {} name
  return $name
}

set delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [lrange [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
if {[llength $paths] == 0} {
  fail "no $check paths"
}

# Path objects do not survive later queries, so their pins are taken first.
set ends [lmap path $paths {list [expr {[$path slack] * 1e9}] [$path pin] [[[$path path] start_path] pin]}]
set rows {}
foreach end $ends {
  lassign $end slack pin start
  set launch_pin [owner_clock_pin $start]
  lappend rows [list $slack [get_full_name $pin] \
    [expr {$launch_pin eq "" ? "" : [get_full_name $launch_pin]}] [owner_clock_pin $pin]]
}

# Skew is taken between the mean of early and late arrival at each clock pin
# (mean_arrival). The rest of the clock term is the early and late derate,
# less the common path credit, which no balancing removes. Skew at an SRAM
# clock pin is built on purpose, for the macro's read.
puts "corner $corner, $check: the worst $path_count paths over all groups; times in ns"
puts [format "%8s %8s %8s %8s %-6s  %-20s %-20s %s" slack launch capture skew flag "launch branch" "capture branch" endpoint]
set skew_sum 0.0
set over {}
set on_purpose 0
set skew_worst 0.0
set counted 0
set crossing 0
foreach row $rows {
  lassign $row slack endpoint launch_name capture_pin
  if {$launch_name eq "" || $capture_pin eq ""} {
    puts [format "%8.3f %8s %8s %8s %-6s  %-20s %-20s %s" $slack - - - "" port - $endpoint]
    continue
  }
  set launch_pin [get_pins $launch_name]
  set launch [mean_arrival $launch_pin]
  set capture [mean_arrival $capture_pin]
  # skew that works against the check: late capture for setup is a gain
  set skew [expr {$capture - $launch}]
  set cost [expr {$check eq "setup" ? -$skew : $skew}]
  set flag ""
  if {[is_sram [get_cells -of_objects $launch_pin]] || [is_sram [get_cells -of_objects $capture_pin]]} {
    set flag SRAM
    incr on_purpose
  } else {
    if {$skew_limit ne "" && $cost > $skew_limit} {
      set flag OVER
      lappend over $endpoint
    }
    set skew_sum [expr {$skew_sum + $cost}]
    set skew_worst [expr {max($skew_worst, $cost)}]
    incr counted
  }
  set launch_branch [branch_label [branch_of $launch_pin]]
  set capture_branch [branch_label [branch_of $capture_pin]]
  if {$launch_branch ne $capture_branch} {
    incr crossing
  }
  puts [format "%8.3f %8.3f %8.3f %8.3f %-6s  %-20s %-20s %s" $slack $launch $capture $skew $flag \
    $launch_branch $capture_branch $endpoint]
}
if {$counted > 0} {
  puts [format "%d register paths off the SRAMs, %d between branches; skew against the %s check: mean %.3f ns, worst %.3f ns" \
    $counted $crossing $check [expr {$skew_sum / $counted}] $skew_worst]
}
puts "$on_purpose paths start or end at an SRAM clock pin (flag SRAM), whose lead is built on purpose"
if {$skew_limit ne ""} {
  puts [format "%d paths lose more than %.3f ns to skew not built on purpose (flag OVER)" [llength $over] $skew_limit]
}

# Hold buffers: the delay cells and buffers that hold repair put ahead of a
# register, by the skew of the path that they pad. A path whose capture
# clock is later than its launch clock by more than the hold margin needs
# its buffers only because of that spread.
if {$check eq "hold"} {
  set spread_limit [expr {[info exists ::env(CLOCK_SPREAD_LIMIT)] ? $::env(CLOCK_SPREAD_LIMIT) : 0.1}]
  set buffers [get_cells -quiet hold*]
  set endpoints [dict create]
  foreach buffer $buffers {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]] > 0} {
        dict incr endpoints [get_full_name $load]
      }
    }
  }
  set by_spread 0
  set buffers_by_spread 0
  set pair_count [dict create]
  set pairs {}
  set from_ports 0
  dict for {endpoint count} $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min] 0]
    if {$path eq ""} {
      continue
    }
    set start [[[$path path] start_path] pin]
    set end [$path pin]
    set launch_pin [owner_clock_pin $start]
    set capture_pin [owner_clock_pin $end]
    if {$launch_pin ne "" && $capture_pin ne ""} {
      lappend pairs [list [get_full_name $launch_pin] [get_full_name $capture_pin]]
    } elseif {$capture_pin ne ""} {
      incr from_ports
    }
  }
  foreach pair $pairs {
    set launch_pin [get_pins [lindex $pair 0]]
    set capture_pin [get_pins [lindex $pair 1]]
    set skew [expr {[mean_arrival $capture_pin] - [mean_arrival $launch_pin]}]
    if {$skew > $spread_limit} {
      incr by_spread
      set pair "[branch_label [branch_of $launch_pin]] -> [branch_label [branch_of $capture_pin]]"
      dict incr pair_count $pair
    }
  }
  puts [format "hold buffers: %d cells named hold*, ending at %d register or macro inputs" [llength $buffers] [dict size $endpoints]]
  puts [format "of those inputs, %d have their worst hold path from an input port, %d from a register or macro" $from_ports [llength $pairs]]
  puts [format "and %d of the latter have a capture clock more than %.2f ns later than their launch clock, by branch:" $by_spread $spread_limit]
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $pair_count]] {
    puts [format "  %5d  %s" $count $pair]
  }
}

# Insertion delay by branch over every register clock pin that a clock
# reaches in this mode
set branch_pins [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {abs([get_property $pin arrival_max_rise]) > 1e3 || abs([get_property $pin arrival_min_rise]) > 1e3} {
    lappend unclocked [get_full_name $pin]
  } elseif {[string match "RM_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend branch_pins "SRAM clock pins" $pin
  } else {
    dict lappend branch_pins [branch_label [branch_of $pin]] $pin
  }
}
set spread_low 1e9
set spread_high -1e9
puts "insertion delay by branch, mean of early and late; times in ns"
puts [format "%-24s %7s %8s %8s %8s" branch sinks min mean max]
foreach label [lsort [dict keys $branch_pins]] {
  set values [lmap pin [dict get $branch_pins $label] {mean_arrival $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$label ni {hk_clk "SRAM clock pins"}} {
    set pins [dict get $branch_pins $label]
    if {$low < $spread_low} {
      set spread_low $low
      set earliest "[get_full_name [lindex $pins [lsearch -exact $values $low]]] ($label)"
    }
    if {$high > $spread_high} {
      set spread_high $high
      set latest "[get_full_name [lindex $pins [lsearch -exact $values $high]]] ($label)"
    }
  }
  if {[llength $values] >= 20 || ![string match "clockgate*" $label]} {
    puts [format "%-24s %7d %8.3f %8.3f %8.3f" $label [llength $values] $low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
  }
}
puts [format "clk registers over all branches: %.3f to %.3f ns, a spread of %.3f ns" $spread_low $spread_high [expr {$spread_high - $spread_low}]]
puts "earliest: $earliest"
puts "latest: $latest"
if {[llength $unclocked] > 0} {
  puts "[llength $unclocked] register clock pins have no clock arrival in this mode, such as [lindex $unclocked 0]"
}

if {[llength $over] > 0} {
  fail "[llength $over] of the $path_count worst $check paths lose more than $skew_limit ns to skew, such as [lindex $over 0]"
}
