# Cherbourg-VO sign-off configuration, release 1.1: the residual window as a
# functional ECO on the routed database of release 1.0

include = ["signoff/cherbourg_vo.limits.toml", "signoff/cherbourg_vo.common.toml"]
name = "cherbourg_vo_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/src/build/syn/cherbourg_vo.v"
def = "build/pnr/eco/7_final.def"
gds = "build/pnr/eco/cherbourg_vo.gds"

[frozen]
start = "build/pnr/main/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes the logic behind the register port and the residual memory only"

# what the ECO changed, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
