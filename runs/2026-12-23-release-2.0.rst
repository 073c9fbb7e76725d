Release 2.0: the next base layer
================================

Release 2.0 is a new base layer of the block, as the architecture's
section Release 2.0 plans it: the function of release 1.1 with the residual
window in the sources, the edge of 1.1, workload power cut by at least 10%,
tie cells shared, spare-cell groups for metal-only fixes, and the mean
clock arrival at the port registers held to 1.1's. This record gives the
sign-off from a clean checkout, the own checks, the power before and after
with each change's gain, and every run that failed on the way. The first
release run, at df9324c, failed the abstract check and did not land; the
release is dd18ad8, which adds the tree and sizing steps of section Clock
arrival.

Sign-off from a clean checkout
------------------------------

A fresh clone of dd18ad8, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

Synthesis, the layout (final DEF SHA-256 de0f5751...) and the whole
sign-off ended::

    SIGNOFF PASS cherbourg_vo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - df9324c
     - release 1.1
   * - workload power, typical (goal at most 85.5 mW)
     - 60.18 mW
     - 60.15 mW
     - 95.0 mW
   * - setup slack at slow
     - +0.080 ns
     - +0.127 ns
     - +0.320 ns
   * - hold slack (fast)
     - +0.109 ns
     - +0.112 ns
     - +0.100 ns
   * - static drop
     - 0.718 mV (0.060%)
     - 0.69 mV (0.058%)
     - 1.116 mV (0.093%)
   * - clock skew, port skew
     - 0.421 ns, 0.280 ns
     - 0.233 ns, 0.110 ns
     - -, 0.078 ns
   * - synthesized cells
     - 105,595 (101,864 logic)
     - the same
     - 112,781 (108,429 logic)
   * - coverage, lines and branches
     - 99.7%, 97.1%
     - the same
     - 99.7%, 97.9%
   * - mutants killed, all and control
     - 93.3%, 100%
     - the same
     - 93%, 100%
   * - frame cycles, window wait
     - 41,977, 1,092
     - the same
     - 41,977, 1,092

The figures came out in ``runs/signoff.csv``, which ``--record`` wrote. The
mutant check set aside 26 draws by its rule (a RAM's idle pins, unused
reads, order of words or scan mode) and redrew them; the two survivors
are ``u_best.best_index[4]`` inverted and one case match of the hypothesis
program. The held window read request, which adds only unused reads, falls
under that rule; the top smoke bench counts the residual memory's reads and
fails on it. The port skew rose because the port registers' branch is now
early against the rest of the tree (section Clock arrival).

CI ran on dd18ad8 from a fresh clone with an empty HOME (``.ci/run``): all
27 steps passed in 14 minutes.

Own checks on the release layout
--------------------------------

