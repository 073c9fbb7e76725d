Release 2.1: drop counters on the spare cells, metal-only ECO
==============================================================

Release 2.1 stops each field of ``DROPPED`` at 0xFFFF, adds the drop-seen
flag as ``STATUS`` bit 4 and moves the ``ID`` revision to 0x02, as a
metal-only ECO on the routed database of release 2.0 (architecture, section
Release 2.1). This record gives the runs from the first ECO layout, which
missed setup, to the third, which meets every goal, and the release run.

**Release 2.1 is signed off.** The release run is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 5539f97 (section
Release run), which ended ``SIGNOFF PASS cherbourg_vo`` and ``SIGNOFF PASS
cherbourg_vo_eco`` with every own check passing. The ECO layout figures
below were first read in the integration build of the same design inputs
and are those of the release run, whose final ECO DEF is the same file bit
for bit; the worst-path tables and the picture were made by hand from the
builds named there.

Rebuild of 2.0
--------------

A fresh clone of dd18ad8 ran ``make gds THREADS=8``. Its final DEF has the
SHA-256 de0f5751ee651d4c2f1dddd7f5cf8cc5a6ce9f950e1942732f1ec0db481cb280,
whose first eight digits are those of the 2.0 record, and this value is
committed as the start check of the metal-only stage. The stage stops on a
copy of the DEF with one byte changed (``make eco-metal-selftest``).

Function
--------

The specification came first (interface specification, sections Drop
counters, Revision, Requests that meet and Resets), then the model, the RTL
and the bench, which are the patch ``eco/release_2.1.patch``. The RTL adds a
term to each counter's increment enable, a drop pulse from the input unit,
and the flag flop on the ungated ``clk`` of the register unit.

- Model tests: 17 of 17 pass.
- Bench in the simulator, one run at a time: all 12 runs pass, the new
  ``drops`` run among them; F = 41,977 on the workload and the worst window
  wait 1,092 cycles, as in 2.0.
- Sign-off's bench and mutant checks with the patch applied: bench 16 of 16
  items, mutants 93.3% overall and 100% in control logic. The one survivor
  in the new logic found on the way (address bit 4 stuck at 0 in the
  ``DROPPED`` decode) led the ``drops`` run to write all 16 addresses one
  bit away from 0x002C, and the mutated model then fails it.
- The drop-seen clock assertion (review row R12) fails on its bad case
  (``make drop-clock-selftest`` in the patched copy).
- The patched RTL synthesizes to 105,649 cells against 105,595 for 2.0.
  Synthesis of the whole changed design infers 503 clock gates against 488,
  so the new netlist differs from 2.0's far outside the changed cones; the
  mapping compares next-state functions and leaves the 15 new gates out.

The patch
---------

``scripts/eco_metal_map.py`` found 36 changed endpoints (35 next-state
functions and the new register) and covered them with five rectification
points of the 2.0 layout netlist, each found by simulation and SAT-derived
patterns and proved by ABC. The final proof of the patched layout netlist
against the new synthesis passed on all 37 endpoints (mapping about 2.7
minutes).

.. list-table::
   :header-rows: 1

   * - point
     - sinks
     - endpoints
     - new function
     - gates
   * - track counter enable ``_039826_`` and its buffered copy
     - 6
     - 16
     - enable and not full, over the old carry of bits 0 to 10
     - 7 (g1 to g7)
   * - input ``_053796_`` of the odometry enable's repair inverter
       ``rebuffer22059`` (``inv_4``)
     - 1
     - 16
     - drop or full, which the kept inverter turns into enable and not
       full
     - 9 (g8 to g16)
   * - ``rdata[1]`` read term
     - 1
     - 1
     - an existing net (``_043495_``)
     - 0
   * - ``rdata[0]`` read term
     - 1
     - 1
     - tied high
     - 0
   * - ``rdata[4]`` read term
     - 1
     - 1
     - old term, or the flag at the ``STATUS`` decode
     - 3 (g17 to g19)
   * - flag D
     - -
     - -
     - a drop, or the flag outside a ``DROPPED`` write
     - 4 (g20 to g23, and g8)

Gates by kind: 23 (10 NAND2, 7 NOR2, 5 inverters, 1 AOI21), and one
``sdfrbpq_1``; 10 rewired pins, 2 cells freed (``_119690_``,
``_150902_``). The 1.1 way of copying each changed endpoint's new cone would
have taken 119 cells of any kind.

