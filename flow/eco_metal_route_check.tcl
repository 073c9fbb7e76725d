# Metal-only ECO, routed database from the spliced DEF, and its checks

source [file join [file dirname [info script]] eco_common.tcl]

set wiring_check {}
if {[setting_from_env FLOW_ECO_METAL_HOOKS ""] ne ""} {
  source $::env(FLOW_ECO_METAL_HOOKS)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $run_dir/3_route_spliced.def
set block [ord::get_db_block]
write_def $run_dir/3_route.def

# Only the no-change run may come here with no changed net.
set changed [eco_read_names $run_dir/changed_nets.txt]
if {[llength $changed] == 0 && [setting_from_env FLOW_METAL_RUN ""] ne "unchanged"} {
  error "eco: $run_dir/changed_nets.txt lists no net"
}

# Design rules over the whole block
# The count is read from the report, so a report that is not written must
# not pass for a clean one.
set drc_report $run_dir/3_route_drc.rpt
file delete -force $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "eco: the rule check wrote no $drc_report"
}
lassign [flow_markers $drc_report] violations excess
puts "eco: $violations router violations"

# Opens and unrouted nets
set routed [design_is_routed -verbose]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco: unrouted net [$net getName]"
  }
}

# Dead ends and rings by metal alone, where the router has such a check
if {[llength $wiring_check] > 0} {
  set wiring_faults [{*}$wiring_check]
} else {
  set wiring_faults not_run
  puts "eco: no check of dead ends and rings in this router, opens checked alone"
}

# Antennas over the block, which the release passes, and on each net
# routed again
set block_antenna_nets [check_antennas -report_file $run_dir/3_route_antenna.rpt]
set antenna_nets 0
foreach name [concat $changed [eco_read_names $run_dir/3_route_moved_nets.txt]] {
  if {[check_antennas -net $name] > 0} {
    incr antenna_nets
    puts "eco: net $name breaks the antenna rule"
  }
}

set figures [dict create nets_changed [llength $changed] drc $violations unrouted $unrouted \
  routed $routed wiring_faults $wiring_faults antenna_nets $antenna_nets block_antenna_nets $block_antenna_nets]
set out [open $run_dir/3_route.metrics w]
dict for {name value} $figures {
  puts $out "$name $value"
  puts "eco: $name $value"
}
close $out

if {$violations > 0 || $unrouted > 0 || !$routed || ($wiring_faults ne "not_run" && $wiring_faults > 0)
    || $block_antenna_nets > 0} {
  error "eco: the routed ECO fails its checks: $violations violations, $unrouted unrouted nets,\
    routed $routed, $wiring_faults wiring faults, $block_antenna_nets nets over the antenna rule"
}
write_db $run_dir/3_route.odb
