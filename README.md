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
SRAMs. Release 4.2 is the block of release 4.1, on the outline of 4.0,
2396.16 x 1606.50 um within the 3.85 mm2 slot of the 144 MHz processor,
with the core's read data kept clear of the register port's take after a
short core reset. It runs its core clock at 128 MHz (mode `func`) or at
144 MHz (mode `func_144`, the speed grade for a processor whose camera runs
its pixel clock at 72 MHz), with the same schedule in cycles at both.

![Routed layout of release 4.2](runs/cherbourg_vo.png)

![Global-route congestion of release 4.2: gcells by usage over capacity on Metal2 to Metal5, dark blue up to 50%, blue to 70%, green to 80%, yellow to 90%, orange to 100%, red where a layer overflows](runs/cherbourg_vo_congestion.png)

![Placed cells of release 4.2, with the 146 spare-cell groups in blue](runs/cherbourg_vo_placed.png)

**Status: release 4.2 is signed off: SIGNOFF PASS, with every own check
passed. Its design inputs are those of commit d578011, and its checks those
of commit 0bbba93.** A clean checkout of d578011 built the layout (`make
final THREADS=8`, routed DEF SHA-256 202dde0e...), and at 0bbba93, which
adds the reset bench's test T and documents, none of them an input of the
layout, ran `make signoff THREADS=8 SIGNOFF_FLAGS=--record`: `SIGNOFF PASS
cherbourg_vo: 29 passed`, with the locked testbench of the edge-sampled
resets passing all 16 runs on the RTL and both netlists, coverage and
mutants measured, setup and hold met in `func`, `func_144` and `shift` at
every corner and every goal met (runs/2026-12-25-release-4.2.rst, section
Release run). Every own check of `make signoff` passed, with no failure
printed and no error from make, and `make unit-resets` passes at 128 and
144 MHz. CI on a fresh clone of 52d58e0 with an empty HOME passed all 31
steps, the focal-length and baseline cases and their bad cases among them,
and wrote the release's DEF byte for byte. The commits after d578011
add the reset bench's test T, the focal-length and baseline cases with
their smoke-bench runs, documents, records and pictures; none is an input
of the layout.
Release 4.1 (commit bc768be) ended SIGNOFF OPEN on the locked bench of its
time and has the fault that 4.2 mends.