Spares used, from ``build/pnr/metal/spares_used.txt``; the distance is the
largest Manhattan distance from one of the spare's inputs to that net's
driver:

.. list-table::
   :header-rows: 1

   * - group
     - spares (gate, kind, fan-in distance in um)
   * - 9,7
     - g20 NAND2 123.8
   * - 9,8
     - g10 INV 109.7, g11 NAND2 132.9, g12 NOR2 136.1, g21 NAND2 164.0
   * - 9,9
     - g9 INV 174.4, g13 NAND2 196.4, g14 NOR2 5.9, g15 NAND2 192.7
   * - 10,7
     - g1 INV 103.0, g2 INV 106.3, g3 NOR2 72.6, g4 NAND2 66.4, g5 NAND2
       87.8, g6 NOR2 6.2, g7 AOI21 10.3
   * - 10,8
     - flop f1, g17 NAND2 149.9, g18 NOR2 33.8, g19 NOR2 143.3, g23 NAND2
       302.4, scan-out ``buf_2`` 5.6
   * - 11,7
     - g8 INV 46.0, g16 NAND2 599.1, g22 NOR2 259.5
   * - 1,9
     - scan-in ``buf_2`` 30.9 (beside chain 0)

g16 sits beside ``rebuffer22059``, which it drives, and takes the full-field
term from group 9,9 near the odometry counter: the long input is off the
port path. The flop's own figure in the list (1,483 um) is its scan input,
whose driver is on chain 0.

.. image:: cherbourg_vo_eco_metal_zoom.png

The picture (``make eco-metal-picture``, ``scripts/eco_metal_picture.py``;
the committed copies of ``cherbourg_vo_eco_metal.png`` and its zoom are
generated files) shows the used spares in red with their gates by group,
the layout cells on the rerouted nets in green, and the rerouted wiring by
layer (Metal2 light blue, Metal3 violet, Metal4 pink, Metal5 orange) over
the cells' outlines. The whole-block copy shows the two scan links to
chain 0 in the west.

Layout
------

- Drop-seen flop: ``spare_10_8_sdfrbpq_1_0`` on ``clknet_leaf_42_clk``, an
  ungated leaf of the port registers' branch with six sinks before (three
  of them port registers), 14.9 um from its buffer
  ``clkbuf_leaf_42_clk``; the frozen table lists it as the one new clock
  sink.
- Reset on ``net32068``'s tree, the reset of ``u_registers.ack_level``
  behind the ``scan_mode`` bypass; scan enable on ``net30508`` of the
  ``scan_en`` tree.
- Scan: chain 0, the shorter core chain, goes from 1,095 to 1,096 flops,
  between ``u_memories.g_bank[0].g_slice[0].capture[17]`` and ``[18]``. The
  link is 1,093 um into the flop and 1,466 um out of it, each through a
  spare ``buf_2``. The nearest link of any chain is 18.6 um away, on chain
  9, which would have made that chain 1,097 long.
- Freed cell ``_150902_``: no tie net within 40 um had room, so its inputs
  stay on their nets.
- Routing: 74 nets rerouted (goal at most 500), routed against the held
  wiring of every other net; router violations 0, DRC 0, antenna
  violations 0, no diode; cells, pins and supply wiring as released.
- Masks from the XOR of the 2.0 and 2.1 GDS (``make eco-metal-masks``):
  Metal2 to Metal5 and Via1 to Via4 changed (8 masks); every base layer,
  Metal1, TopVia1 and TopMetal1 are empty.

The flop's clock on sign-off's parasitics of the ECO layout
(``make eco-metal-flop-clock`` in the release run; 565 port registers, the
flop among them):

.. list-table::
   :header-rows: 1

   * - corner
     - port registers' late mean (range)
     - flop late, against the mean
     - flop early, against the early mean
     - flop's clock slew
   * - slow
     - 1.8495 ns (1.7625 to 2.1365)
     - 1.8986 ns, +49.1 ps
     - 1.7178 ns, +44.4 ps
     - 70.3 ps
   * - typical
     - 1.1754 ns (1.1262 to 1.3469)
     - 1.1942 ns, +18.8 ps
     - 1.0805 ns, +17.0 ps
     - 45.9 ps
   * - fast
     - 0.7918 ns (0.7616 to 0.8971)
     - 0.7982 ns, +6.5 ps
     - 0.7222 ns, +5.8 ps
     - 31.0 ps

