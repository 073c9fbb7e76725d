# laypnr's own options, sourced by flow/common.tcl

# The tree builder aims the leaves at the slew of cts_max_slew at the slow
# corner instead of its own 84 ps, so that it can use smaller buffers.
set tree_options [list -max_slew $cts_max_slew]

# The SRAM clock pins' latency that flow/cts.tcl sets is built as skew.
lappend tree_options -latency_as_skew
