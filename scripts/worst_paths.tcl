# The worst setup endpoints of a routed block at one corner, with the clock
# arrivals at both ends of each path. WORST_ENDPOINTS names a file of
# endpoints (one pin a line) to time instead of searching, so that two
# timers or two extractions can be read on the same paths.

source [file join [file dirname [info script]] open_routed.tcl]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 10}]
set label [expr {[info exists ::env(WORST_LABEL)] ? $::env(WORST_LABEL) : $corner}]

proc arrival {pin property} {
  if {$pin eq ""} {
    return "-"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [format %.3f $value]
}

# endpoints to time
if {[info exists ::env(WORST_ENDPOINTS)] && $::env(WORST_ENDPOINTS) ne ""} {
  set endpoints {}
  set file [open $::env(WORST_ENDPOINTS)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend endpoints [string trim $line]
    }
  }
  close $file
  if {[llength $endpoints] == 0} {
    fail "no endpoints in $::env(WORST_ENDPOINTS)"
  }
  set rows {}
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
    if {$path eq ""} {
      fail "no setup path to $endpoint"
    }
    lappend rows [list [$path slack] $endpoint [[[$path path] start_path] pin]]
  }
} else {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count [expr {$count * 20}] -endpoint_path_count 1 -sort_by_slack] {
    if {[$path check_role] ne "setup"} {
      continue
    }
    lappend rows [list [$path slack] [get_full_name [$path pin]] [[[$path path] start_path] pin]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# Launch is the late arrival at the startpoint's clock pin, capture the
# early one at the endpoint's, both derated as the check takes them.
puts "worst_paths $label: setup at corner $corner; times in ns"
puts [format "%8s %8s %8s %8s  %s  <-  %s" slack launch capture skew endpoint startpoint]
foreach row $rows {
  lassign $row slack endpoint start
  set start_name [get_full_name $start]
  set launch [arrival [owner_clock_pin $start] arrival_max_rise]
  set capture [arrival [owner_clock_pin [get_pins $endpoint]] arrival_min_rise]
  set skew [expr {$launch eq "-" || $capture eq "-" ? "-" : [format %.3f [expr {$capture - $launch}]]}]
  puts [format "%8.3f %8s %8s %8s  %s  <-  %s" [expr {$slack * 1e9}] $launch $capture $skew $endpoint $start_name]
}
