# Routed block at one corner for the clock reports, with the branch of each sink

proc fail {message} {
  puts "[file rootname [file tail [info script]]]: FAIL $message"
  exit 1
}

# A missing file would otherwise leave the timer with no parasitics or no
# clock and still print figures.
foreach name {PLATFORM_DIR SRAM_DIR CLOCK_CORNER FINAL_DEF FINAL_SPEF CLOCK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {FINAL_DEF FINAL_SPEF CLOCK_SDC} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
if {$::env(CLOCK_CORNER) ni {slow typ fast}} {
  fail "CLOCK_CORNER is '$::env(CLOCK_CORNER)', not slow, typ or fast"
}

source [file join [file dirname [info script]] open_routed.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

# Mean of early and late arrival, which leaves the derates out
proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e3 || abs($late) > 1e3} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_sram {cell} {
  return [expr {[get_property $cell ref_name] eq $::sram_master}]
}

# Clock gates above a clock pin, nearest first
proc clock_gates_above {pin} {
  set gates {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return $gates
    }
    set cell [get_cells -of_objects $driver]
    if {[lsearch -exact $::clock_gate_cells [get_property $cell ref_name]] >= 0} {
      lappend gates [get_full_name $cell]
      set input [get_pins -of_objects $cell -filter "name == CLK"]
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $input] != 1} {
      fail "clock path through [get_full_name $cell] has [llength $input] inputs"
    }
    set net [get_nets -of_objects $input]
  }
  fail "clock path deeper than 40 cells at [get_full_name $pin]"
}

proc gate_label {gate} {
  regsub {\.u_gate(\.u_gate)?$} $gate {} name
  return $name
}

# Branch of a clock pin: its root gate and its nearest leaf gate, "trunk"
# where no gate stands above it, "SRAM" for a macro's clock pin. Returns
# the root branch and the full branch.
proc clock_branch {pin} {
  if {[is_sram [get_cells -of_objects $pin]]} {
    return [list SRAM SRAM]
  }
  set root trunk
  set leaf ""
  foreach gate [clock_gates_above $pin] {
    if {[regexp -- $::root_clock_gate_pattern $gate]} {
      set root [gate_label $gate]
    } elseif {$leaf eq ""} {
      set leaf [gate_label $gate]
    }
  }
  if {$leaf eq ""} {
    return [list $root $root]
  }
  return [list $root "$root / $leaf"]
}

# Registers that take a macro's read data from its outputs, through the
# buffers that hold repair may have put between them
proc sram_capture_pins {sram} {
  set names [dict create]
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $sram -filter "direction == output"]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[get_property $load lib_pin_name] eq "D" && [string match *capture* $name]} {
        dict set names $name/CLK 1
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  return [lmap name [dict keys $names] {get_pins $name}]
}

proc sram_cells {} {
  return [get_cells -quiet -hierarchical -filter "ref_name == $::sram_master"]
}
