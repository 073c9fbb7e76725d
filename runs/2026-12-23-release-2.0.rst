Release 2.0: the next base layer
================================

Release 2.0 is a new base layer of the block, as the architecture's
section Release 2.0 plans it: the function of release 1.1 with the residual
window in the sources, the edge of 1.1, workload power cut by at least 10%,
tie cells shared, and spare-cell groups for metal-only fixes. This record
gives the sign-off from a clean checkout, the own checks, the power before
and after with each change's gain, and every run that failed on the way.

Sign-off from a clean checkout
------------------------------

A fresh clone of df9324c, with ``build/`` a link to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

Synthesis, the layout (final DEF SHA-256 4aafef41...) and the whole
sign-off ended::

    SIGNOFF PASS cherbourg_vo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.1
   * - workload power, typical (goal at most 85.5 mW)
     - 60.15 mW
     - 95.0 mW
   * - setup slack at slow
     - +0.127 ns
     - +0.320 ns
   * - hold slack (fast)
     - +0.112 ns
     - +0.100 ns
   * - static drop
     - 0.69 mV (0.058%)
     - 1.116 mV (0.093%)
   * - clock skew, port skew
     - 0.233 ns, 0.110 ns
     - -, 0.078 ns
   * - synthesized cells
     - 105,595 (101,864 logic)
     - 112,781 (108,429 logic)
   * - coverage, lines and branches
     - 99.7%, 97.1%
     - 99.7%, 97.9%
   * - mutants killed, all and control
     - 93.3%, 100%
     - 93%, 100%
   * - frame cycles, window wait
     - 41,977, 1,092
     - 41,977, 1,092

The figures came out in ``runs/signoff.csv``, which ``--record`` wrote. The
mutant check set aside 26 draws by its rule (a RAM's idle pins, unused
reads, order of words or scan mode) and redrew them; the two survivors
are ``u_best.best_index[4]`` inverted and one case match of the hypothesis
program. The held window read request, which adds only unused reads, falls
under that rule; the top smoke bench counts the residual memory's reads and
fails on it.

Own checks on the release layout
--------------------------------

``make signoff`` then ran every check in ``RELEASE_CHECKS`` on the same
layout. All but one passed; ``make signoff`` ended with
exit status 1 for that one:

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
       17,015 scan enables on ``scan_en``, 1,694 spare cells tied as required
   * - idle power
     - pass, 4.3% (2.50 of 58.52 mW of standard cells)
   * - clock report
     - pass; ``clk`` all sinks 0.744 to 1.285 ns at typical
   * - 512x64, floorplan, flow result
     - pass; the flow's slew headroom 0.377
   * - edge against release 1.1
     - pass, 364 ports, 11 macros, die and rows as in the summary
   * - spare cells
     - pass, farthest cell 96.4 um from a group
   * - views
     - written
   * - abstract check
     - lef, pins and sdc pass; **timing fails**, 4 findings at slow (below);
       the arrival part, which follows it, did not run there and was run on
       CI's views of the same DEF (4aafef41...): fails, +246, +141, +82 ps
   * - supply-drop (reconciled), typical
     - 0.631 mV on VDD, 0.690 mV on VSS, equal to sign-off's 0.69 mV
   * - flow-drop, typical
     - 1.062 mV on VDD, 1.108 mV on VSS (the flow's own analysis; the
       integration notes give why the tools differ)
   * - ECO stage with no change (R6)
     - pass: 125,373 cells at start and end, 1,694 of them spare, none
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
   * - clock buffers
     - 26.86
     - 11.46
   * - clock gates
     - 0.43
     - 2.98
   * - register clock pins
     - 37.59
     - 17.90
   * - register data
     - 14.02
     - 14.38
   * - combinational logic
     - 15.44
     - 11.82
   * - SRAMs
     - 3.08
     - 3.08
   * - total
     - 97.41
     - 61.63

By unit, the lane went from 52.74 to 39.40 mW, the refinement from 11.03 to
8.15, the memories from 11.83 to 7.34, the hypothesis unit from 8.37 to
2.18 and the frame control from 7.15 to 1.38. Idle is 4.3% of busy (limit
15%).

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
     - 60.15 mW

Operand holding was not forced: the lane's multipliers work in both cycles
of a track and the lane holds a track in 88% of the cycles its gate is
open, and the refinement's rows run in every cycle of a pass. The gates
added clock-gate power (0.43 to 2.98 mW) and hold buffers (2,282 on the
release layout after sizing), which the review asked to keep few; they were
counted, not cut.

Downsizing and sign-off's slack (R8)
------------------------------------

Stage 6_4_size times setup at slow on parasitics extracted as sign-off
extracts them. On the release layout it resized 1,393 cells and added 83,
with 4,765 cells of the port cones held. Setup at slow was +0.067 ns on
sign-off's parasitics before sizing and +0.200 ns on the flow's own after
it; sign-off read +0.127 ns on the sized layout. On the trial layout of
67e6544 sign-off read +0.186 ns before and +0.090 ns after sizing.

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

The mean ``clk`` arrival at the 564 port registers, from the views of the
release layout, against release 1.1's (1.651, 1.068, 0.736 ns):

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
   * - release (root buffers beside the pins)
     - +246 ps
     - +141 ps
     - +82 ps

The leaf gates put a second gate on 8,063 registers' clock paths and a
third on 923, all of them in the hypothesis datapath, and the tree builder
balances every branch to the deepest. A trial with one buffer driving the
root gates, inserted ahead of the tree, came out later (latency 1.38 to
2.17 ns at the tree stage against 1.27 to 2.05), because the builder
balanced around it. Dropping the inferred gates halved the offset but took
away the gating of 3,800 bits. The item stays open in tb/pending.

The timing view check at f713774 found 48 differences over 10 ps, up to
15.6 ps: the tree builder had put the root buffers 343 um from the clk pin
and 634 um from the hk_clk pin, and the views lump that wire into the pin.
With both root buffers within 60 um of their pins, 4 remain at slow:
``trk_`` outputs 10.4 ps and ``odo_`` outputs 12.1 ps on clock to output. Open in
tb/pending.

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
- CI at df9324c: 26 steps passed, abstract-check failed on the open
  timing view (4 findings at slow), 17 minutes.
