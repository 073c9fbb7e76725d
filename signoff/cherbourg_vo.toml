# Cherbourg-VO sign-off configuration, release 1.0

include = ["signoff/cherbourg_vo.limits.toml", "signoff/cherbourg_vo.common.toml"]
design = "design.json"

[files]
synth = "build/syn/cherbourg_vo.v"
def = "build/pnr/main/7_final.def"
gds = "build/pnr/main/cherbourg_vo.gds"
