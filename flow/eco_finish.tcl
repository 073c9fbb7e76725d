# Functional ECO, last stage: fill, final views and the ECO's figures

source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1

flow_open 3_route
set block [ord::get_db_block]
set start [eco_read_cells $run_dir/start_cells.txt]

# Fill
# Decap cells break the kit's Metal1 rule M1.b next to some cells, so only plain
# fill is used.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
flow_save 4_final 1
write_verilog -remove_cells $fill_cells $run_dir/4_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $run_dir/4_final_power.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/4_final.spef
read_spef $run_dir/4_final.spef

# Routing completeness, as at the end of the main flow
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "finish: unrouted net [$net getName]"
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Cells added, removed and resized against the start, fill aside
set added 0
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[eco_is_fill $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } else {
    dict set kept $name 1
    if {[lindex [dict get $start $name] 0] ne [$master getName]} {
      incr resized
    }
  }
}
set removed {}
dict for {name entry} $start {
  set master [[ord::get_db] findMaster [lindex $entry 0]]
  if {![dict exists $kept $name] && ![eco_is_fill $master]} {
    lappend removed $name
  }
}

# Only the sweep removes cells of the start block.
if {[llength $removed] != [llength [eco_read_names $run_dir/swept_cells.txt]]} {
  error "eco: [llength $removed] cells of the start block are gone, but the sweep removed [llength [eco_read_names $run_dir/swept_cells.txt]]"
}
set figures [dict create cells_added $added cells_removed [llength $removed] cells_resized $resized \
  nets_rerouted [llength [eco_read_names $run_dir/rerouted_nets.txt]]]
set out [open $run_dir/eco.metrics w]
dict for {name value} $figures {
  puts $out "$name $value"
  puts "eco: $name $value"
}
close $out

eco_report_paths $run_dir/4_final.paths.rpt
flow_record 4_final none [dict create unrouted $unrouted]
