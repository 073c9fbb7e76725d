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

**Status: release 2.0 is signed off, with two own checks open; its design
inputs are those of commit df9324c.** Release 2.0 is a new base layer of
the same block: the function of release 1.1 (its residual window now in the
sources), the same edge (ports, pin shapes and places, outline, macro
places), workload power down from 95.0 to 60.15 mW, tie cells shared, and
154 spare-cell groups for metal-only fixes. A clean checkout of df9324c ran
`make signoff SIGNOFF_FLAGS=--record`, which ended `SIGNOFF PASS
cherbourg_vo: 29 passed` and then ran every own check of the release
(runs/2026-12-23-release-2.0.rst). One own check failed there, the
abstract check of the hand-off views: its timing part (the slow view's
clock to output on two port groups), and its clock-arrival part, which
runs after it and was run on CI's views of the same layout. Both are open
in tb/pending and under What is open.
CI ran on df9324c from a fresh clone with an empty HOME: 26 steps passed
and one failed, abstract-check, on the open timing view (17 minutes), so CI
fails until that item is closed. The commits after df9324c add records
only. The figures below come from these runs unless the last column names
another.

| target | limit | release 2.0 | release 1.1 | run |
|---|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 7.8125 ns, slack >= 0 | +0.127 ns | +0.320 ns | whole sign-off |
| hold at every corner | slack >= 0 | +0.112 ns (fast) | +0.100 ns (fast) | whole sign-off |
| workload power (typical) | goal at most 85.5 mW | 60.15 mW | 95.0 mW | whole sign-off |
| standard-cell idle power | at most 15% of the workload's | 4.3% (2.50 of 58.52 mW) | 3.5% | `make check-idle-power` |
| static IR drop | 3% per rail | 0.058% (0.69 mV) | 0.093% (1.116 mV) | whole sign-off; `make supply-drop`, `make flow-drop` |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | the same | whole sign-off |
| frame cycles | at most 41,977, equal to the model's schedule | 41,977, equal | 41,977 | bench `test=workload` |
| window read wait | at most 2N + 68 core cycles | 1,092 | 1,092 | bench `test=window` |
| edge | that of release 1.1 | equal: outline, rows, 364 ports with shapes, places and order, 11 macros | - | `make edge-check`, abstract pins |
| spare cells | groups on a grid, every cell within about 100 um | 154 groups, 1,694 cells, farthest cell 96.4 um | none | `make spare-check` |
| tie cells | at most eight pins within 40 um | 3,070 shared (15,733 before sharing) | 16,146 | layout log, `make spare-check` |
| clock arrival at the port registers | within 20 ps of 1.1's at each corner | **open**: +246, +141 and +82 ps (slow, typical, fast) | - | `make abstract-check` |
| hand-off views | abstract within 10 ps of the routed block | lef, pins and sdc pass; **timing open**: 4 findings at slow: clock to output 10.4 ps (trk_ outputs) and 12.1 ps (odo_ outputs) later than the routed block | within 8.6 ps | `make abstract-check` |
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
- Release 2.0: commit df9324c, `make signoff`.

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
both modes at every corner with the power goal met. These own checks pass
on the 2.0 layout: four-state, scan flush (16 chains, spare flops left out
and their tied pins checked), idle power, 512x64, size, floorplan, flow
result, the edge against 1.1, spare cells, the abstract's LEF, pins and
constraints, the clock report, both drop figures, and the ECO stage's
no-change run. Review rows R6, R7, R8 and R10 are met with their runs
(doc/design_review.rst).

Open:

- **Clock arrival (R9).** The mean `clk` arrival at the port registers is
  +246, +141 and +82 ps (slow, typical, fast) from release 1.1's, against
  20 ps. The leaf gates add a gate and tree levels to most branches, and the tree builder balances every branch
  to the deepest, which are the hypothesis datapath's 923 registers behind
  three gates. A processor top balanced to 1.1 needs new balancing for 2.0,
  so 2.0 does not yet drop in with new timing views alone. Buffer sizes and
  slew aims, a one-buffer trunk and fewer inferred gates were tried
  (run record, section Clock arrival).
- **Slow timing view.** 4 findings at slow: clock to output 10.4 ps
  (`trk_` outputs) and 12.1 ps (`odo_` outputs) later than the routed
  block, against a 10 ps bound. Moving the root buffers beside the clock
  pins cut the findings from 48 to 4. CI fails on this step until it is
  closed.
- Hold buffers: 2,282 on the release layout, against 1,203 on a trial
  layout of the same flow before the leaf gates; the leaf gates' skew cost
  them, and they were counted, not cut.
- DRC ran without the kit's extra rules, which a block over 10,000 cells
  leaves out. The block has not been placed in the processor's top, so the
  antennas across its edge and the chip grid's own drop are not checked.
- The flow's own drop figure (`make flow-drop`) and sign-off's differ by
  tool; `make supply-drop` stays the reconciled figure (integration notes).
- The mutant that holds the window's read request at the memory's read
  enable is set aside by sign-off's rule (unused reads). The locked top
  bench cannot see it; the top smoke bench counts the memory's reads and
  catches it.
- Sign-off's setup slack at slow is +0.127 ns where the flow reads
  +0.200 ns: sign-off reads less than the flow, as row R8 expects.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks and their self-tests, `signoff run
signoff/cherbourg_vo.toml --only lock,design,bench,coverage,mutants`,
synthesis and the layout at full size to the final stage, the flow result,
clock report and flow drop self-tests, the ECO stage with no change through
its final stage with its flow-result, scan, no-change and equivalence
checks, the early, floorplan, edge, spare-cell, 512x64, four-state and scan
checks, the hand-off views with the abstract check, and the two equivalence
proofs. `make signoff` runs the whole sign-off and then every own check of
the release on its layout (`SIGNOFF_FLAGS=--record` renews
runs/signoff.csv). Other targets: `make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make gds`, `make picture`, `make views`,
`make abstract-check`, `make clock-paths`, `make clock-tree`, `make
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
