# Cherbourg-VO

Cherbourg-VO is the visual odometry pose estimator of the rover navigation
processor. For each stereo frame it takes up to 512 matched tracks and one
wheel odometry record, triangulates the previous frame's points, scores
random three-point motion hypotheses against every track, refines the best
one by Gauss-Newton with the wheel odometry as a prior, and sends the pose
and the wheel slip out as eight 32-bit words. The register port also reads
the residual memory through a window (interface specification, section
Residual window). It is one flat block, `cherbourg_vo`, on IHP SG13G2 at
128 MHz, with eleven 512x32 SRAMs.

![Routed layout of release 2.0](runs/cherbourg_vo.png)

![Placed cells of release 2.0, with the 154 spare-cell groups in blue](runs/cherbourg_vo_placed.png)

**Status: release 2.1 is signed off; its design inputs are those of
commit 5539f97.** A clean checkout of 5539f97 ran `make signoff
SIGNOFF_FLAGS=--record`, which rebuilt release 2.0 with its released DEF
(SHA-256 de0f5751...) and ended `SIGNOFF PASS cherbourg_vo`, then built
the metal-only ECO of 2.1 on it and ended `SIGNOFF PASS cherbourg_vo_eco`,
with every own check passing on both layouts (runs/2026-12-23-release-2.1.rst,
section Release run). Release 2.1 adds saturating `DROPPED` fields, the
drop-seen flag in `STATUS` bit 4 and `ID` 0x4356_4F02 (interface
specification, section Drop counters) as 23 spare gates and one spare flop
on the 2.0 database, with no cell added, removed, moved or resized. The 2.0
column below comes from the 2.0 release runs
(runs/2026-12-23-release-2.0.rst); the 2.1 figures from the 2.1 release
run and the ECO runs before it, as the 2.1 record says. CI passed all 33 steps on a fresh clone of 5539f97 with an empty HOME;
the commits after it add records and notes only.

| target | limit | release 2.0 | release 1.1 | run |
|---|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 7.8125 ns, slack >= 0 | +0.080 ns | +0.320 ns | whole sign-off |
| hold at every corner | slack >= 0 | +0.109 ns (fast) | +0.100 ns (fast) | whole sign-off |
| workload power (typical) | goal at most 85.5 mW | 60.18 mW | 95.0 mW | whole sign-off |
| standard-cell idle power | at most 15% of the workload's | 4.3% (2.50 of 58.62 mW) | 3.5% | `make check-idle-power` |
| static IR drop | 3% per rail | 0.060% (0.718 mV) | 0.093% (1.116 mV) | whole sign-off; `make supply-drop`, `make flow-drop` |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | the same | whole sign-off |
| frame cycles | at most 41,977, equal to the model's schedule | 41,977, equal | 41,977 | bench `test=workload` |
| window read wait | at most 2N + 68 core cycles | 1,092 | 1,092 | bench `test=window` |
| edge | that of release 1.1 | equal: outline, rows, 364 ports with shapes, places and order, 11 macros | - | `make edge-check`, abstract pins |
| spare cells | groups on a grid, every cell within about 100 um | 154 groups, 1,694 cells, farthest cell 96.4 um | none | `make spare-check` |
| tie cells | at most eight pins within 40 um | 3,070 shared (15,733 before sharing) | 16,146 | layout log, `make spare-check` |
| clock arrival at the port registers | within 20 ps of 1.1's at each corner | +12, -4 and -13 ps (slow, typical, fast) | - | `make abstract-check` |
| hand-off views | abstract within 10 ps of the routed block | lef, pins, sdc and timing pass; every port group within 7.5 ps | within 8.6 ps | `make abstract-check` |
| synthesized cells | at most 210,000 (own check: 157,500 logic cells) | 105,595 (101,864 logic) | 112,781 (108,429 logic) | whole sign-off, `make size-check` |
| memories | 11 of 512x32, no 512x64 | the same | the same | `make no-512x64` |
| bench quality | mutants and coverage as the limits give | mutants 93.3% and 100%; coverage 99.7% of lines, 97.1% of branches | 93% and 100%; 99.7%, 97.9% | whole sign-off |

## Releases

Each release is rebuilt from its own commit, in a checkout of its own, with
`build/` empty or a link to an empty folder:

- Release 1.0: commit 8af79e0, `make signoff` (routed DEF SHA-256
  572ef846...).
- Release 1.1: commit 36225e2, `make signoff`, which rebuilds 1.0 and then
  runs the functional ECO of 1.1 on it with its own sign-off (ECO DEF
  SHA-256 ae3519b4...).
- Release 2.0: commit dd18ad8, `make signoff` (routed DEF SHA-256
  de0f5751...).
- Release 2.1: commit 5539f97, `make signoff`, which rebuilds 2.0 and
  signs it off, then runs the metal-only ECO on its database (`make
  eco-metal`), its sign-off (`signoff/cherbourg_vo_eco.toml`) and its
  checks (ECO DEF SHA-256 4534a4b1...).

