# Lead of each SRAM's clock pin over its capture registers, at one corner

source [file join [file dirname [info script]] clock_open.tcl]
set lead_min [expr {[info exists ::env(MACRO_LEAD_MIN)] ? $::env(MACRO_LEAD_MIN) : $macro_clock_lead_min}]

set srams [sram_cells]
if {[llength $srams] == 0} {
  fail "no $sram_master in $::env(FINAL_DEF)"
}

puts "corner $corner: SRAM clock lead over the capture registers, mean of early and late arrival in ns"
puts [format "%-48s %8s %8s %8s %8s" macro clock capture registers lead]
set short {}
foreach sram $srams {
  set name [get_full_name $sram]
  set clock [mean_arrival [get_pins $name/A_CLK]]
  set captures [sram_capture_pins $sram]
  if {[llength $captures] == 0} {
    fail "$name has no capture register at its read data outputs"
  }
  set capture [mean [lmap pin $captures {mean_arrival $pin}]]
  set lead [expr {$capture - $clock}]
  puts [format "%-48s %8.3f %8.3f %8d %8.3f" $name $clock $capture [llength $captures] $lead]
  if {$lead < $lead_min} {
    lappend short $name
  }
}

# The lead is built for the read at slow and only reported at the other corners.
if {$corner eq "slow" && [llength $short] > 0} {
  fail "[llength $short] of [llength $srams] macros lead by less than $lead_min ns: [join $short {, }]"
}
puts "[llength $srams] macros, least lead required at slow $lead_min ns"
