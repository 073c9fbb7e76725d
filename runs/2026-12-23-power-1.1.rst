Power breakdown of the release 1.1 layout
=========================================

Release 2.0 must bring sign-off's workload power from 95.0 mW to at most
85.5 mW, and each change is to be chosen from a breakdown of the 1.1 layout
(the architecture, section Release 2.0). This record gives that breakdown
for the busy window of the workload at the typical corner, and what it says
about each lever. The figures are the timer's, from the simulator's
activity on the routed netlist. Every saving below is an estimate.

What ran
--------

The new rule ``make power-breakdown`` (see the project checks, section
Power breakdown) runs the idle power check on a given routed netlist and
adds two timer passes for the registers and a breakdown of each window. It
ran from a checkout of e81ac69 with the changes that this record comes
with::

    make power-breakdown BREAKDOWN_NETLIST=<release build>/pnr/eco/4_final.v \
      CHECK_POWER_BENCH=<release build>/eco/src/tb/cherbourg_vo_tb.sv SIM_THREADS=4

The netlist is the ECO's final netlist of release 1.1, with its
``4_final.spef`` beside it, read from the build folder of the release
checkout. The bench is the patched copy's, which knows the residual
window. The simulator ran on four threads and the timer (OpenSTA) on one.
The whole run took 11 minutes 41 seconds:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - workload run for the windows
     - 13 s
   * - busy window with activity
     - 3 min 45 s
   * - idle window with activity
     - 5 min 22 s
   * - timer: both windows, three passes each
     - 2 min 0 s
   * - breakdown of each window
     - 9 s each

The workload passed (``BENCH PASS``, 41,977 cycles a frame), and the check
passed with idle at 3.5% of busy. The busy window runs from 5,511.4 ns to
989,300.0 ns, which is 983,788.6 ns or 125,925 cycles of ``clk`` at
7.8125 ns. Both activity files cover their window within 1%, and the timer
annotated 468,910 of 471,247 pins (99.5%) in each window.

The sum of the instance rows agrees with the timer's own groups, summed by
its rule, within the report's three digits:

.. list-table::
   :header-rows: 1

   * - group (busy)
     - timer's report
     - instance rows
   * - sequential
     - 51.60 mW
     - 51.60 mW
   * - combinational
     - 15.40 mW
     - 15.44 mW
   * - clock
     - 27.30 mW
     - 27.29 mW
   * - macro
     - 3.08 mW
     - 3.08 mW
   * - total
     - 97.40 mW
     - 97.41 mW

The busy window reads 97.41 mW where sign-off reads 95.0 mW over the whole
workload run. At that ratio the 9.5 mW that 2.0 must save come to about
9.74 mW in the busy window (9.5 x 97.41 / 95.0).

Registers split by a second and third timer pass
------------------------------------------------

Each register's power was split by two more passes of the timer over the
same activity. The clock-only pass sets every pin of the registers but the
clock pin to a zero toggle rate, and the data-only pass sets the clock pins
to a millionth of their rate. Both keep every pin's annotated duty. For the
16,242 registers below a gate the two passes and the leakage add up to the
full pass within 0.002%::

    register split: clock pins 37.59 mW, data 14.00 mW, leakage 0.01 mW
      16242 registers: clock-only pass 36.47 mW + data-only pass 14.00 mW + leakage = 50.48 mW against 50.47 mW in the full pass, 0.002% apart

The other 253 registers sit on the ungated trunk of ``clk`` and
``hk_clk``. The timer takes the clock's own rate at those pins whatever the
annotation says, so the data-only pass cannot lower them, and their data
part is the full pass less the clock-only pass. That rate is exact here,
since ``clk`` toggles twice a cycle in the activity file. A data-only pass
with the clock pins at zero loses the flops' output energy, because the
timer weighs it by the clock pin's toggle rate. We ran one such pass by hand
on the busy window. It read 11.56 mW of data power against 14.00 mW, and
the parts came 4.8% under the registers' total, which the 1% check fails.
The check's own bad input is a small case of the same kind
(``tests/cases/checks/power_split_bad.txt``, 16.3% apart).

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - busy
     - share
     - idle
   * - clock buffers
     - 2,885
     - 26.86 mW
     - 27.6%
     - 2.09 mW
   * - clock gates
     - 211
     - 0.43 mW
     - 0.4%
     - 0.02 mW
   * - register clock pins
     - 16,495
     - 37.59 mW
     - 38.6%
     - 1.19 mW
   * - register data, with the registers' leakage
     - 16,495
     - 14.02 mW
     - 14.4%
     - 0.01 mW
   * - combinational logic, with ties and data buffers
     - 121,981
     - 15.44 mW
     - 15.8%
     - 0.01 mW
   * - SRAMs
     - 11
     - 3.08 mW
     - 3.2%
     - 0.00 mW
   * - total
     - 141,583
     - 97.41 mW
     - 100%
     - 3.32 mW

