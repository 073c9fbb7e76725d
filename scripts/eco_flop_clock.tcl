# Clock of each flop that a metal-only ECO hangs on the tree, at one corner
# of a routed block: its leaf and the leaf's sinks, the flop's late and early
# arrival and slew at its clock pin, against the mean and spread of the port
# registers' clock pins (scripts/port_registers.tcl). ECO_CONNECTIONS names
# the assignment's connection list, whose "connect INST CLK NET" lines name
# the flops; PLATFORM_DIR, SRAM_DIR, CLOCK_CORNER, FINAL_DEF, FINAL_SPEF and
# CLOCK_SDC come from the environment as for scripts/open_routed.tcl.

source [file join [file dirname [info script]] open_routed.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

set flops {}
set file [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "connect" && [lindex $line 2] eq "CLK"} {
    lappend flops [list [lindex $line 1] [lindex $line 3]]
  }
}
close $file
if {[llength $flops] == 0} {
  fail "$::env(ECO_CONNECTIONS) connects no clock pin"
}

proc pin_figures {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max_rise]
  foreach value [list $late $early $slew] {
    if {![string is double -strict $value]} {
      fail "no clock arrival or slew at [get_full_name $pin]"
    }
  }
  return [list $late $early $slew]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ports [dict create]
foreach name [port_register_cells] {
  dict set ports $name 1
}
set port_late {}
set port_early {}
set port_slew {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[dict exists $ports [get_full_name [$pin instance]]]} {
    lassign [pin_figures $pin] late early slew
    lappend port_late $late
    lappend port_early $early
    lappend port_slew $slew
  }
}
if {[llength $port_late] == 0} {
  fail "no port register has a clock arrival"
}

puts [format "corner %s: %d port registers, late arrival mean %.4f ns (%.4f to %.4f), early mean %.4f ns, slew %.4f to %.4f ns" \
  $corner [llength $port_late] [mean $port_late] [tcl::mathfunc::min {*}$port_late] [tcl::mathfunc::max {*}$port_late] \
  [mean $port_early] [tcl::mathfunc::min {*}$port_slew] [tcl::mathfunc::max {*}$port_slew]]
foreach entry $flops {
  lassign $entry name leaf
  set pin [get_pins -quiet "$name/CLK"]
  if {[llength $pin] == 0} {
    fail "no clock pin $name/CLK"
  }
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] ne $leaf} {
    fail "$name/CLK is on [get_full_name $net], not on $leaf"
  }
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set ports_on_leaf 0
  foreach sink $sinks {
    incr ports_on_leaf [dict exists $ports [get_full_name [$sink instance]]]
  }
  lassign [pin_figures $pin] late early slew
  puts [format "corner %s: flop %s on %s (%d sinks, %d port registers): late %.4f ns (%+.4f against the mean), early %.4f ns (%+.4f), slew %.4f ns" \
    $corner $name $leaf [llength $sinks] $ports_on_leaf $late [expr {$late - [mean $port_late]}] \
    $early [expr {$early - [mean $port_early]}] $slew]
}
