Release 2.1: drop counters on the spare cells, first metal-only layout
======================================================================

Release 2.1 stops each field of ``DROPPED`` at 0xFFFF, adds the drop-seen
flag as ``STATUS`` bit 4 and moves the ``ID`` revision to 0x02, as a
metal-only ECO on the routed database of release 2.0 (architecture, section
Release 2.1). This record gives what was run on the way to the first ECO
layout, its figures, and what is still open. **Release 2.1 is not signed
off**: the ECO layout misses setup at slow by 0.353 ns on one port path, and
neither a whole sign-off of the ECO nor ``make signoff`` at the 2.1 commit
has been run.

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
- Sign-off's design, bench and mutant checks on a working tree with the
  patch applied: bench 16 of 16 items, mutants 27 of 30 overall and 20 of 20
  in control logic. The one survivor in the new logic (address bit 4 stuck
  at 0 in the ``DROPPED`` decode) led the ``drops`` run to write all 16
  addresses one bit away from 0x002C, and the mutated model then fails it.
  That sign-off run was not repeated after the change.
- The drop-seen clock assertion (review row R12) fails on its bad case
  (``make drop-clock-selftest`` in the patched copy).
- The patched RTL synthesizes to 105,649 cells against 105,595 for 2.0.
  Synthesis of the whole changed design infers 503 clock gates against 488,
  so the new netlist differs from 2.0's far outside the changed cones; the
  mapping compares next-state functions and leaves the 15 new gates out.

Mapping onto the spare kinds
----------------------------

``scripts/eco_metal_map.py`` found 36 changed endpoints (35 next-state
functions and the new register) and covered them with five rectification
points of the 2.0 layout netlist, each found by simulation and SAT-derived
patterns and proved by ABC. The final proof of the patched layout netlist
against the new synthesis passed on all 37 endpoints (run time about 3
minutes).

.. list-table::
   :header-rows: 1

   * - point
     - sinks
     - endpoints
     - new function
     - gates
   * - odometry counter enable
     - 5
     - 16
     - enable and not full, over three terms of the old incrementer
     - 7
   * - track counter enable and its buffered copy
     - 6
     - 16
     - enable and not full, over the old carry of bits 0 to 10
     - 7
   * - ``rdata[1]`` read term
     - 1
     - 1
     - an existing net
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
     - 3
   * - flag D
     - -
     - -
     - a drop, or the flag outside a ``DROPPED`` write
     - 5

The patch is 22 gates (8 NAND2, 7 NOR2, 5 inverters, 2 AOI21) and one
``sdfrbpq_1``, with 14 rewired pins and 3 cells freed. The 1.1 way of copying
each changed endpoint's new cone would have taken 119 cells of any kind.

Layout
------

The patch stage assigned every gate to a spare of its kind. Two spare
``buf_2`` carry the scan link, so 25 spares are used and 1,669 stay tied.

- Drop-seen flop: ``spare_10_7_sdfrbpq_1_0`` on ``clknet_leaf_39_clk``, an
  ungated leaf of the port registers' branch (``clkbuf_leaf_5_clk``, 560 of
  564 port registers below it) with six sinks, 48.5 um from its buffer. On
  2.0's parasitics its late arrival is 1.7179 to 1.7181 ns against the port
  registers' mean of 1.7180 ns, and its early arrival 0.6665 to 0.6667 ns
  against 0.6755 ns. The leaf's slew and the arrival at each corner on the
  ECO's own parasitics were not measured.
- Reset on ``net32068``'s tree, the reset of ``u_registers.ack_level``
  behind the ``scan_mode`` bypass; scan enable on the ``scan_en`` tree.
- Scan: chain 0, the shorter core chain, goes from 1,095 to 1,096 flops.
  Chain 0 is the westmost stripe, about 1.2 mm from the flop, so each link
  runs through a spare ``buf_2`` (estimated slew 0.91 ns at slow, against a
  limit of 2.51 ns). The nearest link of any chain is 34 um away, on chain 9,
  which would have made that chain 1,097 long.
