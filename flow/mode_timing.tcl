# The final block in another mode, on the final stage's parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

flow_open 7_final

read_spef -corner slow $run_dir/7_final_signoff/${design_top}_slow.spef
read_spef -corner fast $run_dir/7_final_signoff/${design_top}_fast.spef
flow_record 7_final_$flow_mode none
