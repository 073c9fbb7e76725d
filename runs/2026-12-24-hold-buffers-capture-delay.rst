Hold buffers and capture delay
==============================

The rebuilt clock tree of release 3.0 closed at 144 MHz, but its layout took
2,329 hold buffers against the goal of 2,282, and seven of the 100 worst
setup paths at slow lost more than 0.10 ns to skew (architecture, section
Release 3.0, and the design review, row R17). This record gives the cause of
each, the fix, and the layouts before and after.

Both layouts are the head of main at 8f9549d. The one before was built with
``make final THREADS=8`` in main's own build folder, and the one after with
``make final THREADS=6`` with this change. The clock reports (``make
hold-branches``, ``make clock-setup-skew``) ran on each final DEF with the
final stage's extraction, which is sign-off's.

Hold buffers
------------

``make hold-branches`` spreads the 2,329 buffers of the layout before over
about 450 pairs of launch and capture leaf branches, none with more than
178. The largest root pair, from the memory broadcast registers
(``u_read_gate``) into the lane, took 345, but no leaf pair in it took more
than 28, so no single branch stands out. The stages tell more::

  6_2_route  hold at fast +0.019 ns, 54 ends under the 0.08 ns margin,
             526 ends under 0.125 ns
  6_3_eco    1,441 hold buffers added,
             hold at fast +0.125 ns, no end under 0.125 ns

The routed repair pads the ends that meet the margin narrowly, so it lifted
every one of the 526 ends to about 0.045 ns past the margin, almost all
with ``sg13g2_buf_1`` (837 of the 2,184 hold buffers after that stage are
driven by another). The tree and the global route stages added 168
and 559 buffers, and sizing 145. The margin, not the tree, sets most of the
count.

The hold margin goes from 0.08 to 0.06 ns. On paths between registers the
routed stages read hold at fast within about 6 ps of sign-off (run record
"Flow to sign-off correlation"), so the margin is only room for an ECO, and
the padding still leaves about 0.03 ns above it. At 0.06 ns the paths
between registers keep about 0.09 ns at fast and the port paths 0.06 ns at
sign-off (section Sign-off), at least twice the 0.03 ns that we hold as the
least, and the count is well under the goal. We tried no lower margin. The
SRAMs keep their extra 0.1 ns of hold uncertainty.

Skew into the multipliers
-------------------------

Six of the seven paths start at one register, the lane's output valid flag
(``g_lane[0].u_lane.live[33]``, ``live[OUTPUT]`` of the lane), which selects
the operands of the refinement's row multipliers. The builder left it alone
at the end of two buffers of the lane's branch, a ``buf_2`` and a ``buf_4``
with one load each, 160 um of wire from its leaf buffer. On the routed block
it read 2.184 ns (late arrival at slow) against a mean of 2.049 ns at the
multipliers' first-stage registers. The seventh path runs from the working
registers (``u_registers.u_working_gate``) into the triangulation's z
multiplier, whose registers sit early on their branch::

     0.070    2.078    1.935   -0.142 OVER    g_lane_gate[0]       u_refine_gate        u_refine.u_rows.u_mult_x.partial[0][28]$_DFF_P_/D
     0.074    2.055    1.923   -0.133 OVER    u_registers.u_working_gate u_tri_gate           u_triangulate.u_z_mult.partial[0][23]$_DFF_P_/D

After the tree is built, the tree script now puts the clock pins of the
first-stage registers (``partial``) of ``u_rows.u_mult_x``,
``u_rows.u_mult_y`` and ``u_triangulate.u_z_mult`` behind one
``sg13g2_buf_8`` on each of the 43 leaf nets that hold them. Their capture
is later by about 0.1 ns at slow, which is skew applied on purpose. On the
routed block after, the row multipliers' registers read 2.155 ns against
2.047 ns before (mean late arrival at slow), and the z multiplier's 2.155
against 2.039 ns. The paths out of them keep 0.43 ns (row multipliers) and
1.49 ns (z multiplier) of setup slack at slow, and the paths from the lane's
flag into them read +0.102 ns and more. Hold into them is repaired as
elsewhere.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (8f9549d)
     - after
   * - hold buffers after sizing (``hold_buffers`` of ``6_4_size``)
     - 2,329
     - 1,875
   * - added by the tree, global route, routed repair, sizing stages
     - 168, 559, 1,441, 145
     - 127, 651, 1,013, 68
   * - flow setup at slow: route, routed repair, final
     - -0.054, -0.054, +0.043 ns
     - +0.087, +0.086, +0.069 ns
   * - flow hold at fast: route, routed repair, final
     - +0.019, +0.125, +0.126 ns
     - +0.030, +0.090, +0.093 ns
   * - flow setup at slow in ``func``, final
     - not run
     - +0.911 ns
   * - of the 100 worst setup paths at slow, those losing more than
       0.10 ns to skew not built on purpose
     - 7 (worst 0.146 ns)
     - none (worst 0.058 ns)
   * - cells resized by sizing
     - 1,760 in two rounds
     - 2,818 in one round
   * - SRAM clock lead at slow, least and most
     - 0.605, 0.808 ns
     - 0.599, 0.803 ns

