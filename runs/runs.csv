date,run,netlist,cells,stage_reached,placed_wns_ns,wns_ns,tns_ns,hold_fast_ns,overflow,drc,cell_and_macro_area_um2,utilization,record
2026-12-22,standin,"stand-in netlist from outside the repository, to try the layout stages before the RTL existed; it decided nothing",142147,7_final,0.482,0.645,0.00,0.035,290,0,3161981,0.698,none
2026-12-22,trial-first,trial synthesis at four lanes,184793,6_1_global_route,-4.402,-8.159,-449.24,0.058,8,,4586714,0.735,runs/2026-12-22-first-full-size.rst
2026-12-22,trial,trial synthesis at four lanes,184793,7_final,0.499,0.364,0.00,0.045,8,0,4543658,0.728,runs/2026-12-22-first-full-size.rst
2026-12-22,lanes4,synthesis at four lanes before the lanes shared multipliers,233107,1_floorplan,,,,,,,,,runs/2026-12-22-lane-count.rst
2026-12-22,lanes1,synthesis at one lane before the lanes shared multipliers,171252,7_final,0.311,0.186,0.00,0.023,126,0,4079028,0.721,runs/2026-12-22-lane-count.rst
2026-12-22,one-lane,synthesis at one lane (the chosen count),111989,7_final,0.458,0.422,0.00,0.010,156,0,2980356,0.713,runs/2026-12-22-one-lane.rst
2026-12-22,signoff-1,synthesis at one lane with gated scan outputs (commit 051559c),111989,7_final,0.323,0.269,0.00,0.038,101,0,2977214,0.712,runs/2026-12-22-signoff.rst
2026-12-22,closure,synthesis at one lane with the frame and register gates (commit 2c535a3),112203,7_final,0.472,0.442,0.00,0.127,85,0,3066493,0.733,runs/2026-12-22-closure.rst
2026-12-22,eco-1.1-b,release 1.1 patch on the 1.0 routed block (commit b979409),139477,4_final,-0.061,0.217,0.00,0.104,,0,3073259,0.735,runs/2026-12-22-release-1.1.rst
2026-12-22,eco-1.1,release 1.1 patch on the 1.0 routed block (commit 36225e2),139569,4_final,-0.061,0.389,0.00,0.071,,0,3074117,0.735,runs/2026-12-22-release-1.1.rst
2026-12-23,ties-before,2.0 sources at eb67b78 with a tie cell for each constant pin and no spare cells,112781,7_final,0.344,0.275,0.00,0.118,135,0,3072025,0.735,runs/2026-12-23-spare-cells-and-ties.rst
2026-12-23,spares-ties,2.0 sources at eb67b78 with 154 spare groups and shared tie cells,112781,7_final,0.346,0.270,0.00,0.131,34,0,3003125,0.718,runs/2026-12-23-spare-cells-and-ties.rst
2026-12-23,release-2.0-df9324c,"first release run of the 2.0 sources, at df9324c from a clean checkout: leaf gates, clock tree, sizing, shared ties, spare cells; the abstract check failed",105595,7_final,0.302,0.200,0.00,0.121,152,0,2932972,0.701,runs/2026-12-23-release-2.0.rst
2026-12-23,release-2.0,"release 2.0 sources at dd18ad8 from a clean checkout: as df9324c, with the port registers' branch unpadded and slow edges in the outputs' cones sized up",105595,7_final,0.302,0.183,0.00,0.119,196,0,2940803,0.703,runs/2026-12-23-release-2.0.rst
2026-12-23,eco-2.1,"metal-only ECO of the 2.1 patch on the 2.0 database: 22 spare gates and 1 spare flop, 74 nets rerouted; setup misses on the odometry enable",105649,4_final,-,-0.353,-1.01,0.119,0,0,2940803,0.703,runs/2026-12-23-release-2.1.rst
2026-12-23,eco-2.1-release,"metal-only ECO of the 2.1 patch on the 2.0 database, third mapping (the odometry point keeps its repair inverter): 23 spare gates and 1 spare flop, 74 nets rerouted; sign-off setup +0.080 ns, hold +0.109 ns",105649,4_final,-,0.183,0.00,0.119,0,0,2940803,0.703,runs/2026-12-23-release-2.1.rst
2026-12-23,correlation-b,"3.0 sources at e9b9c6f, routed stages timed on sign-off's extraction, sizing floor 0.02 ns; the sizing stage stopped on the floor and the final stage was run by hand on its DEF; sign-off setup -0.355 ns in func_144",106535,6_4_size,-0.346,-0.356,-29.28,0.121,413,0,2945857,0.704,runs/2026-12-23-correlation.rst
2026-12-24,capture-delay,"3.0 sources at 8f9549d with a hold margin of 0.06 ns and a capture delay on the row and z multipliers' first-stage registers; 1,875 hold buffers; sign-off timing setup +0.070 ns in func_144 and hold +0.060 ns",125234,7_final,-0.346,0.069,0.00,0.093,390,0,2956825,0.707,runs/2026-12-24-hold-buffers-capture-delay.rst
2026-12-23,trial-144,"folded 2.1 sources at e9b9c6f synthesized and laid out against func_144 with the 2.0 clock tree script; the sizing stage stopped on the memory read captures (-0.353 ns on sign-off's extraction), no logic path under +0.03 ns",106546,6_3_eco,-,-0.350,-28.77,0.125,-,0,2945190,0.704,runs/2026-12-24-release-3.0.rst
2026-12-24,tree-3.0-first,"3.0 sources at fa853d3: SRAM clocks 0.7 ns early on purpose, routed stages on sign-off's extraction; sign-off passed all but the record check, setup +0.044 ns in func_144, 2,329 hold buffers",106535,7_final,-,0.043,0.00,0.126,-,0,2957263,0.707,runs/2026-12-24-release-3.0.rst
2026-12-24,release-3.0,"release 3.0 sources at 9c6a53d from a clean checkout (layout inputs of 278272e): SIGNOFF PASS, setup +0.070 ns in func_144 and +0.912 ns in func, hold +0.060 ns, 1,875 hold buffers, 60.57 mW",106535,7_final,-0.346,0.069,0.00,0.059,-,0,2956825,0.707,runs/2026-12-24-release-3.0.rst
2026-12-24,density-trial-4.0,"3.0 sources and settings on the 4.0 outline (c594aa8): no router violation, setup +0.038 ns in func_144 after sizing (-0.366 ns after routing), 2,601 hold buffers",106535,7_final,-0.344,0.038,0.00,0.107,56,0,2950101,0.784,runs/2026-12-24-release-4.0.rst
2026-12-24,trial-4.0-estimates,"4.0 with the layout tool's estimates from the kit's rules and routed setup repair (3cae63e): sign-off passed all but the skew goal (0.291 ns) and the record, setup +0.052 ns, 2,326 hold buffers",106535,7_final,-0.337,0.052,0.00,0.110,178,0,2957246,0.786,runs/2026-12-24-release-4.0.rst
2026-12-24,release-4.0,"release 4.0 sources at 9b0b85c from a clean checkout: SIGNOFF PASS, setup +0.060 ns in func_144 and +0.902 ns in func, hold +0.104 ns, skew 0.188 ns, 1,680 hold buffers, 59.68 mW, die 3,849,431 um2, cell area 2,080,797 um2",106535,7_final,-0.337,0.059,0.00,0.104,155,0,2946678,0.783,runs/2026-12-24-release-4.0.rst
2026-12-24,release-4.0-views-check,"release 4.0 sources rebuilt at 8de46e8 from a clean checkout, with the views check bounding the optimistic and pessimistic sides apart: the same DEF (9c451053...), SIGNOFF PASS with the same figures, every own check passed",106535,7_final,-0.337,0.059,0.00,0.104,155,0,2946678,0.783,runs/2026-12-24-release-4.0.rst
2026-12-25,first-layout-4.1,"4.1 RTL at 34c7b21 on the 4.0 settings: stopped at the sizing floor, setup -0.096 ns at slow on residual_capture[14], placed 750 um from its macro",107115,6_4_size,-0.546,-0.096,-0.10,0.100,429,0,2948973,0.784,runs/2026-12-25-release-4.1.rst
2026-12-25,release-4.1,"release 4.1 sources at bc768be from a clean checkout, checks of 83712e7: SIGNOFF OPEN (only the locked bench's four reset runs and what they stop), setup +0.051 ns in func_144 and +0.893 ns in func, hold +0.104 ns, skew 0.173 ns, 1,095 hold buffers, 59.12 mW, every own check passed",107115,7_final,-0.333,0.050,0.00,0.104,234,0,2941296,0.782,runs/2026-12-25-release-4.1.rst
2026-12-25,release-4.2,"release 4.2 sources at d578011 from a clean checkout, checks of 0bbba93: SIGNOFF PASS, setup +0.026 ns in func_144 and +0.868 ns in func, hold +0.100 ns, skew 0.207 ns, 1,587 hold buffers, 58.95 mW, every own check passed",107217,7_final,-0.336,0.026,0.00,0.100,179,0,2957602,0.786,runs/2026-12-25-release-4.2.rst
