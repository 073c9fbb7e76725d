# Cherbourg-VO

Cherbourg-VO is the visual odometry pose estimator of the rover navigation
processor. For each stereo frame it takes up to 512 matched tracks and one
wheel odometry record, triangulates the previous frame's points, scores
random three-point motion hypotheses against every track, refines the best
one by Gauss-Newton with the wheel odometry as a prior, and sends the pose
and the wheel slip out as eight 32-bit words. The register port also reads
the residual memory through a window (interface specification, section
Residual window) and counts dropped input frames (section Drop counters).
It is one flat block, `cherbourg_vo`, on IHP SG13G2 with eleven 512x32
SRAMs. Release 3.0 runs its core clock at 128 MHz (mode `func`) or at
144 MHz (mode `func_144`, the speed grade for a processor whose camera runs
its pixel clock at 72 MHz), with the same schedule in cycles at both.

![Routed layout of release 3.0](runs/cherbourg_vo.png)

![Placed cells of release 3.0, with the 154 spare-cell groups in blue](runs/cherbourg_vo_placed.png)

**Status: release 3.0 is signed off at 128 and 144 MHz; its design inputs
are those of commit 9c6a53d.** A clean checkout of 9c6a53d built the layout
(`make final THREADS=8`) and ran `make signoff THREADS=8
SIGNOFF_FLAGS=--record`, which ended `SIGNOFF PASS cherbourg_vo: 29
passed`, with setup and hold met in `func`, `func_144` and `shift` at every
corner, every goal met, and every own check of the release passing on the
layout (runs/2026-12-24-release-3.0.rst, section Release run; routed DEF
SHA-256 0c8ef58e...). The layout inputs are those of 278272e, whose own
release run passed everything but the correlation report, which read port
budgets before the extraction; 9c6a53d mends that report only, and both
runs and CI's own build wrote the same DEF byte for byte. CI passed all
steps on fresh clones of 278272e, 9c6a53d and cb747cb with an empty
HOME. The
commits after 9c6a53d add records and notes, the tools notes, the 3.0 DEF's
SHA-256 for the metal-only stage, and one shared procedure in the trial
table's report; none is an input of the layout or of sign-off. Release 3.0 keeps the
function of 2.1 (the drop counters and `ID` 0x4356_4F02 are now in the
sources), the schedule (41,977 cycles a frame on the workload, window wait
1,092 cycles) and the edge of 2.0.

| target | limit or goal | release 3.0 | release 2.1 | run |
|---|---|---|---|---|
| setup at slow_1p08V_125C, 144 MHz (`func_144`) | 6.944444 ns, slack >= 0 | +0.070 ns | - (not a 2.1 mode) | whole sign-off |
| setup at slow_1p08V_125C, 128 MHz (`func`) | 7.8125 ns, slack >= 0 | +0.912 ns | +0.080 ns | whole sign-off |
| hold at every corner, every mode | slack >= 0 | +0.060 ns (fast) | +0.109 ns (fast) | whole sign-off |
| memory reads at 144 MHz | SRAM clock at least 0.45 ns ahead of its capture registers at slow | 0.599 to 0.803 ns ahead; reads and macro inputs met | 0.07 to 0.78 ns, by accident | `make clock-lead`, whole sign-off |
| clock skew at slow (`clock_skew_ns`, one figure for all modes) | goal at most 0.25 ns | 0.230 ns | 0.421 ns | whole sign-off |
| setup paths losing skew | none of the 100 worst at slow loses over 0.10 ns unless on purpose | worst 0.058 ns off the SRAMs | 0.17 to 0.27 ns | `make clock-setup-skew` |
| hold buffers | goal at most 2,282 | 1,875 | 2,515 | `make flow-check`, `make hold-branches` |
| workload power at typical, 128 MHz | goal at most 63.2 mW | 60.57 mW | 60.19 mW | whole sign-off |
| workload power at typical, 144 MHz | reported beside it | 69.50 mW (own script; 61.80 mW at 128 MHz) | - | `make check-idle-power-modes` |
| standard-cell idle power | at most 15% of the workload's, at both clocks | 2.8% at 128 MHz, 2.7% at 144 MHz | 4.3% | `make check-idle-power-modes` |
| flow against sign-off | within 20 ps on sign-off's ten worst setup (slow) and hold (fast) endpoints in `func_144` | within 2.3 ps (setup 1.3 ps, hold 2.3 ps) | 0.10 ns apart (setup) | `make correlation` |
| static IR drop | 3% per rail | 0.054% (0.648 mV) | 0.060% | whole sign-off; `make supply-drop`, `make flow-drop` |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | the same | whole sign-off |
| frame cycles | at most 41,977, equal to the model's schedule | 41,977, equal | 41,977 | bench `test=workload` |
| window read wait | at most 2N + 68 core cycles | 1,092 | 1,092 | bench `test=window` |
| edge | that of release 1.1 | equal: outline, rows, 364 ports with shapes, places and order, 11 macros | equal | `make edge-check`, abstract pins |
| clock arrival at the port registers | reported beside 1.1's (3.0 is a new chip revision) | +253, +151, +96 ps against 1.1's (slow, typical, fast) | +13, -3, -12 ps | `make arrival-table` |
| hand-off views | abstract within 10 ps of the routed block | lef, pins, sdc (three modes) and timing pass | pass | `make abstract-check` |
| spare cells and ties | groups on a grid; at most eight pins within 40 um on the final DEF | 154 groups, 1,694 cells; 3,073 tie cells, 12 nets split after sizing | 154 groups; one tie net 42.3 um | `make spare-check`, `make spare-check-final` |
| synthesized cells | at most 210,000 (own check: 157,500 logic cells) | 106,535 (103,309 logic) | 105,595 | whole sign-off, `make size-check` |
| memories | 11 of 512x32, no 512x64 | the same | the same | `make no-512x64` |
| bench quality | mutants and coverage as the limits give | mutants 93.3% and 100%; coverage 99.7% of lines, 97.1% of branches | the same | whole sign-off |

