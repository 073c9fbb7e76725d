# The flow's slack on sign-off's worst endpoints

source [file join [file dirname [info script]] common.tcl]

set endpoints_file $::env(CORRELATION_ENDPOINTS)
set out_file $::env(CORRELATION_FLOW)

# The final block and its parasitics, with the mode's constraints as
# sign-off reads them. The flow's own additions (the free scan enable and
# the SRAMs' hold uncertainty) are left out, since sign-off has neither.
flow_read_libraries
read_db $run_dir/7_final.odb
set ::clock_tree_built 1
read_spef -corner slow $run_dir/7_final_signoff/${design_top}_slow.spef
read_spef -corner fast $run_dir/7_final_signoff/${design_top}_fast.spef
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read once the extraction is in, as sign-off reads them.
read_sdc $sdc_func

proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return $ports
  }
  error "correlation: no pin or port $name"
}

set in [open $endpoints_file]
set out [open $out_file w]
set count 0
while {[gets $in line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] check corner endpoint
  set delay [dict get {setup max hold min} $check]
  set path [lindex [find_timing_paths -to [endpoint_object $endpoint] -path_delay $delay -scenes $corner] 0]
  if {$path eq ""} {
    error "correlation: no $check path to $endpoint at $corner"
  }
  puts $out [join [list $check $corner $endpoint [format %.4f [expr {[$path slack] * 1e9}]]] \t]
  incr count
}
close $in
close $out
if {$count == 0} {
  error "correlation: no endpoints in $endpoints_file"
}
puts "correlation: $count endpoints timed in the flow's timer"