Release 2.0 keeps the functional-ECO stage (`make eco`, doc/eco.rst) for
the next change: it applies the patches that `eco/` holds (the folder is
absent while no change is pending), and
`make eco-unchanged` shows that with no patch it adds, removes, resizes and
moves nothing on the 2.0 database, spare cells included. Mapping a change
onto the spare cells is the work of the first metal-only ECO.

`make views` writes the hand-off set from the routed database into
`build/views/`: the GDS that sign-off read, the abstract LEF, Liberty at
three corners written one corner a session, the netlist, a SPEF for each
corner, a stand-alone SDC for each mode, the clock arrivals and the memory
set-up script.

## Release 2.1, metal-only ECO

The change is made on the routed 2.0 database with its base layers frozen,
using only its spare cells (doc/eco_metal.rst, doc/eco_metal_route.rst):
`make eco-metal` checks the 2.0 DEF's SHA-256, synthesizes the patched copy
of the sources, maps the changed logic onto the spare kinds by rectifying
the 2.0 netlist with proofs, assigns spares, routes only the changed nets
against the held wiring of every other net, and writes the GDS.

| figure | goal or limit | release 2.1 | release 2.0 | run |
|---|---|---|---|---|
| changed logic | spare kinds only | 23 gates (10 NAND2, 7 NOR2, 5 INV, 1 AOI21) and 1 flop, proved on 37 endpoints | - | mapping |
| cells added, removed, moved, resized | 0 | 0 | - | sign-off goals, frozen (9 of 9) |
| nets rerouted | at most 500 | 74 | - | sign-off goals |
| masks changed | no base layer, TopMetal1 or TopVia1 | Metal2 to Metal5, Via1 to Via4 | - | `make eco-metal-masks` |
| router DRC, antennas | 0, no diode | 0, 0 | 0, 0 | routing stage |
| setup at slow | goal +0.050 ns | +0.080 ns (new port path +0.152 ns) | +0.080 ns | whole sign-off |
| hold at fast | goal +0.080 ns | +0.109 ns | +0.109 ns | whole sign-off |
| workload power | goal at most 60.8 mW | 60.19 mW | 60.18 mW | whole sign-off |
| idle power | at most 15% | 4.3% (2.51 of 58.62 mW) | 4.3% | `make eco-metal-idle-power` |
| drop-seen flop's clock | ungated port leaf, under 8 sinks, about 60 um | `clknet_leaf_42_clk`, 7 sinks with it, 14.9 um; +49, +19, +6 ps against the port registers' mean (slow, typical, fast) | - | `make eco-metal-flop-clock` |
| clock arrival at the port registers | within 20 ps of 1.1's | +13, -3, -12 ps | +12, -4, -13 ps | `make eco-metal-abstract` |
| scan chain 0 | the shorter chain, one longer | 1,096 flops, flush passes | 1,095 | `make eco-metal-scan` |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | the same | whole sign-off |

![Used spares (red) and rerouted wiring of release 2.1 over the cells; cells on the rerouted nets in green](runs/cherbourg_vo_eco_metal_zoom.png)

## What changed for power

Each change was chosen from the breakdown of the 1.1 layout
(runs/2026-12-23-power-1.1.rst), where the clock pins of registers that
hold their value and the clock tree were two thirds of the busy window's
97.4 mW. Gains are given in the run records:

- Leaf clock gates: eighteen gates in the RTL over groups that hold for
  most of a frame, and inferred gates for the lane's pipelines, whose
  enables had kept their multiplexers (519 gates against 226).
- Clock tree: root gates held beside the clock pin, buffers from buf_2,
  leaves aimed at 120 ps of slew, leaf gates centred on their registers.
- Downsizing after route, holding 0.1 ns of setup slack at slow in the
  flow's timer (stage 6_4_size).
- Data activity: the lane and the refinement use every cycle of a track,
  so no operand holding was forced.

Busy-window breakdown after the changes: runs/2026-12-23-release-2.0.rst.

## What is closed and what is open

Closed: the specification, the bit-exact model, the RTL at full size (one
lane), the locked bench against the model (15 runs, passing in both
simulators), equivalence of the synthesized and routed netlists, and a
routed, extracted layout that passes every check of the sign-off command in
both modes at every corner with the power goal met. Every own check of the
release passes on the 2.0 layout: four-state, scan flush (16 chains, spare
flops left out and their tied pins checked), idle power, 512x64, size,
floorplan, flow result, the edge against 1.1, spare cells, the clock
report, the abstract check (its LEF, its pins against 1.1's, its
constraints, its timing views within 10 ps of the routed block, and the
clock arrival at the port registers within 20 ps of 1.1's), both drop
figures, and the ECO stage's no-change run. Review rows R6 to R10 are met
with their runs (doc/design_review.rst). Release 2.1 is closed
the same way: the specification, model, RTL and bench as a patch (12 runs
pass, 20 of 20 control mutants caught), the mapping with its final proof,
the start check, the patch, routing and mask stages, the whole sign-off of
the ECO configuration with every goal met, and every own check on the ECO
layout (scan flush with chain 0 one longer, four-state, idle power, 512x64,
flow result, edge, spare cells used and unused, floorplan, views and the
abstract check). Review rows R11 to R13 are met with their runs.

Open and weak points:

- The drop-seen flag's scan links run about 1.1 and 1.5 mm to chain 0, the
  westmost stripe, through two spare buffers; a link on chain 9 lies 19 um
  from the flop but would make that chain the longest.
- The mapping's charge for a freed strong driver (doc/eco.rst, section
  Rectification points) has no small test case of its own; the 2.1 mapping
  log shows its effect.