| target | limit or goal | release 4.2 | release 4.1 | run |
|---|---|---|---|---|
| die area | goal at most 3,850,000 um2 | 3,849,431 um2 (2396.16 x 1606.50 um) | the same | whole sign-off, `make floorplan-check` |
| placed standard-cell area | goal at most 2,112,000 um2 | 2,091,722 um2 | 2,075,427 um2 | whole sign-off |
| setup at slow_1p08V_125C, 144 MHz (`func_144`) | 6.944444 ns, slack >= 0 | +0.026 ns | +0.051 ns | whole sign-off |
| setup at slow_1p08V_125C, 128 MHz (`func`) | 7.8125 ns, slack >= 0 | +0.868 ns | +0.893 ns | whole sign-off |
| setup in `shift` at slow, `scan_en` timed | 40 ns, slack >= 0 | +18.056 ns; `scan_en` paths +22.243 ns | +18.937 ns; +21.406 ns | whole sign-off, `make scan-enable-timing` |
| hold at every corner, every mode | slack >= 0 | +0.100 ns (fast) | +0.104 ns (fast) | whole sign-off |
| memory reads at 144 MHz | SRAM clock at least 0.45 ns ahead of its capture registers at slow | 0.739 to 0.891 ns ahead; reads and macro inputs met | 0.705 to 0.831 ns | `make clock-lead`, whole sign-off |
| clock skew at slow (`clock_skew_ns`) | goal at most 0.25 ns | 0.207 ns | 0.173 ns | whole sign-off |
| setup paths losing skew | none of the 100 worst at slow loses over 0.10 ns unless on purpose | worst 0.051 ns | worst 0.055 ns | `make clock-setup-skew` |
| hold buffers | goal at most 2,282 | 1,587 | 1,095 | `make flow-check`, `make hold-branches` |
| workload power at typical, 128 MHz | goal at most 63.2 mW | 58.95 mW | 59.12 mW | whole sign-off |
| workload power at typical, 144 MHz | reported beside it | 67.60 mW (own script; 60.10 mW at 128 MHz) | 67.80 mW (60.30 mW) | `make check-idle-power-modes` |
| standard-cell idle power | at most 15% of the workload's, at both clocks | 3.3% at 128 MHz, 3.3% at 144 MHz | 3.2%, 3.1% | `make check-idle-power-modes` |
| flow against sign-off | within 20 ps on sign-off's ten worst setup (slow) and hold (fast) endpoints in `func_144` | setup 0.4 ps, hold 0.2 ps | 1.7 ps, 0.1 ps | `make correlation` |
| static IR drop | 3% per rail | 0.050% (0.600 mV, VSS) | 0.045% | whole sign-off; `make supply-drop`, `make flow-drop` |
| routability | no detailed-router violation after route and sizing | none; global route 179 edges over the derated capacity | none; 207 edges | layout stages, `make congestion` |
| DRC and LVS | no marker | 0 DRC markers (main deck), LVS clean | the same | whole sign-off |
| reset behaviour | outputs and residual macro pins change only after a clock edge; `reg_rdata` constant under `reg_ack`; no load of the core's read data within one core period of the port's take | passes `make unit-resets` (tests R, A, B, L, T at 128 and 144 MHz); closest load 19.5 ns after a take at 144 MHz | passed R, A, B, L at 128 MHz; fails T and L of the current bench | `make unit-resets` |
| focal lengths and baselines with a carry digit | result words, frame length and status equal to the model's, for `FOCAL` and `BASELINE` each at 0x9C40, 0x7FC0 and 0xFFC0 | 6 of 6 on the 4.2 RTL; both bad cases (a carry's OR made an AND) fail at word 0 | not run | `make carry-cases`, `make carry-cases-selftest` |
| locked bench | every run passes | 16 of 16, also on both netlists | 12 of 16 on the bench of its time | whole sign-off |
| frame cycles | at most 41,977, equal to the model's schedule | 41,977, equal | 41,977 | bench `test=workload` |
| window read wait | at most 2N + 68 core cycles | 1,092 | 1,092 | bench `test=window` |
| edge | 4.0 pin summary; no signal pin in front of a macro, two tracks between pins | passes: 364 ports, 11 macros | the same | `make edge-check` |
| clock arrival at the port registers | reported beside 3.0's and 1.1's | +116, +79, +57 ps against 3.0's (slow, typical, fast) | +81, +45, +27 ps | `make arrival-table` |
| hand-off views | timing views within 10 ps of the routed block on the optimistic side and 20 ps on the pessimistic one | pass; largest single port 7.1 ps (`trk_ready`, slow) | pass; 7.7 ps | `make abstract-check` |
| spare cells and ties | groups on a grid, every cell within 96.84 um of a group; tie rule on the final DEF | 146 groups, farthest cell 94.04 um; 2,991 tie cells | 146 groups, 94.04 um; 3,013 | `make spare-check`, `make spare-check-final` |
| synthesized cells | at most 210,000 (own check: 157,500 logic cells) | 107,217 (103,738 logic) | 107,115 (104,029) | whole sign-off, `make size-check` |
| memories | 11 of 512x32, no 512x64 | the same | the same | `make no-512x64` |
| bench quality | mutants and coverage as the limits give | mutants 93.3% and 100%; coverage 99.7% of lines and 97.0% of branches | not measured (bench rows pending) | whole sign-off |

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
  `THREADS=8`, from `make final` and then `make signoff`, on the outline of
  1.0 to 3.0 for chips that keep the old slot.
- Release 4.0: commit 9b0b85c (routed DEF SHA-256 9c451053...), the same
  way; six, seven and eight threads write the same DEF.
- Release 4.1: commit bc768be (routed DEF SHA-256 b981b4bc...), the same
  way, as a new layout run on the 4.0 outline; SIGNOFF OPEN on the locked
  bench of its time.
- Release 4.2: commit d578011 (routed DEF SHA-256 202dde0e...), the same
  way, as a new layout run on the 4.0 outline.

The functional and metal-only ECO stages (`make eco`, `make eco-unchanged`,
doc/eco.rst; `make eco-metal`, `make eco-metal-unchanged`,
doc/eco_metal.rst) served the 4.0 database and run at commit ca23bfe, where
a patch in `eco/` is mapped only from a rebuilt 4.0 DEF whose SHA-256
`flow/release_4.0_final_def.sha256` gives. Releases 4.1 and 4.2 are new
layouts and do not use them, so they are outside the build, `make signoff`
and CI; their scripts stay in the tree.

## What changed for 4.2

Release 4.2 mends one fault of 4.1 on the same outline, limits and schedule
(runs/2026-12-25-release-4.2.rst). The register port takes the core's read
data two `hk_clk` edges after its first synchronizer stage saw the core's
acknowledge. A core reset shorter than one `hk_clk` period could pass
unseen by the port, and the core then performed the read again and
reloaded its read data five core cycles after its clear, so the take could
land within a core period of the reload. A three-bit settle count, cleared
with the core, now holds off the core's request until the eighth `clk` edge
after the clear is released, so a reload comes ten core periods or more
after the clear, at least 19 ns after any take at 144 MHz. The first
register access after a core reset is acknowledged one or two `hk_clk`
cycles later than in 4.1 (interface specification, section Resets).