``make signoff`` then ran every check in ``RELEASE_CHECKS`` on the same
layout, and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size-check
     - pass, 101,864 logic cells
   * - four-state (RTL, synthesis, layout)
     - pass, no unknown control output, 2 window reads with known data
   * - scan flush
     - pass, 16 chains of 16,496 flops (core chains of 1,095 and 1,096),
       1,694 spare cells tied as required
   * - idle power
     - pass, 4.3% (2.50 of 58.62 mW of standard cells)
   * - clock report
     - pass; ``clk`` all sinks 0.591 to 1.280 ns at typical
   * - 512x64, floorplan, flow result
     - pass; the flow's slew headroom 0.492
   * - edge against release 1.1
     - pass, 364 ports, 11 macros, die and rows as in the summary
   * - spare cells
     - pass, 154 groups, farthest cell 96.4 um from a group, 3,070 tie
       cells
   * - views
     - written
   * - abstract check
     - pass: lef, pins against 1.1's, sdc, timing (every port group within
       7.5 ps of the routed block at slow, 5.6 at typical, 4.5 at fast) and
       arrival (+12.0, -4.0, -13.0 ps from 1.1's at slow, typical, fast)
   * - supply-drop (reconciled), typical
     - 0.540 mV on VDD, 0.718 mV on VSS, equal to sign-off's 0.718 mV
   * - flow-drop, typical
     - 1.096 mV on VDD, 1.101 mV on VSS (the flow's own analysis; the
       integration notes give why the tools differ)
   * - ECO stage with no change (R6)
     - pass: 126,349 cells at start and end, 1,694 of them spare, none
       added, removed, resized or moved, no net routed again

Power before and after
----------------------

The breakdown of the 1.1 layout (record Power breakdown of the release 1.1
layout) and that of the 2.0 layout, the same rule (``make
power-breakdown``) on the clean checkout's final netlist, busy window of the
workload at typical, 125,925 cycles:

.. list-table::
   :header-rows: 1

   * - class, busy window
     - release 1.1, mW
     - release 2.0, mW
     - df9324c, mW
   * - clock buffers
     - 26.86
     - 11.47
     - 11.46
   * - clock gates
     - 0.43
     - 2.98
     - 2.98
   * - register clock pins
     - 37.59
     - 17.90
     - 17.90
   * - register data
     - 14.02
     - 14.38
     - 14.38
   * - combinational logic
     - 15.44
     - 11.85
     - 11.82
   * - SRAMs
     - 3.08
     - 3.08
     - 3.08
   * - total
     - 97.41
     - 61.66
     - 61.63

By unit, the lane went from 52.74 to 39.45 mW, the refinement from 11.03 to
8.15, the memories from 11.83 to 7.33, the hypothesis unit from 8.37 to
2.18 and the frame control from 7.15 to 1.38. Idle is 4.3% of busy (limit
15%). The two buffers taken out of the port registers' branch and the 60
drivers sized up in the outputs' cones moved the busy window by 0.03 mW.

Each change and its gain, in the order they were made:

.. list-table::
   :header-rows: 1

   * - change
     - measured on
     - before
     - after
   * - lane valid chain cleared at an edge, inferred gates need eight bits
     - synthesized netlist, busy window, simulation's clock activity, standard cells
     - 84.13 mW
     - 71.60 mW
   * - eighteen leaf gates in the RTL over the holding groups
     - the same
     - 71.60 mW
     - 51.47 mW
   * - hypothesis datapath, LFSR and refinement sums gated
     - the same
     - 51.47 mW
     - 48.40 mW
   * - solver pose gate (kept for its register count, not its power)
     - the same
     - 48.40 mW
     - 48.61 mW
   * - clock tree: root gates held, buf_2 to buf_16, 120 ps leaf slew,
       leaf gates centred, 160 um clusters, 800 um repeat distance
     - trial layout of the 2.0 netlist before the leaf gates, clock power by
       the timer's default activity
     - 43.4 mW
     - 28.4 mW
   * - downsizing after route (stage 6_4_size)
     - the same trial layout, combinational power by default activity
     - 117.98 mW
     - 117.38 mW
   * - all of them, with shared ties and spare cells
     - sign-off's workload power
     - 95.0 mW (1.1)
     - 60.15 mW (df9324c)
   * - padding above the port registers' branch out, slow edges in the
       outputs' cones sized up (for R9 and the timing views, not for power)
     - sign-off's workload power
     - 60.15 mW (df9324c)
     - 60.18 mW (dd18ad8)

Operand holding was not forced: the lane's multipliers work in both cycles
of a track and the lane holds a track in 88% of the cycles its gate is
open, and the refinement's rows run in every cycle of a pass. The gates
added clock-gate power (0.43 to 2.98 mW) and hold buffers (2,282 at
df9324c after sizing, 2,515 on the release with its early port branch),
which the review asked to keep few; they were counted, not cut.

Downsizing and sign-off's slack (R8)
------------------------------------

Stage 6_4_size times setup at slow on parasitics extracted as sign-off
extracts them. On the release layout it first sized up 60 drivers in the
outputs' cones (section Clock arrival), then resized 1,955 cells in all and
added 118, with 5,242 cells of the port cones held. Setup at slow was
+0.188 ns on sign-off's parasitics before sizing and +0.183 ns on the
flow's own after it; sign-off read +0.080 ns on the sized layout. At
df9324c the stage resized 1,393 cells and added 83, and sign-off read
+0.127 ns; the early port registers' branch takes setup slack from the
paths into it. On the trial layout of 67e6544 sign-off read +0.186 ns
before and +0.090 ns after sizing.

Spare cells and ties
--------------------

154 spare groups (1,694 cells) stand on a 149.76 x 151.2 um grid, 30 of
them moved off a halo; every standard cell is within 96.4 um of a group,
and all 3,696 spare inputs are tied as required (``make spare-check`` on
the placed DEF).
Constant pins share tie cells: 15,733 became 3,070, at most eight pins
each.

Clock arrival (R9) and the slow timing view
-------------------------------------------

The mean ``clk`` arrival at the 564 port registers, from the views of each
layout, against release 1.1's (1.651, 1.068, 0.736 ns):

.. list-table::
   :header-rows: 1

   * - layout
     - slow
     - typical
     - fast
   * - f713774, before the root buffers moved
     - +277 ps
     - +174 ps
     - +113 ps
   * - trial: buf_8 and buf_16 only, 84 ps leaf slew
     - +254 ps
     - +157 ps
     - +104 ps
   * - trial: buf_4 to buf_16, 84 ps leaf slew
     - +293 ps
     - +184 ps
     - +121 ps
   * - trial: 84 ps leaf slew
     - +297 ps
     - +174 ps
     - +108 ps
   * - trial: no inferred gates behind the RTL's (613 port registers)
     - +144 ps
     - +90 ps
     - +60 ps
   * - df9324c (root buffers beside the pins)
     - +246 ps
     - +141 ps
     - +82 ps
   * - release, dd18ad8 (padding above the port registers' branch out)
     - +12 ps
     - -4 ps
     - -13 ps

Reading the df9324c tree, cell by cell from the clock pin, showed the
cause. The leaf gates put a second gate on 8,063 registers' clock paths and
a third on 923, all in the hypothesis datapath, and those paths set the
tree's latency with little padding (2.0 ns at slow). Every other branch is
padded to them. 560 of the 564 port registers hang below one buffer
(``clkbuf_leaf_5_clk``, 964 sinks), and above it stood two ``sg13g2_buf_2``
side by side, each with one load, 126.7 and 137.0 ps at slow on the
views' parasitics and 58.8 and 59.7 ps at fast. flow/cts.tcl now walks
down from the clock pin to the lowest buffer above 95% of the port
registers and takes out the single-load buffers straight above it, at most
``port_branch_padding`` (2). At the tree stage, on the flow's placement
estimate, the port registers' mean late arrival went from 2.073 to 1.826 ns
and the early one from 0.859 to 0.767 ns.

A buffer's delay scales about 2.4 times between slow and fast, and the
offset scaled three times, so taking buffers out cannot bring both ends
closer than about 12 ps; the release stands at +12 and -13 ps. Trials on
the df9324c placement, the tree stage alone, measured with the flow's
estimate at each corner (the routed layout read 78 to 88 ps earlier at
every corner):

.. list-table::
   :header-rows: 1

   * - trial
     - port registers, slow, typical, fast
     - what it showed
   * - the tree as built
     - 1.975, 1.297, 0.904 ns
     - reference
   * - leaf drivers of port registers moved up their branch to an earlier
       net, 91 of them
     - 1.977, 1.328, 0.950 ns
     - no gain: the earlier nets lie up to 1.2 mm away
   * - ``set_clock_latency -0.25`` on the port registers, built as skew
     - 1.942, 1.286, 0.905 ns
     - the builder made the other registers later instead (mean of all
       2.134 ns at slow, against 1.964)
   * - root gates free to move, or gates allowed to be copied
     - 2.139, 1.397, 0.972 ns; the copy option changed nothing
     - later
   * - skew bounds of 0, 1.2 and 2.0 ns
     - 2.065 to 2.121 ns at slow
     - later
   * - one padding buffer out
     - 1.882, 1.239, 0.865 ns
     - half the gain
   * - both padding buffers out
     - 1.739, 1.150, 0.807 ns
     - taken into the flow

The rest of the tree keeps its balance, so the 964 registers of that
branch are early against the others by about 0.25 ns at slow and 0.1 ns at
fast. Sign-off's clock check reads 0.421 ns of clock skew and 0.280 ns of
port skew on the release (0.233 and 0.110 ns at df9324c), within its
bounds, and hold repair took 2,515 hold buffers (2,282 at df9324c).

The timing views at df9324c differed from the routed block by up to
12.1 ps at slow, against the 10 ps bound, on ``trk_ready`` and
``odo_ready``. On the development layout of the new tree ``trk_ready``
still read 10.5 ps. Its latest path runs from the core reset
synchronizer through the reset tree, and its last ``buf_2`` drove 0.19 pF
with a 0.60 ns edge at slow. With an ideal clock edge and no driver on
``clk``, the view was 4.9 ps later than the block; with a ``buf_8`` there,
written into a view in a trial session, 1.4 ps. The rest, about 5.6 ps on
every port group, is the clock pin's driver against the pin capacitance
into which the view lumps the pin's net. Stage 6_4_size now sizes up the
drivers in the outputs' cones until no edge at their loads is slower than
0.3 ns at slow (60 drivers on the release), and every port group of the
views is within 7.5 ps of the block. Sizing up the two drivers of
``scan_mode`` whose 0.78 ns edge reached the reset bypass multiplexer was
tried first. OpenROAD's timer had taken the multiplexer's output edge from
that held input, but the layout tool's timer, which the check runs, had
not, and the difference stayed at 10.5 ps; that sizing was taken out
again.

What failed on the way
----------------------

- f713774, development checkout, whole sign-off: ``SIGNOFF FAIL``, rtl and
  record. The four capture registers of a bank's track slices were one
  array written on two gated clocks, which sign-off's RTL reader kept as a
  memory (``$mem_v2``) and could not map. 961419b gives each slice its own
  register. The record check failed on the moved figures, which the
  release run renews with ``--record``. Power was 60.06 mW, setup +0.071 ns.
- CI at f713774: 24 passed, abstract-check failed (timing view, above).
- 92b8f7b, clean checkout: ``SIGNOFF PASS cherbourg_vo: 29 passed``
  (60.15 mW, setup +0.039 ns), but CI at the same commit failed flow-result
  and the ECO's flow-result: the residual memory's ``A_ADDR[7]`` had 0.553
  of 0.595 ns of slew at slow, a headroom of 0.070 against 0.1, from a weak
  driver that repair_design left alone once the root buffers had moved.
  df9324c buffers any SRAM input short of headroom beside its pin (one
  buffer here; headroom 0.377). That run's own checks were stopped.
- df9324c, clean checkout, the first release run of 2.0: ``SIGNOFF PASS
  cherbourg_vo: 29 passed`` (60.15 mW, setup +0.127 ns, hold +0.112 ns,
  DEF SHA-256 4aafef41...), and every own check passed but the abstract
  check: the slow view was 10.4 and 12.1 ps off on the ``trk_`` and
  ``odo_`` outputs, and the arrival, run on CI's views of the same DEF, was
  +246, +141 and +82 ps. CI at df9324c: 26 steps passed, abstract-check
  failed, 17 minutes; that release did not land.
- Development layout, first form of the port branch search: the padding
  buffer itself holds the same 964 sinks as the branch below it, and the
  search took it for the branch, so only one buffer came out (late arrival
  2.073 to 1.974 ns at the tree stage). The search now walks down from the
  clock pin instead.
- Development layout with both padding buffers out: the arrival passed
  (+17, -1, -11 ps), the timing view did not (``trk_ready`` 10.5 ps at
  slow), which led to the sizing of slow edges in the outputs' cones.