## Releases

Each release is rebuilt from its own commit, with `make signoff`, in a
checkout of its own with `build/` empty or a link to an empty folder, and
is judged against the limits committed with it. The checkout must stand in
a folder whose parent holds no `shared/`: sign-off compares a project with
a later lock only where `../shared/lock` exists, so there its lock check
reports N/A. A clone of 5539f97 placed so gave "N/A lock there is no
../shared/lock, so nothing was compared" (`signoff run
signoff/cherbourg_vo.toml --only lock`).

- Release 1.0: commit 8af79e0 (routed DEF SHA-256 572ef846...).
- Release 1.1: commit 36225e2, which rebuilds 1.0 and runs the functional
  ECO of 1.1 on it with its own sign-off (ECO DEF SHA-256 ae3519b4...).
- Release 2.0: commit dd18ad8 (routed DEF SHA-256 de0f5751...).
- Release 2.1: commit 5539f97, which rebuilds 2.0 and signs it off, then
  runs the metal-only ECO on its database, its sign-off and its checks
  (ECO DEF SHA-256 4534a4b1...).
- Release 3.0: commit 9c6a53d (routed DEF SHA-256 0c8ef58e...), at
  `THREADS=8`, from `make final` and then `make signoff`.

Both ECO stages stay in the flow for the next change, each with its
no-change run on the 3.0 database in CI and in the release checks: the
functional stage (`make eco`, `make eco-unchanged`, doc/eco.rst) and the
metal-only stage (`make eco-metal`, `make eco-metal-unchanged`,
doc/eco_metal.rst). A patch in `eco/` is mapped by the metal-only stage only
from a rebuilt 3.0 DEF whose SHA-256 the file
`flow/release_3.0_final_def.sha256` gives.

## What changed for 144 MHz

Each change names the run that chose it; the release record gives the
tables (runs/2026-12-24-release-3.0.rst):

- Synthesis and every layout stage time against `func_144`. One SDC serves
  both functional modes, with the clock's period and setup uncertainty set
  by the mode's variables, and every bound that stands for one core period
  takes the mode's period.
- The trial at 144 MHz (`make trial-table`) found only the memory read
  captures failing (-0.353 ns on sign-off's extraction) once synthesis and
  repair ran at 144 MHz; no logic path needed a cut, and the release keeps
  the 2.1 RTL. An RTL restructure of the solver and frame control was
  tried; its sources are not in the repository, so the record gives no
  figures for it.
- Clock tree: each SRAM's clock pin is built 0.7 ns ahead of its capture
  registers on purpose; the port registers' branch is balanced like the
  rest; the first-stage registers of three multipliers take their clock
  0.1 ns later on purpose; the hold margin is 0.06 ns (floorplan notes,
  section Clock tree).
- Correlation: the routed stages time on sign-off's own extraction, so the
  flow repairs and sizes against sign-off's figures; the downsizing floor
  is 0.02 ns of setup at slow (floorplan notes, section Extraction after
  route).
- A tie stage after sizing splits any tie net that sizing stretched past
  the rule, and the rule is checked on the final DEF.

The 128 MHz processor takes 3.0 as a new chip revision: its top is timed
anew with 3.0's views, and its clock branch to the block is shortened by
the later arrival at the port registers (integration notes, section
Clocks).

## Release 2.1, metal-only ECO

Release 2.1 was made on the routed 2.0 database with its base layers
frozen, using only its spare cells (doc/eco_metal.rst,
runs/2026-12-23-release-2.1.rst): 23 gates and one flop, 74 nets rerouted,
no cell added, removed, moved or resized, masks Metal2 to Metal5 and Via1 to
Via4. Its patch is now in the sources, and its configuration retired with
it.

![Used spares (red) and rerouted wiring of release 2.1 over the cells; cells on the rerouted nets in green](runs/cherbourg_vo_eco_metal_zoom.png)

## What is closed and what is open

Closed: the specification, the bit-exact model, the RTL at full size, the
locked bench against the model (every run passing in both simulators),
equivalence of the synthesized and routed netlists, and a routed, extracted
layout that passes every check of the sign-off command in `func`,
`func_144` and `shift` at every corner, with the power and skew goals met.
Every own check of the release passes on the 3.0 layout: four-state, scan
flush (16 chains, spare flops left out and their tied pins checked), idle
power at both clocks, 512x64, size, floorplan, flow result in both
functional modes with the hold-buffer goal, correlation, the edge against
1.1, spare cells and the tie rule on the final DEF, the clock report and
clock reports (SRAM leads, skew, skew on the worst paths, hold buffers by
branch), the hand-off views with the abstract check, the arrival table,
both drop figures, and both ECO stages' no-change runs. Review rows R14 to
R18 are met with their runs (doc/design_review.rst).

Open and weak points:

- Hold at fast is +0.060 ns, on a scan input into a point capture register
  (`scan_in[11]`); the hold margin is 0.06 ns and the block's own sign-off
  cannot see the top's clock. A top should keep the 4 to 6 ps that flat
  timing across a hierarchy has cost elsewhere.
- The RTL cuts that the plan expected were not needed. The restructure
  that was tried is not in the repository, so its gains and costs cannot be
  rebuilt; the
  solver multiplier's partial products (a 32 x 9 product in one cycle) have
  no cut within their stage and meet timing without one.
- The first-stage registers of three multipliers are clocked 0.1 ns late on
  purpose (43 leaf nets behind one buffer each), so that a late lane flag
  does not cost those paths skew; they are the 0.058 ns paths the skew
  report lists worst.
- DRC ran without the kit's extra rules, which a block over 10,000 cells
  leaves out. The block has not been placed in a processor top, so the
  antennas across its edge and the chip grid's own drop are not checked.
- The flow's own drop figure (`make flow-drop`) and sign-off's differ by
  tool; `make supply-drop` stays the reconciled figure (integration notes).
- The mutant that holds the window's read request at the memory's read
  enable is set aside by sign-off's rule (unused reads); the locked top
  bench cannot see it, and the top smoke bench catches it.
- The drop-seen clock assertion runs in `make simulate`, not in sign-off's
  own bench runs, which allow no hierarchical names.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks and their self-tests, `signoff run
