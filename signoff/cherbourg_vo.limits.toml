# Cherbourg-VO sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# ceiling on synthesized cells, twice the planned 105,000
cells = 210000

[limits]
ir_drop_pct = 3.0

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks, functional mode at 128 MHz and the 144 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = "clk"
modes = ["func_144"]
period_ns = 6.944444
uncertainty_ns = [0.05, 0.208333]

[[timing.clock]]
name = "hk_clk"
modes = ["func", "func_144"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, both functional modes
[[timing.port]]
name = "trk_*"
modes = ["func", "func_144"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "odo_*"
modes = ["func", "func_144"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "res_*"
modes = ["func", "func_144"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "reg_*"
modes = ["func", "func_144"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15.0

# throughput on the workload run: the schedule at one lane for
# N = 512, H = 32, G = 3
[[goal]]
figure = "bench_frame_cycles"
max = 41977

# area derivative: a 3:2 outline of at most 3.85 mm2, about 69%
# starting utilization on the 3.0 netlist
[[goal]]
figure = "die_area_um2"
max = 3850000

# placed standard cells at most 1% over the 2,090,950 um2 of 3.0
[[goal]]
figure = "cell_area_um2"
max = 2112000