The flop stands inside the port registers' spread at every corner, and the
abstract check's arrival against 1.1 reads +13, -3 and -12 ps on the ECO's
views (2.0: +12, -4 and -13).

Timing of the new paths
-----------------------

Flow's timer on the flow's extraction (``4_final_func.paths.txt``): the
worst path through a rerouted net has +0.246 ns at slow, from ``odo_last``
through ``_053796_``, g8, g16 and the kept ``inv_4`` into the odometry
counter; the worst hold at fast through one is +0.189 ns. Shift mode has no
miss (+25.4 ns setup, +0.189 ns hold). The block's worst setup is +0.183 ns,
2.0's path.

Sign-off on the ECO layout: setup +0.080 ns at slow, hold +0.109 ns at
fast, both 2.0's paths; the new port path is the fourth worst endpoint at
+0.152 ns (table below).

Worst setup paths
-----------------

Sign-off's ten worst setup endpoints at slow, timed again by
``scripts/worst_paths.tcl`` in OpenROAD's timer on sign-off's extraction,
with the launch (late) and capture (early) clock arrivals, and then the
same endpoints on the flow's final extraction (``make eco-metal-worst-paths``
for 2.1; for 2.0 ``scripts/worst_paths.tcl`` with the settings of ``make
worst-paths``, run by hand on the release run's build while its sign-off
went on). A port startpoint has no launch
clock pin (``-``).

Release 2.0, sign-off's extraction (2.0 release run's build):

.. code-block:: text

       slack   launch  capture     skew  endpoint  <-  startpoint
       0.080    2.182    1.908   -0.274  u_refine.u_solver.issue_b[10]$_DFF_P_/D  <-  u_frame_control.odometry[64]$_DFFE_PP_/Q
       0.112    2.066    1.846    -0.22  u_refine.u_solver.walk_value[35]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.144    2.066    1.843   -0.223  u_refine.u_solver.walk_value[13]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.153    2.066    1.900   -0.166  u_refine.u_solver.walk_value[48]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[46]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[45]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[42]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[41]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[40]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[44]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q

Release 2.0, the same endpoints on the flow's final extraction (2.0
release run's build):

.. code-block:: text

       slack   launch  capture     skew  endpoint  <-  startpoint
       0.183    2.078    1.773   -0.305  u_refine.u_solver.issue_b[10]$_DFF_P_/D  <-  u_frame_control.odometry[81]$_DFFE_PP_/Q
       0.262    1.957    1.752   -0.205  u_refine.u_solver.walk_value[35]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.305    1.957    1.708   -0.249  u_refine.u_solver.walk_value[13]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[48]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[46]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[45]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[42]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[41]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[40]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[44]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q

Release 2.1, sign-off's extraction:

.. code-block:: text

       slack   launch  capture     skew  endpoint  <-  startpoint
       0.080    2.182    1.908   -0.274  u_refine.u_solver.issue_b[10]$_DFF_P_/D  <-  u_frame_control.odometry[64]$_DFFE_PP_/Q
       0.112    2.066    1.846    -0.22  u_refine.u_solver.walk_value[35]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.144    2.066    1.843   -0.223  u_refine.u_solver.walk_value[13]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.152        -    1.721        -  u_input.dropped_odometry[15]$_DFFE_PP0P_/D  <-  odo_last
       0.153    2.066    1.900   -0.166  u_refine.u_solver.walk_value[48]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[46]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[45]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[42]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[41]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.154    2.066    1.900   -0.166  u_refine.u_solver.walk_value[40]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q

Release 2.1, the same endpoints on the flow's extraction:

.. code-block:: text

       slack   launch  capture     skew  endpoint  <-  startpoint
       0.183    2.078    1.773   -0.305  u_refine.u_solver.issue_b[10]$_DFF_P_/D  <-  u_frame_control.odometry[81]$_DFFE_PP_/Q
       0.262    1.957    1.752   -0.205  u_refine.u_solver.walk_value[35]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.306    1.957    1.708   -0.249  u_refine.u_solver.walk_value[13]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.263        -    1.588        -  u_input.dropped_odometry[15]$_DFFE_PP0P_/D  <-  odo_last
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[48]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[46]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[45]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[42]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[41]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q
       0.345    1.957    1.803   -0.154  u_refine.u_solver.walk_value[40]$_DFF_P_/D  <-  u_refine.u_solver.walk_column[1]$_DFFE_PP_/Q

