# Settings of the metal-only ECO stages, by stage
# They stand apart from flow/settings.tcl, whose hash every stage of the 2.0
# layout takes, so that a change here never rebuilds the released database.

# Spare assignment
# A gate takes a spare only where each net it joins has a pin within this
# Manhattan distance. Groups stand about 150 um apart, so every cell has
# several groups in reach.
set metal_spare_reach 250.0
set metal_reassign_passes 10

# Weight of the half perimeter of the net that a spare gate drives, against
# the nets into it. A weight of 4 moved the odometry counter's enable gate
# no nearer its sinks and lost 0.18 ns on that port path (release 2.1
# record), so the nets count alike.
set metal_output_weight 1.0

# Fan-out limit of the kit's cells, held on every net that the patch changes
set metal_fanout_limit 8

# Drop-seen flop
# A new flop takes an ungated leaf of the port registers' branch that
# clocks port registers and has fewer than this many sinks, and the unused
# spare flop nearest its buffer, no farther than the clock reach from the
# buffer's output pin. 60 um of clock wire is about 13 fF, which moves the
# leaf's arrival by a few ps.
set metal_leaf_sinks 8
set metal_clock_reach 60.0

# Scan
# The chain that takes a new flop: shortest is the core chain with the
# fewest flops, or a chain number. A link connection longer than the span
# is driven by a spare buf_2, so that neither the functional net of the flop
# before the link nor the new flop's own output carries the long wire.
set metal_scan_chain shortest
set metal_scan_buffer_span 100.0
