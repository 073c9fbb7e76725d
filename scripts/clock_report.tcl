# Clock insertion delay and skew over every sink, SRAM clock pins included

source [file join [file dirname [info script]] clock_open.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

proc summary {label pins} {
  if {[llength $pins] == 0} {
    fail "no sinks in group $label"
  }
  set values [lmap pin $pins {mean_arrival $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-28s %7d %8.3f %8.3f %8.3f %8.3f" $label [llength $pins] $low $mean $high [expr {$high - $low}]]
}

puts "corner $corner; arrivals in ns from the clock port, mean of early and late"
puts [format "%-28s %7s %8s %8s %8s %8s" group sinks min mean max skew]
foreach clock {clk hk_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "the constraints define no clock $clock"
  }
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match "RM_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }

  # SRAM clock pins are no register sinks of the timer, so they are found by
  # the clock that reaches them
  set macros {}
  foreach pin [get_pins -hierarchical */A_CLK] {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] >= 0} {
      lappend macros $pin
    }
  }
  summary "$clock registers" $flops
  if {$clock eq "clk"} {
    set ports [dict create]
    foreach name [port_register_cells] {
      dict set ports $name 1
    }
    set port_flops [lmap pin $flops {expr {[dict exists $ports [get_full_name [$pin instance]]] ? $pin : [continue]}}]
    summary "$clock port registers" $port_flops
  }
  if {[llength $macros] > 0} {
    summary "$clock SRAM clock pins" $macros
    set capture [lsearch -all -inline -glob [lmap pin $flops {get_full_name $pin}] *capture*]
    if {[llength $capture] > 0} {
      summary "$clock capture registers" [get_pins $capture]
    }
  }
  summary "$clock all sinks" [concat $flops $macros]
}
