# Cherbourg-VO

Cherbourg-VO is the visual odometry pose estimator of the rover navigation
processor. For each stereo frame it takes up to 512 matched tracks and one
wheel odometry record, triangulates the previous frame's points, scores
random three-point motion hypotheses against every track, refines the best
one by Gauss-Newton with the wheel odometry as a prior, and sends the pose
and the wheel slip out as eight 32-bit words. It is one flat block,
`cherbourg_vo`, on IHP SG13G2 at 128 MHz, with eleven 512x32 SRAMs.

![Routed layout](runs/cherbourg_vo.png)

**Status: release 1.1 is signed off; its design inputs are those of commit
36225e2, and release 1.0 (commit 8af79e0) stays buildable.** Release 1.1
adds a read-only window on the residual memory to the register port, so
that the processor can read each track's residual sum and inlier flag
(interface specification, section Residual window). It is a functional ECO
on the routed database of 1.0: `eco/residual_window.patch` holds the change
to the RTL and the benches, and `make eco` carries it into the 1.0 block
(doc/eco.rst). In a clean checkout of c555d38, `make signoff
SIGNOFF_FLAGS=--record` rebuilt 1.0 and ended `SIGNOFF PASS cherbourg_vo:
29 passed` with every own check passing. Its ECO failed clock slew, and the
next ECO failed the own check of the chains' balance. Brought to 36225e2,
which changes only the ECO's stages, CI, a picture script and documents
since c555d38, the same checkout ran
`make eco-signoff SIGNOFF_FLAGS=--record`, which ended `SIGNOFF PASS
cherbourg_vo_eco: 30 passed` with every own check passing on the ECO's
layout and its views passing the abstract check
(runs/2026-12-22-release-1.1.rst). The ECO's routed DEF (SHA-256
ae3519b4...) was the same in the development checkout. CI passed on
36225e2 from a fresh clone with an empty HOME: 25 steps, none failed, in
19 minutes. The commits after 36225e2 add records only. The figures below
come from these runs unless the last column names another.

![Cells added (red) and removed (blue) by the ECO](runs/cherbourg_vo_eco_cells.png)

| target | limit | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 7.8125 ns, slack >= 0 | +0.320 ns | +0.391 ns | whole sign-off |
| hold at every corner | slack >= 0 | +0.100 ns (fast) | +0.107 ns (fast) | whole sign-off |
| scan shift | 40 ns, 16 chains | +24.46 ns setup; 16 chains of 16,495 flops shift, core chains of 1,095 to 1,096 | +24.51 ns; 16,440 flops | whole sign-off, `make eco-checks` / `make check-scan` |
| port budgets | 3.1 / 3.9 / 10 ns | met; port skew 0.078 ns | met; 0.086 ns | whole sign-off |
| static IR drop | 3% per rail | 0.093% (1.116 mV) | 0.10% (1.15 mV) | whole sign-off, supply ideal at the TopMetal1 straps |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | the same | whole sign-off |
| workload power (typical) | reported | 95.0 mW | 94.0 mW | whole sign-off |
| standard-cell idle power | at most 15% of the workload's; planned at most 12% | 3.5% (3.32 of 94.32 mW) | 3.5% | `make eco-checks` / `make check-idle-power` |
| frame cycles | at most 41,977, equal to the model's schedule | 41,977, equal | 41,977, equal | bench `test=workload` |
| window read wait | at most 2N + 68 core cycles (1,092 at N = 512) | 1,092 | no window | bench `test=window` |
| die area | at most 4,273,200 um2 | 4,273,159 um2 (2523.36 x 1693.44 um) | the same | whole sign-off |
| synthesized cells | at most 210,000 | 112,781 (108,429 logic) | 112,203 (107,412 logic) | whole sign-off |
| memories | 11 of 512x32, no 512x64 | 11 of 512x32, none of 512x64 | the same | `make eco-checks` / `make no-512x64` |
| bench quality | mutants 26 of 30 and 14 of 20 in control logic; coverage 90% | mutants 93% and 100%; coverage 99.7% of lines, 97.9% of branches | 90% and 100%; 99.6%, 97.7% | whole sign-off |
| ECO change | recorded | 732 cells added, 262 removed, 0 resized, 0 moved; 1,754 nets routed again | not an ECO | whole sign-off of the ECO |
| hand-off views | abstract within 10 ps of the routed block, every bound no looser than signed off | lef, sdc (every bound at every corner) and timing pass; within 8.6 ps (slow), 7.0 (typical), 5.6 (fast) | within 8.6 ps | `make eco-abstract-check` |

## Releases