Test T of `make unit-resets` checks every take against the loads of the
core's read data at 128 and 144 MHz; it fails on the RTL of 4.1 (a take
0.281 ns after a reload at 144 MHz) and passes on 4.2. The locked testbench
now follows 4.1's edge-sampled resets, so `tb/pending` holds no bench,
netlist, coverage or mutant row, and sign-off passes.

## What changed for 4.1

Release 4.1 mends three faults of 4.0 on the same outline, limits and
schedule (runs/2026-12-25-release-4.1.rst):

- Resets: each reset synchronizer samples its reset at clock edges, with no
  asynchronous clear, and a run level gates `trk_ready`, `odo_ready`,
  `res_valid`, `res_last`, `reg_ack` and the residual memory's enables one
  edge ahead of the clear. These outputs and the residual macro's pins now
  change only after an edge of their clock, also when a reset is asserted,
  and fall at the second or third edge after the reset falls, where 4.0
  lowered them at once (interface specification, section Resets).
- Register port: `reg_rdata` comes from a hold register on `hk_clk` loaded
  at the edge that raises `reg_ack`, so a read that the core performs again
  after a core reset no longer changes it while `reg_ack` is high.
- Scan: the shift mode times `scan_en` to the scan flops and clock gates,
  and the integration notes (section Scan) give its settle time.
- Layout: each SRAM's capture registers stand beside its read data pins,
  after a first layout lost the residual read by 0.096 ns on one register
  that the placer had pulled 750 um away.
- Documents: the window sweep across a core reset, the triangulation error
  bound, the reset bounds at 144 MHz, the wait of an access across a core
  reset, a request held through a housekeeping reset, and the read data of
  a read performed twice.

The new `make unit-resets` bench failed on the RTL of ca23bfe and passes on
4.1. The locked bench asks for the outputs low at the first edge after a
reset falls, so four of its runs fail there and stand in `tb/pending`, with
the coverage and mutant checks that they stop.

## What changed for 4.0

Each change names the report that called for it; the release record gives
the tables (runs/2026-12-24-release-4.0.rst):

- Outline: the largest 3:2 core in whole sites and rows whose die stays
  within the locked goal, 4,950 sites by 419 rows, frozen in the settings
  (floorplan notes, section Outline). The floorplan check takes the die goal
  in place of 3.0's 62% start and keeps its 80% ceiling.