signoff/cherbourg_vo.toml --only lock,design,bench,coverage,mutants`,
synthesis and the layout at full size to the final stage, the flow result
in both functional modes with the hold-buffer goal, the SRAM clock leads,
the clock report, clock reports, flow drop and correlation self-tests, both
ECO stages' no-change runs on the layout (with the functional stage's flow,
scan and equivalence checks), the self-tests of the metal-only stages and
of its drive charge, the early, floorplan, edge, spare-cell, final tie,
512x64, four-state and scan checks, the hand-off views with the abstract
check, and the two equivalence
proofs. `make signoff` runs the whole sign-off and then every own check of
the release on its layout (`SIGNOFF_FLAGS=--record` renews
runs/signoff.csv). Other targets: `make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make gds`, `make picture`, `make views`,
`make abstract-check`, `make arrival-table`, `make trial-table`, `make
correlation` (after sign-off), `make check-idle-power-modes`, `make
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
| constraints/ | SDC for the two functional modes (one file, the clock set by the mode) and the scan shift mode |
| flow/ | layout stages from floorplan to GDS, the ECO stages, their settings, and the summaries of release 1.1 that the edge and arrival checks read |
| scripts/ | memory set-up copy, own checks, views, GDS merge, pictures |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration, floorplan, checks, review, unit notes |
| runs/ | table of runs and a record of each run that decided something |
