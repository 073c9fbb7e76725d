# laypnr's own options, sourced by flow/common.tcl

# The tree builder aims the leaves at the slew of cts_max_slew at the slow
# corner instead of its own 84 ps, so that it can use smaller buffers.
set tree_options [list -max_slew $cts_max_slew]

# The SRAM clock pins' latency that flow/cts.tcl sets is built as skew.
lappend tree_options -latency_as_skew

# Estimates foretell the extraction from the kit's rules, the file that
# sign-off's extractor reads, instead of the platform's per-layer values. On
# the 4.0 outline those values read 0.029 pF where sign-off's extraction
# read 0.048 pF on a solver net in the dense east end, and the routed solver
# paths lost 0.3 to 0.4 ns that global route had not shown.
proc flow_wire_model {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}
