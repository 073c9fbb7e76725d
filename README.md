# Cherbourg-VO

Cherbourg-VO is the visual odometry pose estimator of the rover navigation
processor. For each stereo frame it takes up to 512 matched tracks and one
wheel odometry record, triangulates the previous frame's points, scores
random three-point motion hypotheses against every track, refines the best
one by Gauss-Newton with the wheel odometry as a prior, and sends the pose
and the wheel slip out as eight 32-bit words. It is one flat block,
`cherbourg_vo`, on IHP SG13G2 at 128 MHz, with eleven 512x32 SRAMs.

![Routed layout](runs/cherbourg_vo.png)

**Status: not signed off.** The whole sign-off run gives SIGNOFF OPEN: 28
checks pass, and the one open item is the locked frame-cycle goal, which was
set for four lanes.
The figures below come from the layout of commit 051559c and the runs that
the last column names.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 7.8125 ns, slack >= 0 | +0.151 ns | runs/2026-12-22-signoff.rst |
| hold at slow and fast | slack >= 0 | +0.074 ns (fast) | runs/2026-12-22-signoff.rst |
| scan shift | 40 ns, 16 chains | +25.19 ns setup, +0.074 ns hold, 16 chains shift | runs/2026-12-22-signoff.rst |
| port budgets | 3.1 / 3.9 / 10 ns | met (sdc, slack); port skew 0.082 ns | runs/2026-12-22-signoff.rst |
| static IR drop | 3% per rail | 0.07% (0.81 mV) | runs/2026-12-22-signoff.rst |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | runs/2026-12-22-signoff.rst |
| standard-cell idle power | at most 15% of the workload's | 14.8% (13.70 of 92.72 mW) | `make check-idle-power` |
| frame cycles | equal to the model's schedule | 41,977, equal | bench `test=workload` |
| frame cycles, locked goal | at most 18,000 (set for four lanes) | 41,977 at one lane (open) | bench `test=workload` |
| outline | 3:2, 62% at RTL freeze, at most 7 mm2 | 3:2, 61.9% at freeze, 4.27 mm2 | runs/2026-12-22-one-lane.rst |
| memories | 11 of 512x32, no 512x64 | 11 of 512x32, none of 512x64 | `make no-512x64` |
| size | nearest 105,000 cells over 1 to 5 lanes | 111,978 cells at one lane | runs/synthesis.rst |

## What is closed and what is open

Closed: the specification, the bit-exact model, the RTL at full size (one
lane, 111,978 synthesized cells), the self-checking bench (nine runs, all
passing, mutants 90% and 100% in control logic, coverage 99.6% of lines and
98.0% of branches), equivalence of the routed netlist with the RTL, and a
routed, extracted layout that passes timing in both modes at every corner,
the electrical, clock, power, drop, routing, antenna, DRC and LVS checks.
The RTL is frozen at commit 79ab697, with 1,712,596 um2 of cells; the
outline that 62% utilization at 3:2 gives is fixed there at a core of
2503.2 x 1670.76 um in a die of 2523.4 x 1693.4 um (4.27 mm2). The project's
own checks pass on the final netlist: no unknown control output after reset,
all 16 scan chains shift, idle power at 14.8% of the workload's, and the
clock report. The block is one flat level, so no cross-level flat timing
applies.

Open, each in [signoff/pending](signoff/pending):

- The locked frame-cycle goal of 18,000 cycles was set for four lanes. The
  architecture's sizing rule took the lane count nearest 105,000 cells,
  which is one lane (four lanes gave 197,491 cells), and one lane gives
  41,977 cycles on the workload, equal to the model's schedule. The goal
  needs deriving again for one lane, as the design review's second finding
  says.
- The locked size limit `cells = 210000` is twice the requirements' planned
  105,000 cells. The project holds synthesis to 157,500 logic cells with its
  own check instead.
- Idle power stands at 14.8% against 15%, with little margin; most of it is
  the clock tree and flops without a gate.
- DRC ran without the kit's extra rules, as a release run of a block over
  10,000 cells does.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks, `signoff run signoff/cherbourg_vo.toml
--only lock,design,bench`, synthesis and the layout at full size through
detailed routing, the early sign-off check on the placed design, the
floorplan and scan check, the 512x64 check and the two equivalence proofs.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off. Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make gds`, `make views` (LEF, Liberty, netlist,
SPEF and SDC for integration), `make checks` (the project's own checks).

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs the block off. It also needs synthesis, place and route,
simulation and equivalence tools, listed with their versions in
[tools/README.rst](tools/README.rst), and the open tools Verilator, Yosys,
OpenROAD and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench, unit benches and check benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | test inputs written by the project |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | layout stages from floorplan to GDS, and their settings |
| scripts/ | memory set-up copy, own checks, views, GDS merge, pictures |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, floorplan, checks, review, unit notes |
| runs/ | table of runs and a record of each run that decided something |