- Freed cell ``_150902_``: no tie net within 40 um had room, so its inputs
  stay on their nets.
- Routing: 73 changed nets, routed against the held wiring of every other
  net, and one neighbour moved to open a pin that 2.0's Metal2 covered; 74
  nets differ from 2.0 (goal at most 500). Router violations 0, DRC 0,
  antenna violations 0, no diode; cells, pins and supply wiring as
  released.
- Masks from the XOR of the 2.0 and 2.1 GDS: Metal2 to Metal5 and Via1 to
  Via4 changed (8 masks); every base layer, Metal1, TopVia1 and TopMetal1
  are empty.

Timing of the new paths, flow's timer
-------------------------------------

Functional mode at slow: the worst new path misses setup by 0.353 ns, from
``odo_last`` through the odometry counter's new enable to
``u_input.dropped_odometry[15]``. The AOI21 of the full-field detect stands
in series with the enable on the 3.9 ns port path and drives the five sinks
of the old enable (0.061 pF, 0.81 ns edge, 0.84 ns delay). Every other new
path has at least 1.14 ns. Sign-off's timing on the ECO layout (``--only
frozen,slack,clocks``) reads -0.472 ns on the same path, with 7 of 33,880
endpoints missing, 1.783 ns in all; its frozen check passed 9 of 9 items
(ports, pins, pin order, outline, base layers, clock tree with the flop as
the one listed new sink, TopMetal1 and TopVia1). Hold at fast on the new paths is +0.182 ns, and
the block's +0.119 ns is 2.0's. Shift mode has no miss.

A second assignment weighted the net that each spare drives four times
against its inputs. It did not move the AOI21 nearer its sinks and ended at
-0.528 ns, so the weight stays 1. The cure that the path asks for is a spare
``buf_2`` after the AOI21 beside the counter, or a rectification point off
the port path (the counter bits rather than their enable); neither was
tried.

Setup gap of release 2.0
------------------------

Sign-off's ten worst setup endpoints at slow on 2.0, timed again by
``scripts/worst_paths.tcl`` on sign-off's extraction in OpenROAD's timer,
with the launch (late) and capture (early) clock arrivals:

.. code-block:: text

    worst_paths signoff-extraction: setup at corner slow; times in ns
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

The same endpoints in the flow's timer (laypnr) on sign-off's extraction
read within 1 ps of these, and both timers on the flow's final extraction
read +0.183 ns for the first and +0.262 to +0.345 ns for the others, with
launch arrivals about 0.10 ns earlier. The gap between the flow's +0.183 ns
and sign-off's +0.080 ns is therefore the extraction alone: sign-off
extracts with the kit's rules and via resistances and scales capacitance
12% up at slow, while the flow's final report uses the platform's rules at
nominal. Both clock and data paths slow by it, and the timers agree. The
same table for 2.1 was not made.

CI
--

CI ran on a fresh clone of commit 7194ac5 with an empty
HOME. Every step passed but ``signoff-eco-function``, which found no
``build/eco/design.json``, since no step before it made the patched copy.
A step ``eco-sources`` now makes it; run by hand in the same clone, the
ECO configuration's lock, design and bench checks then passed (bench 16 of
16 items, the 12 runs of the patched bench, F = 41,977, window wait 1,092).
CI then ran on a fresh clone of 5ba6369 with an empty HOME, and all 33
steps passed (about 35 minutes with another run beside it).

Not run
-------

- A whole sign-off of ``signoff/cherbourg_vo_eco.toml`` and ``make
  signoff`` from a clean checkout of the 2.1 commit.
- The project's checks on the ECO layout (``make eco-metal-checks``: scan
  flush, four-state, idle power, views and the abstract check), which ran
  only on a stand-in layout.
- The ECO picture with the used spares and rerouted nets.
