# Cherbourg-VO sign-off configuration, release 2.0: the next base layer,
# with the residual window of release 1.1 in the sources

include = ["signoff/cherbourg_vo.limits.toml", "signoff/cherbourg_vo.common.toml"]
design = "design.json"

[files]
synth = "build/syn/cherbourg_vo.v"
def = "build/pnr/main/7_final.def"
gds = "build/pnr/main/cherbourg_vo.gds"

# Workload power at typical, measured as release 1.1 measured it (95.0 mW
# there): the release's goal is 10% below it.
[[goal]]
figure = "power_mw"
max = 85.5