- The 2.0 final DEF breaks the tie rule on one net (`tie_high_2288_net`, a
  load 42.3 um away against 40) after post-route sizing moved a cell; the
  2.0 release check ran on the placed DEF, where it passes. The ECO's
  spare check holds only the nets that the ECO changes.
- The drop-seen clock assertion runs in `make simulate`, not in sign-off's
  own bench runs, which allow no hierarchical names.

- The port registers' clock branch is early on purpose: the tree builder
  balances every branch to the hypothesis datapath's, behind three gates,
  and the tree script takes the padding out of the branch above the port
  registers to hold 1.1's arrival (floorplan notes, section Clock tree).
  Sign-off's clock skew is 0.421 ns and its port skew 0.280 ns (0.233 and
  0.110 ns before), within the clock check's bounds. The arrival is +12 ps
  at slow and -13 ps at fast: the removed buffers scale 2.4 times between
  slow and fast and the offset three times, so both ends stand about 7 ps
  inside the 20 ps, and a change to the tree can move them out.
- Hold buffers: 2,515 on the release layout, against 1,203 on a trial
  layout of the same flow before the leaf gates; the leaf gates' skew and
  the early port branch cost them, and they were counted, not cut.
- DRC ran without the kit's extra rules, which a block over 10,000 cells
  leaves out. The block has not been placed in the processor's top, so the
  antennas across its edge and the chip grid's own drop are not checked.
- The flow's own drop figure (`make flow-drop`) and sign-off's differ by
  tool; `make supply-drop` stays the reconciled figure (integration notes).
- The mutant that holds the window's read request at the memory's read
  enable is set aside by sign-off's rule (unused reads). The locked top
  bench cannot see it; the top smoke bench counts the memory's reads and
  catches it.
- Sign-off's setup slack at slow on 2.0 is +0.080 ns where the flow reads
  +0.183 ns. Timed again on the same ten worst paths, both timers agree
  within 1 ps on either extraction; the gap is sign-off's extraction (the
  kit's rules and via resistances, 12% more capacitance at slow) against
  the flow's nominal one (release 2.1 record). For 3.0 the routed stages
  time on sign-off's own extraction at slow and fast, and `make
  correlation` holds the flow within 20 ps of sign-off on sign-off's worst
  endpoints (floorplan notes, section Extraction after route).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks and their self-tests, `signoff run
signoff/cherbourg_vo.toml --only lock,design,bench,coverage,mutants`,
synthesis and the layout at full size to the final stage, the flow result
in both functional modes, the clock report, flow drop and correlation
self-tests, the ECO stage's no-change run, the metal-only ECO of `eco/` to its final DEF with its flow-result, scan and
equivalence checks and the ECO configuration's lock, design and bench
checks, the self-tests of the metal-only stages, the early, floorplan, edge, spare-cell, 512x64, four-state and scan
checks, the hand-off views with the abstract check, and the two equivalence
proofs. `make signoff` runs the whole sign-off and then every own check of
the release on its layout (`SIGNOFF_FLAGS=--record` renews
runs/signoff.csv). Other targets: `make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make gds`, `make picture`, `make views`,
`make abstract-check`, `make correlation` (after sign-off), `make
clock-paths`, `make clock-tree`, `make clock-reports` (SRAM clock lead,
skew, skew on the worst setup paths and hold buffers by branch), `make
arrival-reference`, `make checks`, `make power-breakdown`, `make
supply-drop`, `make flow-drop`, `make edge-check`, `make spare-check`, and
for the ECO stage `make eco`, `make eco-checks`, `make eco-unchanged`,
`make eco-picture`. Every build runs at eight threads unless told, and a
layout repeats exactly at a fixed thread count.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs the block off. It also needs synthesis, place and route,
simulation and equivalence tools, listed with their versions and the steps
they run in [tools/README.rst](tools/README.rst), and the open tools
Verilator, Yosys, OpenROAD, KLayout, rsync and patch, with the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench (locked), unit benches, check benches, open items (tb/pending) |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | test inputs written by the project |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | layout stages from floorplan to GDS, the ECO stages, their settings, and the summaries of release 1.1 that the edge and arrival checks read |
| scripts/ | memory set-up copy, own checks, views, GDS merge, pictures |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration, floorplan, checks, review, unit notes |
| runs/ | table of runs and a record of each run that decided something |