Sizing on the layout before started at -0.054 ns and needed a second round
to repair setup. The layout after started at +0.086 ns and ended after its
first round.

The hold buffers of the layout after, by root branch at fast (``make
hold-branches``, the pairs over 85 in either layout):

.. list-table::
   :header-rows: 1

   * - launch branch, capture branch
     - before
     - after
   * - ``u_read_gate``, ``g_lane_gate[0]``
     - 345
     - 232
   * - input port, ``u_input_gate``
     - 16
     - 196
   * - ``u_input_gate``, SRAM
     - 178
     - 173
   * - ``u_read_gate``, ``u_hyp_gate``
     - 135
     - 111
   * - ``u_read_gate``, ``u_tri_gate``
     - 141
     - 91
   * - ``u_tri_gate``, ``u_refine_gate``
     - 106
     - 79
   * - ``u_tri_gate``, ``u_read_gate``
     - 105
     - 77
   * - input port, trunk
     - 130
     - 71
   * - ``g_lane_gate[0]``, ``u_read_gate``
     - 86
     - 59
   * - all pairs
     - 2,329
     - 1,875

Of the pairs above, all fell but one. The buffers charged to paths from the
input ports into the input unit rose from 16 to 196 while those into the
trunk fell by 59, and we have not found why. The report charges each buffer to the worst
path through it, so buffers that a port shares with other paths can move
between pairs.

Sign-off
--------

``signoff run signoff/cherbourg_vo.toml --only timing --out
build/signoff/ctree2_timing`` on the final DEF after passed all eight of its
checks. The figures before come from the whole sign-off of 8f9549d in main's
build folder.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - before (8f9549d)
     - after
   * - setup at slow, ``func_144`` and ``func``
     - +0.044, +0.886 ns
     - +0.070, +0.912 ns
   * - hold at fast, every mode
     - +0.126 ns
     - +0.060 ns
   * - ``clock_skew_ns``
     - 0.213 ns
     - 0.230 ns
   * - ``port_skew_ns``
     - 0.099 ns
     - 0.107 ns

The worst hold at fast is now a scan input into a memory capture register,
the same path in all three modes::

  slack min hold 0.059723 u_memories.point_capture[1][3]$_DFF_P_/SCD scan_in[11]

It read +0.191 ns before. The flow's figure for the final block is
+0.093 ns, because the routed stages read the constraints before the
extraction, so the port delays hang on the clock's mean arrival as the
placement estimate gave it. In a session that reads the constraints again
after the extraction, the flow's timer gives +0.060 ns on this path, as
sign-off does (input delay 0.82 ns against 0.85 ns). The hold repair
therefore stopped about 0.03 ns short on port paths. The block still keeps
twice the 0.03 ns that we hold as the least.

Sign-off gives one ``clock_skew_ns`` for the whole run, the spread at slow
over ``clk``'s registers, with no figure by mode. The clock check of the
partial run gives it as well, as that of the earlier tree did (0.214 ns in
``ctree_timing``). The 17 ps rise is the capture delay itself: the latest
register is now a delayed one (``u_triangulate.u_z_mult.partial[2][7]`` at
2.125 ns), and without the delayed registers the spread is 0.217 ns.

Trials
------

Each trial but the last ran the tree stage alone on the placement of
8f9549d, with the margin of 0.08 ns. The last ran the whole flow.

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - clock latency of -0.1 ns on the lane's flag, built as skew
     - the flag 0.115 ns ahead of the multipliers, but the port registers
       0.04 ns later, 261 hold buffers at the tree stage against 168, and
       setup +0.101 ns against +0.165 ns
   * - the same at -0.05 ns
     - the port registers 0.04 ns later, 223 hold buffers at the tree stage
   * - clock latency of +0.1 ns on the row multipliers, built as skew
     - the rest of the tree in place, but the memory leads moved by up to
       0.05 ns and the worst read fell from +0.166 to +0.102 ns
   * - one ``sg13g2_buf_2`` before the row multipliers after the tree
     - the tree unchanged, the multipliers 0.133 ns later (estimate)
   * - one ``sg13g2_buf_8`` before the row multipliers after the tree
     - the tree unchanged, the multipliers 0.10 ns later (estimate), kept
   * - margin 0.06 ns, ``buf_8`` before the row multipliers only, whole
       flow
     - 1,971 hold buffers, setup +0.067 ns, hold +0.113 ns, one path
       (into the z multiplier) losing 0.102 ns to skew

What was not run
----------------

No whole sign-off ran on the layout after. The routed stages still read
the constraints before the extraction, so their port paths are not timed
as sign-off times them. The ECO stages read the same hold margin and were
not run again. The leads above come from the lead report's script, run at
slow alone on each final DEF. ``make clock-skew`` and the leads at typical
and fast were not run on the layout after, nor was the workload power.