The clock reaches two thirds of the busy power: 37.59 mW at the
registers' clock pins and 26.86 mW in the tree. The tree holds 2,408 leaf
buffers (2,204 ``sg13g2_buf_8``, 204 ``sg13g2_buf_16``), which drive all
16,717 sinks (registers, gates and memories) and draw 19.21 mW, and 477
buffers above them at 7.65 mW.

By unit
-------

A register, memory or named cell belongs to the unit in front of the first
dot of its name, a clock cell to the unit of every sink below it (else the
clock trunk), and any other cell to the unit of the nearest register,
memory or gate that it feeds.

.. list-table::
   :header-rows: 1

   * - unit (busy, mW)
     - registers
     - clock buffers
     - register clock pins
     - register data
     - combinational
     - SRAMs
     - total
   * - ``g_lane[0]``
     - 4,378
     - 11.70
     - 18.70
     - 10.50
     - 11.83
     - 0.00
     - 52.74
   * - ``u_memories``
     - 694
     - 3.50
     - 3.06
     - 1.15
     - 1.03
     - 3.08
     - 11.83
   * - ``u_refine``
     - 5,632
     - 2.69
     - 4.61
     - 1.74
     - 1.99
     - 0.00
     - 11.03
   * - ``u_hypothesis``
     - 1,970
     - 3.23
     - 4.00
     - 0.38
     - 0.44
     - 0.00
     - 8.37
   * - ``u_frame_control``
     - 946
     - 2.70
     - 4.29
     - 0.09
     - 0.06
     - 0.00
     - 7.15
   * - ``u_registers``
     - 314
     - 1.30
     - 1.72
     - 0.01
     - 0.02
     - 0.00
     - 3.13
   * - ``u_input``
     - 316
     - 0.81
     - 0.98
     - 0.02
     - 0.01
     - 0.00
     - 1.82
   * - clock trunk
     - 0
     - 0.78
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.78
   * - ``u_triangulate``
     - 1,864
     - 0.07
     - 0.12
     - 0.13
     - 0.06
     - 0.00
     - 0.39

Clock gates add 0.32 mW in ``u_hypothesis`` and 0.08 mW in ``u_registers``.
The remaining units (``u_reg_port``, the reset synchronizers and
``u_results``) draw 0.19 mW together. The lane draws more than half of the
block, and only 11.83 of its 52.74 mW are in its logic.

By clock branch
---------------

.. list-table::
   :header-rows: 1

   * - branch (busy, mW)
     - kind
     - registers
     - clock pins
     - data
     - buffers
     - buffers' power
     - total
   * - ``g_lane_gate[0]``
     - root
     - 4,378
     - 18.70
     - 10.50
     - 677
     - 11.70
     - 40.91
   * - ``u_refine_gate``
     - root
     - 5,632
     - 4.61
     - 1.74
     - 876
     - 2.69
     - 9.04
   * - ``u_read_gate``
     - root
     - 694
     - 3.06
     - 1.15
     - 172
     - 3.09
     - 7.30
   * - ``u_hyp_gate``
     - root
     - 1,047
     - 3.94
     - 0.16
     - 214
     - 3.17
     - 7.28
   * - ``u_frame_gate``
     - root
     - 946
     - 4.29
     - 0.09
     - 150
     - 2.70
     - 7.09
   * - ``clk`` trunk
     - ungated
     - 196
     - 1.02
     - 0.01
     - 110
     - 2.01
     - 3.04
   * - ``u_registers_gate``
     - root
     - 260
     - 1.43
     - 0.01
     - 55
     - 1.03
     - 2.48
   * - ``u_tri_gate``
     - root
     - 1,864
     - 0.12
     - 0.13
     - 311
     - 0.07
     - 0.33