- Floorplan: the same macro rows and order, with 10.08 um channels and
  side halos where 3.0's 40 um channels had carried at most two nets (`make
  channel-wires`), the 40 um halo kept on every pin edge and north of the
  residual memory, and pins placed from the new macro places with 3.0's
  sides, order, layers and shapes. One 4.0 pin summary
  (`flow/edge_release_4.0.txt`) serves the edge and abstract checks.
- A density trial with 3.0's settings routed clean but lost 0.3 to 0.4 ns
  on the solver paths after routing and took 2,601 hold buffers. The flow
  now repairs setup on the routed design before hold, the layout tool's
  estimates come from the kit's extraction rules (tools/), the hold margin
  is 0.045 ns, and the tree has no capture delay on the multipliers, which
  had set the skew at 0.291 ns. No RTL change was needed (`make
  trial-table`).
- Spare grid of 309 sites by 38 rows, and tie nets measured from the tie
  cell's pin.

Every processor that takes 4.0 places a new footprint and times its top
anew with 4.0's views; the integration notes give the pins, straps and the
clock arrival against 3.0's and 1.1's.

## Release 3.0: what changed for 144 MHz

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

Closed: the specification, the bit-exact model, the RTL at full size,
equivalence of the synthesized and routed netlists, and a routed,
extracted 4.2 layout signed off by the sign-off command (SIGNOFF PASS) in
`func`, `func_144` and `shift` at every corner, with the locked testbench,
coverage and mutants passing and the die, cell area, power and skew goals
met. The own reset bench (`make unit-resets`, at 128 and 144 MHz) and the
unit benches pass. These own checks pass on the 4.2 layout: four-state,
scan flush, idle power at both clocks, 512x64, size, floorplan with the die
goal, flow result in both functional modes with the hold-buffer goal,
correlation, the edge against the 4.0 pin summary, spare cells and the tie
rule on the final DEF, the clock report and clock reports (SRAM leads,
skew, skew on the worst paths, hold buffers by branch, `scan_en` against
the shift clock), the views' LEF, pin, constraint, timing, writer and
arrival parts, the arrival table, and both drop figures.

Open and weak points:

- At power-up the outputs are undefined until each reset has been sampled
  at three edges of its clock, and a reset must be held for two clock
  periods with the clock running (interface specification, section
  Resets).
- An access that the core performed just before a short core reset can be
  acknowledged after the release, at the first to third `hk_clk` edge,
  although the reset undid it (interface specification, section Resets).
- The read data take is kept clear of a reload by the settle count while
  nine core periods are longer than two `hk_clk` periods (a core clock
  below 180 MHz with `hk_clk` at 40 MHz). The reset bench measures the
  margin in zero-delay simulation only (19.5 ns at 144 MHz).
- Between frames the residual macro's address follows the held window
  index, which changes at `hk_clk` edges while the macro is not enabled, as
  in 4.0; the reset bench checks the pins only during frames.
- The reset bench runs in zero-delay simulation, at one lane, and does not
  apply both resets at once except at power-up.
- The `scan_en` tree is long chains of small buffers, met with 22.2 ns to
  spare in shift but not sized for a faster shift clock.
- The band is placed at about 79%, the flow depends on the routed setup
  repair and on the estimates from the kit's rules, and the global route
  had 179 edges over the derated capacity, hottest west of the residual
  memory, in the south-east and in the north-west of the logic; the router
  cleared them. Setup at 144 MHz has 26 ps to spare at slow.
- Hold at fast is +0.100 ns. The block's own sign-off cannot see the top's
  clock, so a top should keep the 4 to 6 ps that flat timing across a
  hierarchy has cost elsewhere.
- The clock arrives at the port registers 116, 79 and 57 ps later than on
  3.0 (slow, typical, fast), 35 ps more at slow than on 4.1; its cause was
  not traced.
- The views' model writer adds its own error on the latest arcs (7.1 ps on
  `trk_ready` at slow); its cause inside the writer is not known.
- DRC ran without the kit's extra rules, which a block over 10,000 cells
  leaves out. The block has not been placed in a processor top, so the
  antennas across its edge and the chip grid's own drop are not checked.
- The flow's own drop figure (`make flow-drop`) and sign-off's differ by
  tool; `make supply-drop` stays the reconciled figure (integration notes).
- The mutant that holds the window's read request at the memory's read
  enable is set aside by sign-off's rule (unused reads); the locked top
  bench cannot see it, and the top smoke bench catches it.
- The focal-length and baseline cases run in the top smoke bench, since
  the locked bench allows no more runs; sign-off's mutant check would still
  report a carry's OR made an AND as a survivor (Cherbourg-VO verification,
  section Mutation check).
- The drop-seen clock assertion runs in `make simulate`, not in sign-off's
  own bench runs, which allow no hierarchical names.
- The ECO stages were not run again here; they belong to the 4.0 database
  at ca23bfe. Releases 1.0 to 4.1 were not signed off again in full here.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's own checks and their self-tests, the own reset bench
(`make unit-resets`), the focal-length and baseline cases in the top
smoke bench and their bad cases (`make carry-cases`, `make
carry-cases-selftest`), `signoff
run signoff/cherbourg_vo.toml --only lock,design,bench,coverage,mutants` (PARTIAL, since it leaves checks out),
synthesis and the layout at full size to the final stage, the flow result
in both functional modes with the hold-buffer goal, the congestion report,
the SRAM clock leads, the clock report, clock reports, flow drop and
correlation self-tests, the early, floorplan, edge, spare-cell, final tie,
512x64, four-state and scan checks, the hand-off views with the abstract
check, and the two equivalence proofs. `make signoff` runs the whole sign-off and then every own check of
the release on its layout (`SIGNOFF_FLAGS=--record` renews
runs/signoff.csv). Other targets: `make synth`, `make floorplan`, `make
place`, `make cts`, `make route`, `make gds`, `make picture`, `make views`,
`make abstract-check`, `make arrival-table`, `make trial-table`, `make
correlation` (after sign-off), `make check-idle-power-modes`, `make
clock-paths`, `make clock-tree`, `make clock-reports` (SRAM clock lead,
skew, skew on the worst setup paths and hold buffers by branch), `make
arrival-reference`, `make checks`, `make power-breakdown`, `make
supply-drop`, `make flow-drop`, `make flow-drop-placed` (the drop before
routing), `make congestion` (global-route usage and overflow by layer and
its picture), `make channel-wires`, `make edge-check`, `make edge-summary`,
`make sdc-selftest`, `make spare-check`, `make unit-resets` and `make
scan-enable-timing` (scan_en against the shift clock, also part of the
clock reports). Every build runs at eight threads unless told, and a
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
| flow/ | layout stages from floorplan to GDS, their settings, the ECO stages of 4.0 (run at ca23bfe), the 4.0 pin summary that the edge and abstract checks read, 1.1's edge summary from which the floorplan takes each port's side, order and shape, and the clock arrival references of 1.1 and 3.0 |
| scripts/ | memory set-up copy, own checks, views, GDS merge, pictures |
| signoff/ | sign-off configuration and the locked limits |
| tools/ | everything that names the team's tools |
| doc/ | specification, interface, integration, floorplan, checks, review, unit notes |
| runs/ | table of runs and a record of each run that decided something |
