# Cherbourg-VO sign-off configuration, release 4.0: the 144 MHz grade of
# release 3.0 on a 3.85 mm2 outline, signed off at 128 and 144 MHz

include = ["signoff/cherbourg_vo.limits.toml", "signoff/cherbourg_vo.common.toml"]
design = "design.json"

[files]
synth = "build/syn/cherbourg_vo.v"
def = "build/pnr/main/7_final.def"
gds = "build/pnr/main/cherbourg_vo.gds"

# Workload power at typical in func (128 MHz), measured as release 2.0
# measured it (60.18 mW there): the release's goal is 5% over it, for the
# sizing that 144 MHz needs.
[[goal]]
figure = "power_mw"
max = 63.2

# Clock skew at slow, sign-off's figure over the modes it times (the clock
# tree is the same in func and func_144): the release's goal for a tree
# rebuilt for balance.
[[goal]]
figure = "clock_skew_ns"
max = 0.25
