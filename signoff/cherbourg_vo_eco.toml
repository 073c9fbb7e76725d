# Cherbourg-VO sign-off configuration, release 2.1: a metal-only ECO on the
# routed database of release 2.0

include = ["signoff/cherbourg_vo.limits.toml", "signoff/cherbourg_vo.common.toml"]
name = "cherbourg_vo_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/src/build/syn/cherbourg_vo.v"
def = "build/pnr/metal/4_final.def"
gds = "build/pnr/metal/cherbourg_vo.gds"

# Only signal wiring on Metal1 to Metal5 may change. TopMetal1 and TopVia1
# carry nothing but the grid.
[frozen]
start = "build/pnr/main/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
  # the drop-seen flag, the spare flop nearest the buffer of
  # clknet_leaf_42_clk, which it joins as a new clock sink
  "spare_10_8_sdfrbpq_1_0",
]
reason = "spare_10_8_sdfrbpq_1_0 holds the drop-seen flag, a port register, so its clock pin leaves the tie and joins clknet_leaf_42_clk, an ungated leaf of the port registers' branch with six sinks, 14.9 um from its buffer"

# what the ECO may change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# at most 1% over release 2.0's 60.18 mW on the workload
[[goal]]
figure = "power_mw"
max = 60.8

# about 30 ps below release 2.0's +0.080 ns and +0.109 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.080