The 2.0 paths read the same on 2.1 on sign-off's extraction, and within
1 ps on the flow's: the ECO touched none of them. On the worst endpoint the
two extractions pick different startpoints (``odometry[64]`` and
``[81]``). On 2.0 the flow's timer on sign-off's extraction read within
1 ps of sign-off's figures, and on the flow's extraction launch arrivals
are about 0.10 ns earlier. The gap between the flow's +0.183 ns
and sign-off's +0.080 ns is therefore the extraction alone: sign-off
extracts with the kit's rules and via resistances and scales capacitance
12% up at slow, while the flow's final report uses the platform's rules at
nominal. Both clock and data paths slow by it, and the timers agree. The
new port path loses 0.111 ns from the flow's extraction to sign-off's, in
line with the others.

2.1 against 2.0
---------------

Sign-off figures of the release run: 2.0 from its sign-off of
``signoff/cherbourg_vo.toml``, 2.1 from that of ``signoff/cherbourg_vo_eco.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or limit
     - 2.1
     - 2.0
   * - setup at slow
     - goal +0.050 ns
     - +0.080 ns
     - +0.080 ns
   * - hold at fast
     - goal +0.080 ns
     - +0.109 ns
     - +0.109 ns
   * - workload power
     - goal at most 60.8 mW
     - 60.19 mW
     - 60.18 mW
   * - cells added, removed, moved, resized
     - 0
     - 0
     - -
   * - nets rerouted
     - at most 500
     - 74
     - -
   * - timed endpoints, excepted endpoints
     - -
     - 70,017, 1,142
     - 70,012, 1,138
   * - wire length
     - -
     - 6,398,792 um
     - 6,391,782 um
   * - static IR drop
     - 3% a rail
     - 0.060% (0.718 mV)
     - 0.060% (0.718 mV)
   * - clock skew, port skew
     - clock check
     - 0.421 ns, 0.280 ns
     - 0.421 ns, 0.280 ns
   * - synthesized cells
     - at most 210,000
     - 105,649
     - 105,595
   * - registers
     - -
     - 16,497
     - 16,496
   * - frame cycles, window wait
     - 41,977; 2N + 68
     - 41,977; 1,092
     - 41,977; 1,092
   * - mutants, control mutants
     - limits
     - 93.3%, 100%
     - 93.3%, 100%
   * - DRC, LVS
     - no marker
     - 0 DRC markers (main deck), LVS clean
     - the same

Own checks on the ECO layout
----------------------------

``make eco-metal-checks`` in the release run, every one passing, with the
same figures as in the integration build before it:

- Scan flush: 16 chains, 16,497 flops, every chain shifts as traced, chain
  0 with the flag's flop.
- Four-state: the RTL, synthesis and the ECO layout's netlist, 6,021 clock
  edges, no unknown control output.
- Idle power: 4.3% of the busy window's (2.51 of 58.62 mW), limit 15%.
- No 512x64: 202 files.
- Flow result at the ECO level: setup +0.183 ns, hold +0.365 ns at slow and
  +0.119 ns at fast, DRC 0, unrouted 0, no slew or capacitance violation.
- Edge against 1.1: 364 ports, 11 macros, die and rows as there.
- Spare cells: 154 groups; 26 used (1 AOI21, 2 ``buf_2``, 5 inverters, 10
  NAND2, 7 NOR2, 1 ``sdfrbpq_1``), 1,668 unused with every pin on its tie;
  17 tie nets changed by the ECO, all within the limits; the one net over a
  limit is 2.0's ``tie_high_2288_net`` (below).
- Floorplan: every target held, used spares counted.
- Views from the ECO database (``build/views_eco``) and the abstract check:
  LEF, pins, SDC and timing pass, every port group within 7.5 ps of the
  routed block; clock arrival at the port registers +13.0, -3.0 and -12.0
  ps against 1.1's (tolerance 20 ps).

What failed on the way
----------------------

- First layout: the odometry point was the enable ``net22059`` itself, so
  the repair inverter ``rebuffer22059`` (``inv_4``, five sinks, 0.070 pF)
  was freed and an AOI21 of drive 1 took the net, with 1,043 um of half
  perimeter over its nets. It read 0.84 ns on a port path that had
  0.76 ns to spare on 2.0: -0.353 ns in the flow's timer, -0.472 ns in
  sign-off (7 of 33,880 endpoints, ``--only frozen,slack,clocks``).
