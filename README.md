# Cherbourg-VO

Cherbourg-VO is the visual odometry pose estimator of the rover navigation
processor. For each stereo frame it takes up to 512 matched tracks and one
wheel odometry record, triangulates the previous frame's points, scores
random three-point motion hypotheses against every track, refines the best
one by Gauss-Newton with the wheel odometry as a prior, and sends the pose
and the wheel slip out as eight 32-bit words. It is one flat block,
`cherbourg_vo`, on IHP SG13G2 at 128 MHz, with eleven 512x32 SRAMs.

![Routed layout](runs/cherbourg_vo.png)

**Status: signed off, release 1.0 at commit 8af79e0 (tag `v1.0`).** From a
clean checkout of 8af79e0, `make signoff` ends `SIGNOFF PASS cherbourg_vo:
30 passed` with every own check passing, and `signoff run
signoff/cherbourg_vo.toml --release` ends `SIGNOFF PASS` with nothing open
(runs/2026-12-22-release.rst). The layout is the one first signed off from
a clean checkout of commit 2c535a3 (runs/2026-12-22-closure.rst), byte for
byte.
The figures below come from those runs on the layout of 2c535a3 and 8af79e0
unless the last column names another.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 7.8125 ns, slack >= 0 | +0.391 ns | whole sign-off |
| hold at every corner | slack >= 0 | +0.107 ns (fast) | whole sign-off |
| scan shift | 40 ns, 16 chains | +24.51 ns setup, +0.107 ns hold, 16 chains of 57 to 1,093 flops shift | whole sign-off, `make check-scan` |
| port budgets | 3.1 / 3.9 / 10 ns | met (sdc, slack); port skew 0.086 ns | whole sign-off |
| static IR drop | 3% per rail | 0.10% (1.15 mV), supply ideal at the TopMetal1 straps | whole sign-off |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | whole sign-off |
| workload power (typical) | reported | 94.0 mW | whole sign-off |
| standard-cell idle power | at most 15% of the workload's; planned at most 12% | 3.5% (3.26 of 93.32 mW) | `make check-idle-power` |
| frame cycles | at most 41,977, equal to the model's schedule | 41,977, equal | bench `test=workload` |
| die area | at most 4,273,200 um2 | 4,273,159 um2 (2523.36 x 1693.44 um) | whole sign-off |
| synthesized cells | at most 210,000 | 112,203 | whole sign-off |
| size | nearest 105,000 cells over 1 to 5 lanes; own check at most 157,500 logic cells | 107,412 logic cells at one lane | `make synth` |
| memories | 11 of 512x32, no 512x64 | 11 of 512x32, none of 512x64 | `make no-512x64` |
| hand-off views | abstract within 10 ps of the routed block | within 8.6 ps (slow), 7.0 (typical), 5.6 (fast) | `make abstract-check` |

## Release 1.0

Release 1.0 holds the RTL, the constraints of the func and shift modes, the
layout flow and its settings, the sign-off configuration with the locked
limits, and the specification, interface and integration notes in doc/.
`make views` on the signed-off database writes the hand-off set: the GDS
that sign-off read, the abstract LEF (supply pins on the TopMetal1 straps,
TopMetal2 free), Liberty views at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C written one corner a session, the netlist, a SPEF for each
corner, a stand-alone SDC for each mode, and the memory set-up script with
the command that applies it. `make abstract-check` passed on that set in
the release checkout. The release leaves open what the list below names.

## What is closed and what is open

Closed: the specification, the bit-exact model, the RTL at full size (one
lane, 112,203 synthesized cells, 16,440 registers), the self-checking bench
(nine runs, all passing in both simulators, mutants 90% and 100% in control
logic, coverage 99.6% of lines and 97.7% of branches), equivalence of the
synthesized and routed netlists with the RTL, and a routed, extracted layout
that passes every check of the sign-off command in both modes at every
corner. The project's own checks pass on it: no unknown control output after
reset, all 16 scan chains shift, idle power within its limit and plan, the
flow's final figures (no router violation, no unrouted net, slew headroom,
no assign in the final netlist), the 512x64, size and floorplan checks, and
the abstract check of the hand-off views. The outline was fixed at RTL
freeze (commit 79ab697); the frame control, the register unit and the
result output changed after it, each for a reason given in
runs/2026-12-22-closure.rst, and the outline stayed.

Open and not checked:

- DRC ran without the kit's extra rules, which a release of a block over
  10,000 cells leaves out.
- Nothing in the block reads the residual sum or the inlier flag of the
  residual memory, only the weight (specification, section Limitations).
- The hand-off views were timed in a small top of our own; the block has not
  been placed in the processor's top, so the antennas across its edge and
  the chip grid's own drop are not checked.
- The hand-off SDC resolves each budget against the register nearest the
  mean clock arrival over all three corners at once, where sign-off takes
  each corner alone. At typical its `res_*` output bounds are 66 ps tighter
  than sign-off's (the safe side), and in shift its `scan_out` bound at slow
  is 84 ps looser; the cause has not been traced (Cherbourg-VO integration
  notes).
- The flow's own drop analysis at the slow corner, with the timer's default
  activity, reads 24.4 mV (2.26%) on VDD, where sign-off's reads 1.15 mV on
  the workload; the two were not reconciled.
- signoff/pending lists nothing.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks and their self-tests, `signoff run
signoff/cherbourg_vo.toml --only lock,design,bench,coverage,mutants`,
synthesis and the layout at full size, the flow-result, early, floorplan,
scan, 512x64 and four-state checks, the hand-off views with the abstract
check, and the two equivalence proofs. `make signoff` rebuilds the block
from a clean checkout to GDS and runs the whole sign-off, then the own
checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv). Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make gds`, `make views` (GDS, abstract LEF, Liberty at three corners,
netlist, SPEF, stand-alone SDC for each mode, memory set-up script),
`make abstract-check`, `make clock-paths`, `make checks`. Every build runs
at eight threads unless told, and a layout repeats exactly at a fixed thread
count.

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS signs the block off. It also needs synthesis, place and route,
simulation and equivalence tools, listed with their versions and the steps
they run in [tools/README.rst](tools/README.rst), and the open tools
Verilator, Yosys, OpenROAD and KLayout, with the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result and is never committed.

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
| doc/ | specification, interface, integration, floorplan, checks, review, unit notes |
| runs/ | table of runs and a record of each run that decided something |
