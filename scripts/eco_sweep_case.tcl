# The ECO's sweep on a small linked netlist, after one pin is taken off its
# net as a patch line would

source [file join [file dirname [info script]] .. flow eco_common.tcl]

flow_read_libraries
read_verilog $::env(ECO_SWEEP_NETLIST)
link_design $::env(ECO_SWEEP_TOP)
set block [ord::get_db_block]

file mkdir $run_dir
eco_write_cells $run_dir/sweep_start_cells.txt

lassign $::env(ECO_SWEEP_DISCONNECT) name pin
set iterm [[$block findInst $name] findITerm $pin]
set touched [list [[$iterm getNet] getName]]
$iterm disconnect

lassign [eco_sweep $run_dir/sweep_start_cells.txt $touched] swept left_nets
eco_write_names $run_dir/sweep_swept.txt $swept
set spares 0
foreach inst [$block getInsts] {
  if {[eco_is_spare [$inst getName]]} {
    incr spares
  }
}
puts "eco: [llength $swept] cells swept, $spares spare cells left"
