# Cherbourg-VO sign-off configuration, release 1.1: the residual window as a
# functional ECO on the routed database of release 1.0

# The ECO's first layout stage writes the list of the cells that it removed.
include = ["signoff/cherbourg_vo.limits.toml", "signoff/cherbourg_vo.common.toml", "build/pnr/eco/frozen_except.toml"]
name = "cherbourg_vo_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/src/build/syn/cherbourg_vo.v"
def = "build/pnr/eco/4_final.def"
gds = "build/pnr/eco/cherbourg_vo.gds"

# Everything that the ECO did not change stands where it stood in 1.0.
[frozen]
start = "build/pnr/main/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the old logic of the changed endpoints, which drives nothing in the new netlist, is removed"

# what the ECO changed, recorded without a bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