The block has 9 root gates and 202 leaf gates. The leaf gates sit below
the root gates of the hypothesis unit (192) and the register unit (10) and
clock 4 or 5 registers each, so the lane, the refinement, the memories and
the frame control have no leaf gate at all. The root gate of the lane is open in 98.7% of the
cycles (its registers' clock pins toggle 1.97 times a cycle), while the
lane's ``active`` flag is high in 47.4% of them.

Gating candidates
-----------------

The registers are grouped by their RTL name, with the bit index and the
synthesis suffix taken off. A bit holds in a cycle in which its Q does not
toggle. Whether all bits of a group hold in the same cycles is not in the
toggle counts, so that share is given as bounds. The groups of at least
eight bits with no leaf gate of their own whose bits hold in at least half
the cycles come first, by clock-pin power. The first 15 of the busy
window:

.. list-table::
   :header-rows: 1

   * - register group
     - bits
     - branch
     - own gate
     - clock pins (mW)
     - share
     - bits hold
     - all bits hold
   * - ``u_frame_control.pose``
     - 205
     - ``u_frame_gate``
     - no
     - 0.95
     - 2.5%
     - 100%
     - 99% to 100%
   * - ``u_frame_control.u_best.copy[0][1]``
     - 205
     - ``u_frame_gate``
     - no
     - 0.89
     - 2.4%
     - 100%
     - 96% to 100%
   * - ``u_frame_control.u_best.copy[0][0]``
     - 205
     - ``u_frame_gate``
     - no
     - 0.88
     - 2.3%
     - 100%
     - 96% to 100%
   * - ``u_hypothesis.hyp_out``
     - 205
     - ``u_hyp_gate``
     - no
     - 0.71
     - 1.9%
     - 100%
     - 93% to 100%
   * - ``u_hypothesis.read_points``
     - 180
     - ``u_hyp_gate``
     - no
     - 0.62
     - 1.7%
     - 100%
     - 94% to 100%
   * - ``g_lane[0].u_lane.rotation[0]``
     - 144
     - ``g_lane_gate[0]``
     - no
     - 0.62
     - 1.6%
     - 100%
     - 97% to 100%
   * - ``g_lane[0].u_lane.rotation[1]``
     - 144
     - ``g_lane_gate[0]``
     - no
     - 0.62
     - 1.6%
     - 100%
     - 97% to 100%
   * - ``u_input.odo_record``
     - 120
     - ``clk`` trunk
     - no
     - 0.61
     - 1.6%
     - 100%
     - 100%
   * - ``u_registers.staging``
     - 99
     - ``u_registers_gate``
     - no
     - 0.55
     - 1.5%
     - 100%
     - 100%
   * - ``u_registers.working``
     - 99
     - ``u_registers_gate``
     - no
     - 0.55
     - 1.5%
     - 100%
     - 100%
   * - ``u_frame_control.odometry``
     - 112
     - ``u_frame_gate``
     - no
     - 0.54
     - 1.4%
     - 100%
     - 100%
   * - ``u_hypothesis.read_pixels``
     - 144
     - ``u_hyp_gate``
     - no
     - 0.49
     - 1.3%
     - 100%
     - 95% to 100%
   * - ``u_frame_control.best_translation``
     - 60
     - ``u_frame_gate``
     - no
     - 0.28
     - 0.7%
     - 100%
     - 100%
   * - ``u_memories.cast_pair``
     - 64
     - ``u_read_gate``
     - no
     - 0.27
     - 0.7%
     - 78%
     - 0% to 76%
   * - ``g_lane[0].u_lane.pair_pipe[9]``
     - 64
     - ``g_lane_gate[0]``
     - no
     - 0.27
     - 0.7%
     - 79%
     - 0% to 77%

The next 25 are the lane's other ``pair_pipe`` and ``q_pipe`` stages, its
``out_error``, the memories' ``hyp_point`` and ``cast_point`` and the lane's
``translation[0]``, at 0.25 to 0.27 mW each. In all, 527 groups of 15,013
registers qualify, with 35.59 mW of clock-pin power. They fall in two kinds.

- 200 groups of 5,864 registers in which all bits hold in at least 90% of
  the cycles: poses, hypotheses, copies and records that load once a
  hypothesis or a frame. They draw 12.58 mW at their clock pins, and the
  surely held cycles weigh it down to 12.29 mW.
- 327 groups of 9,149 registers whose bits hold in 51% to 99.7% of the
  cycles: mostly the lane's and the refinement's delay lines, which the lane
  loads every second cycle by its travelling valid bit, and the memories'
  broadcast registers. They draw 23.01 mW at their clock pins.

Data activity
-------------

.. list-table::
   :header-rows: 1

   * - unit (busy)
     - cells
     - internal
     - switching
     - total
   * - ``g_lane[0]``
     - 29,225
     - 3.59 mW
     - 8.23 mW
     - 11.83 mW
   * - ``u_refine``
     - 50,901
     - 0.66 mW
     - 1.32 mW
     - 1.99 mW
   * - ``u_memories``
     - 5,895
     - 0.17 mW
     - 0.87 mW
     - 1.03 mW
   * - ``u_hypothesis``
     - 15,345
     - 0.13 mW
     - 0.31 mW
     - 0.44 mW

Every other unit's logic draws under 0.1 mW. The 30 data nets of most
switching power (8 to 18 uW each) are the lane's travelling valid bits
(``live[*]``, 0.88 toggles a cycle) and the memories' read and bank selects
(0.44 to 0.88), with the repair buffers that spread them, and one scan net
from the lane's multiplier to a flop of the memories. None of them is a
multiplier or adder node. The simulator ran without delays, so a glitch in
an array is not in the activity and cannot show up in this table.

Levers of release 2.0
---------------------

Each figure is an estimate in busy-window mW, from the tables above, and
none was tried on a layout.

Clock activity. The 200 groups that hold in at least 90% of the cycles
would save about 12.29 mW at their clock pins behind leaf gates. A leaf
gate costs about 1.94 uW at its own clock pin, which is what the closed
``u_results_gate`` draws, so one gate for each eight registers costs
5,864 / 8 x 1.94 uW = 1.42 mW, for about 10.9 mW net. Where the gates stand
above the leaf buffers, those buffers stop too: at 19.21 mW over 16,717
sinks, 1.15 uW a sink, that adds up to 5,864 x 1.15 uW x 0.98 = 6.6 mW,
where 0.98 is the clock-pin power's mean share of surely held cycles. The
327 delay-line groups would save about 23.01 x 0.5 = 11.5 mW if gated off
in the half of the cycles in which the lane does not advance them, less
9,149 / 8 x 1.94 uW = 2.2 mW of gates. The first kind alone covers the
9.74 mW that 2.0 needs, by this estimate.

Data activity. The lane's own description says that every multiplier and
divider stage is used in both cycles of a track, and the table shows no
multiplier node among the busiest nets, so nothing is forced there. The
refinement's rows are valid in 14.6% of the busy cycles, and its logic
draws 1.99 mW, which bounds what held operands could save there. We count
no saving for this lever until a run with delays shows glitches.

Clock tree. At a fan-out of eight, 16,717 sinks need at least 2,090 leaf
buffers and 262 + 33 + 5 + 1 = 301 above them, against 2,408 and 477 now.
At the present mean power of a leaf buffer's own switching (11.68 mW
internal over 2,408 buffers, 4.85 uW each) and of an upper buffer
(7.65 mW over 477, 16.0 uW each), removing them saves at most
318 x 4.85 uW + 176 x 16.0 uW = 1.5 + 2.8 = 4.4 mW. The tree is built from
``sg13g2_buf_8`` and ``sg13g2_buf_16`` only. In the typical Liberty a
``sg13g2_buf_4`` takes about half the internal energy of a ``sg13g2_buf_8``
and 3.7 fF at its input against 8.6 fF, so leaves of ``sg13g2_buf_4`` could
save up to about 5.6 mW of the leaves' internal power and at most 2.0 mW
upstream (4.9 fF less on each of 2,204 pins at two toggles a cycle), if they
meet the 150 ps slew limit, which was not checked.

Sizing. Data-path cells of drive 2 and above (2,120 logic cells at 0.71 mW,
924 buffers and delay cells at 0.39 mW) and the 204 flops of drive 2
(0.79 mW) hold 1.89 mW in all. Taking them down a size saves part of it,
under 1 mW by our estimate. The 8,889 buffers and delay cells of drive 1 draw
2.62 mW, and they are repair and hold buffers rather than sizing.

What failed and what was not checked
------------------------------------

- The first whole run failed its own annotation check on the idle window
  (0.0% annotated). The register passes had set an activity on the flops'
  internal pins, which the timer then counted as annotated pins beyond the
  design's pin count. The passes now leave internal pins out, and the run
  above is the second.
- The clock pins of the ungated trunk take the clock's rate in the timer,
  not the annotation, so their split comes from the clock-only pass alone.
- No glitch is in the activity, since the simulation has no delays.
- Group hold is bounded, not measured. Each saving above takes an assumed
  enable, gate count and gate placement, and none was tried.
- The breakdown ran at the typical corner only, on the busy and idle
  windows, not on sign-off's whole workload run.