- Second: a heavier weight on each spare's output net in the assignment
  did not move the AOI21 nearer its sinks and ended at -0.528 ns; the
  weight stays 1.
- Third, which landed: the mapping charges a point for the drive of a
  layout cell stronger than ``buf_2`` that it frees (doc/eco.rst, section
  Rectification points). The odometry point moved to the inverter's input,
  the inverter stays, and the new gates ahead of it drive short nets.
  Setup rose to +0.246 ns on the new paths in the flow's timer and +0.152
  ns in sign-off.
- The first assignment stopped because reach applied to nets between patch
  gates; reach now applies to layout pins only. Then a freed cell found no
  tie net with room within 40 um; its inputs now stay on their nets.
- The first whole sign-off of the third layout failed its slack and goals
  checks only on the two pending rows of the setup miss, which no longer
  failed, and its record check on the 1.1 ECO rows of runs/signoff.csv;
  the rows were removed and the release run records its own figures.
- The first CI run of the ECO steps failed ``signoff-eco-function``, which
  had no patched copy yet; a step ``eco-sources`` now makes it.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
5539f97, with ``build/`` a link to an empty folder, took 2 hours 26
minutes beside a CI run:

- Release 2.0 rebuilt with its final DEF SHA-256 de0f5751...;
  ``SIGNOFF PASS cherbourg_vo: 29 passed``, and every release check of 2.0
  passed (size, own checks, clock report, 512x64, floorplan, flow result,
  edge, spare cells, views, abstract check, both drop figures, the ECO
  stage's no-change run).
- ``make eco-metal``: start check on the released SHA-256, mapping,
  patch, routing and masks as above; final ECO DEF SHA-256
  4534a4b1eef3d5a1deec2c9d9dfec5d1ed827150265664836d03b80cabac289e, equal
  to the integration build's.
- ``SIGNOFF PASS cherbourg_vo_eco: 30 passed``; goals 10 of 10 (cells
  added, removed, moved and resized 0, nets rerouted 74, power 60.19 mW,
  setup +0.080 ns, hold +0.109 ns, and the locked bench and area goals),
  frozen 9 of 9, clocks 16 of 16, DRC 0 markers, LVS clean. Both
  configurations' figures went to runs/signoff.csv (``--record``), which
  replaced the ECO configuration's rows of release 1.1.
- ``make eco-metal-checks`` passed every check, and ``make
  eco-metal-flop-clock`` gave the table above.

The first release run, on 9d567de, passed 2.0 in the same way and built
the same ECO DEF, but its ECO sign-off found no ``build/eco/design.json``:
``make signoff`` made the ECO layout without the patched copy's design
description, which only CI's own step made. 5539f97 makes it
(``eco-sources``) before the ECO's sign-off; nothing else changed.

CI
--

CI ran on fresh clones of 9d567de and of the release commit 5539f97 with
an empty HOME (``env -i`` with only ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME``), each beside a release run: all 33 steps passed, in 30 and
35 minutes, the metal-only ECO's layout, flow result, scan flush and
equivalence among them.

Before, CI ran on a fresh clone of commit 7194ac5 and failed one step,
``signoff-eco-function``, which found no ``build/eco/design.json``; the
step ``eco-sources`` now makes the patched copy first, and on 5ba6369 all 33
steps passed.

Not run, and weak points
------------------------

- The drop-seen flag's scan links run about 1.1 and 1.5 mm to chain 0
  through two spare buffers, as the plan's "shorter chain" asks; chain 9
  has a link 18.6 um from the flop.
- 2.0's final DEF breaks the tie rule on one net (``tie_high_2288_net``, a
  load 42.3 um away against 40, 82.7 um of half perimeter against 80)
  after post-route sizing; the 2.0 release check ran on the placed DEF, and
  the ECO's spare check holds only the nets that the ECO changes.
- The drop-seen clock assertion runs in ``make simulate`` only, since
  sign-off's bench allows no hierarchical names.
- The drive charge has no small test case of its own; its effect is shown
  by the mapping log of the 2.1 change (point 2 at ``_053796_`` with no
  charge, where the first layout took ``net22059``).
