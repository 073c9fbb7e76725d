# Paths from scan_en to the scan flops and clock gates in the shift mode, at one corner

source [file join [file dirname [info script]] clock_open.tcl]

set enable [get_ports scan_en]
set loads [get_pins -quiet -of_objects [get_nets -of_objects $enable] -filter "direction == input"]
if {[llength $loads] == 0} {
  fail "scan_en drives nothing in $::env(FINAL_DEF)"
}

# The port budget is the tester's settle window after a shift edge; every
# path from it must meet the next edge with setup and the same edge with hold.
set late [find_timing_paths -from $enable -path_delay max -group_path_count 1]
set early [find_timing_paths -from $enable -path_delay min -group_path_count 1]
if {[llength $late] == 0 || [llength $early] == 0} {
  fail "no timed path from scan_en: the shift constraints leave it untimed"
}

puts "corner $corner: paths from scan_en in the shift mode, ns"
foreach {label path} [list setup [lindex $late 0] hold [lindex $early 0]] {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-6s slack %8.3f  endpoint %s" $label $slack $endpoint]
}
report_checks -from $enable -path_delay max -digits 3
report_checks -from $enable -path_delay min -digits 3

set worst_setup [get_property [lindex $late 0] slack]
set worst_hold [get_property [lindex $early 0] slack]
if {$worst_setup < 0 || $worst_hold < 0} {
  fail "scan_en misses the shift clock: setup $worst_setup, hold $worst_hold ns"
}