Release 1.0 (commit 8af79e0) holds the RTL, the constraints of the func
and shift modes, the layout flow and its settings, the sign-off
configuration with the locked limits, and the documents in doc/. `make
signoff` still rebuilds it byte for byte (routed DEF SHA-256 572ef846...)
and signs it off with `signoff/cherbourg_vo.toml`.

Release 1.1 keeps all of that and adds `eco/residual_window.patch`, the
ECO stage (`flow/eco.mk`, `flow/eco_*.tcl`, `scripts/eco_cones.py`) and its
sign-off configuration `signoff/cherbourg_vo_eco.toml`, with the same
locked limits and a frozen table on the 1.0 DEF that keeps ports, pins, pin
order, outline and the place of every unchanged cell. `make eco-views`
writes the hand-off set of 1.1 from the ECO's database into
`build/eco/views/`: the GDS that sign-off read, the abstract LEF, Liberty
at three corners written one corner a session, the netlist, a SPEF for each
corner, a stand-alone SDC for each mode, and the memory set-up script. `make
eco-abstract-check` passed on it in the release checkout.

## What is closed and what is open

Closed for both releases: the specification, the bit-exact model, the RTL
at full size (one lane; 112,203 synthesized cells in 1.0, 112,781 in 1.1),
the self-checking bench against the model (11 runs in 1.1, nine in 1.0,
passing in both simulators), equivalence of the synthesized and routed
netlists, and a routed, extracted layout that passes every check of the
sign-off command in both modes at every corner. The project's own checks
pass on each layout: no unknown control output after reset (and no unknown
read data after a window read in 1.1), all 16 scan chains shift, idle power
within its limit and plan, the flow's final figures, the 512x64, size and
floorplan checks, and the abstract check of the hand-off views. Release 1.1
also settles five findings on 1.0: the hand-off SDC's bounds, now checked
bound by bound at every corner; the flow's drop figure, reconciled with
sign-off's (the chip grid budgets the block at 0.1% per rail); the run table's
stand-in row; the release names; and the tie cells' cost, stated in the
integration notes.

Open and not checked:


- DRC ran without the kit's extra rules, which a release of a block over
  10,000 cells leaves out.
- The hand-off views were timed in a small top of our own. The block has
  not been placed in the processor's top, so the antennas across its edge
  and the chip grid's own drop are not checked.
- The flow's own drop analysis still reads the estimation resistances that
  its database holds (24.4 mV at slow with default activity); the 1.0
  scripts were left as they are. `make supply-drop` gives the reconciled
  figures. Dynamic drop was not analysed.
- The window's pass count wrapping at 65,536 is not tested, and a window
  read in the cycle next to a refinement read is aimed at only in the unit
  bench of the register port.
- One mutant in the new logic survives in extra draws: the window's read
  request held high at the memory's read enable, which adds reads that no
  output uses.
- signoff/pending lists nothing.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks and their self-tests, `signoff run
signoff/cherbourg_vo.toml --only lock,design,bench,coverage,mutants`,
synthesis and the layout of 1.0 at full size, the ECO of 1.1 through its
final stage with its own bench, coverage and mutants, early, flow-result,
scan and equivalence checks, the flow-result, early, floorplan, spare-cell,
scan, 512x64 and four-state checks of 1.0, the hand-off views with the abstract
check, and the two equivalence proofs of 1.0. `make signoff` rebuilds both
releases from a clean checkout and runs the whole sign-off of each, each
followed by its own checks (`SIGNOFF_FLAGS=--record` renews
runs/signoff.csv). Other targets: `make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make gds`, `make views`, `make
abstract-check`, `make clock-paths`, `make clock-tree` (tree figures of one
layout stage), `make arrival-reference` (release 1.1's clock arrivals, given
its DEF and views), `make checks`, `make supply-drop`
(static drop at three corners on the workload's activity), and for the ECO
`make eco`, `make eco-route`, `make eco-checks`, `make eco-views`, `make
eco-abstract-check`, `make eco-signoff`, `make eco-picture`. Every build
runs at eight threads unless told, and a layout repeats exactly at a fixed
thread count.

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
| tb/ | top-level testbench, unit benches and check benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | test inputs written by the project |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | layout stages from floorplan to GDS, the ECO stages, and their settings |
| scripts/ | memory set-up copy, own checks, views, GDS merge, pictures |
| signoff/ | sign-off configurations of both releases, locked limits and open items |
| eco/ | the change of release 1.1, as a patch on the 1.0 sources |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration, floorplan, checks, review, unit notes |
| runs/ | table of runs and a record of each run that decided something |
