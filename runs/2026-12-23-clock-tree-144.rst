Clock tree for 144 MHz
======================

Release 3.0 rebuilds the clock tree for balance and builds every SRAM clock
pin ahead of its capture registers on purpose (architecture, section
Release 3.0, and the design review, rows R15 and R17). This record compares
the tree of the flow at e9b9c6f with the new tree, both on the netlist of
e9b9c6f, timed in ``func_144``.

Cause and fix
-------------

On the flow at e9b9c6f every memory read missed at 144 MHz. The tree had put
each macro's clock pin 0.16 to 0.81 ns ahead of its capture registers by
accident, and five macros had less than the 0.45 ns that a read needs. The
flow's first CTS report showed it::

  clock: u_memories.g_bank\[1\].g_slice\[1\].u_sram.u_macro at 1.955 ns,
    its 16 capture registers at 2.138 ns, read slack -0.327 ns

The tree script now sets a clock latency of -0.7 ns (``macro_clock_lead``)
on the 11 SRAM clock pins before the tree is built. The builder builds that
latency as skew and drops it, and the script stops when a macro leads its
capture registers by less than 0.45 ns (``macro_clock_lead_min``)::

  clock: u_memories.g_bank\[1\].g_slice\[1\].u_sram.u_macro at 1.428 ns,
    its 16 capture registers at 2.157 ns, lead 0.729 ns, read slack 0.190 ns

The port registers' branch keeps its padding. The search for the padding
above it, which release 2.0 needed to hold 1.1's arrival, is gone with its
setting, and the script now only reports the port registers' mean arrival.
On e9b9c6f that search had found nothing to take out, so the branch was
already balanced, and it stays so.

Figures
-------

Sign-off's clock skew is the spread of the mean of early and late arrival
over the registers of ``clk``, SRAM clock pins aside. That is how its timing
report lists each sink, and ``make clock-skew`` on the same extraction gives
the same minimum and maximum to 1 ps. The partial sign-off runs below
(``--only timing``) print no ``clock_skew_ns`` figure on their console, so
the skew rows were taken from the sinks of their reports; their
``report.json`` does hold the figure (0.214 ns in ``ctree_timing``), as a
later reading found. It is one figure for the run, the spread at slow, with
no value a mode.

The size stage stopped both layouts at its 0.1 ns setup floor (-0.345 ns
before, +0.079 ns after, on the flow's extraction), so neither has a final
database from the flow. For sign-off, each routed repair database
(``6_3_eco``) went through the finish stage in a run folder of its own, and
its DEF was timed with ``signoff run signoff/cherbourg_vo.toml --only timing
--out build/signoff/ctree_timing``. The per-corner rows come from ``make
clock-skew`` and ``make clock-lead`` on sign-off's extraction of the same
layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - flow at e9b9c6f
     - new tree
   * - clock skew, slow, typical, fast (sign-off's extraction)
     - 0.241, 0.166, 0.134 ns
     - 0.214, 0.135, 0.115 ns
   * - mean arrival at the 566 port registers, slow, typical, fast
     - 1.964, 1.258, 0.857 ns
     - 1.998, 1.271, 0.861 ns
   * - mean arrival at all registers, slow, typical, fast
     - 1.955, 1.248, 0.842 ns
     - 1.995, 1.275, 0.865 ns
   * - SRAM clock lead at slow, least and most
     - 0.155 and 0.807 ns, five macros under 0.45 ns
     - 0.601 and 0.803 ns
   * - sign-off setup at slow, ``func_144``
     - -0.352 ns, 128 endpoints miss, all track memory reads
     - -0.053 ns, 5 endpoints miss, all in the solver
   * - sign-off setup at slow, ``func``
     - +0.491 ns
     - +0.789 ns
   * - sign-off hold at fast
     - +0.109 ns
     - +0.115 ns
   * - flow setup at slow: tree, global route, routed repair
     - -0.327, -0.372, -0.350 ns
     - +0.165, +0.120, +0.080 ns
   * - flow hold at fast: tree, routed repair
     - +0.080, +0.125 ns
     - +0.080, +0.124 ns
   * - hold buffers: routed repair, after sizing
     - 1,660, 1,775
     - 1,881, 1,962
   * - of the 100 worst setup paths at slow, those that lose more than
       0.10 ns to skew with no SRAM at either end
     - none (all 100 are memory reads)
     - 6
   * - buffers in the ``clk`` tree, tree stage
     - 3,353
     - 3,286
   * - clock power at typical, default activity, tree stage
     - 21.45 mW
     - 23.32 mW

The leads on the routed layout at slow are 0.601 to 0.803 ns, 0.04 to
0.10 ns less than the tree stage's figures (late arrival on the flow's
estimate), and at typical and fast they are 0.41 to 0.55 ns and 0.28 to
0.39 ns. Every macro input keeps at least 0.687 ns of
setup slack at slow on sign-off's extraction of the routed repair. The
memory reads are at +0.107 ns or more there. The solver's paths
(``issue_b``, ``walk_value``, the divider's ``held``) are now the worst,
and lose at most 0.019 ns to skew.

Six paths lose more skew than the 0.10 ns goal allows, all from the lane
(``g_lane_gate[0]``, launch at 2.080 ns) into the refinement's row
multipliers (``u_refine.u_rows.u_mult_x.partial`` and ``u_mult_y``, capture
at 1.937 to 1.959 ns). They lose 0.121 to 0.143 ns and meet setup with
+0.047 to +0.123 ns::

     0.047    2.080    1.937   -0.143 OVER    g_lane_gate[0]       u_refine_gate        u_refine.u_rows.u_mult_x.partial[0][28]$_DFF_P_/D

Hold buffers
------------

The hold buffers of the routed repair, at fast, by the root branches that
launch and capture the worst hold path through each (``make
hold-branches``). The goal is at most 2,282 after sizing.

.. list-table::
   :header-rows: 1

   * - launch branch, capture branch
     - flow at e9b9c6f
     - new tree
   * - ``u_read_gate``, ``g_lane_gate[0]``
     - 85
     - 228
   * - ``u_input_gate``, SRAM
     - 267
     - 168
   * - input port, trunk
     - 86
     - 148
   * - ``u_read_gate``, ``u_hyp_gate``
     - 64
     - 116
   * - ``u_read_gate``, ``u_tri_gate``
     - 134
     - 108
   * - ``g_lane_gate[0]``, ``u_read_gate``
     - 89
     - 98
   * - all pairs
     - 1,660
     - 1,881

The lead took 99 buffers off the input unit's paths into the SRAMs. More
were added on the paths from the memory broadcast registers
(``u_read_gate``) into the lane and the hypothesis unit, whose registers
are the tree's earliest (1.897 ns at slow, mean 1.976 ns) while those of
the lane and the hypothesis unit lie at 1.99 to 2.05 ns, and on the paths
from the input ports into the trunk registers. Both stay within the goal.

Trials
------

Each trial ran the tree stage alone on the placement of e9b9c6f.

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - lead of 0.6 ns
     - leads 0.58 to 0.66 ns, reads +0.04 to +0.12 ns before repair
   * - lead of 0.8 ns
     - leads 0.78 to 0.84 ns, but the capture registers and the rest of the
       tree came 0.2 ns later, since the macros were clocked no earlier
       than 1.5 ns; worst macro input +0.145 ns before repair
   * - skew bound of 0.15 ns on the builder
     - skew 0.127, 0.124, 0.146 ns at slow, typical and fast (0.146, 0.112,
       0.125 without), the tree 0.3 ns later, 260 hold buffers at the tree
       stage against 184, and 2.6 mW more clock power at slow
   * - the builder blind to the data paths
     - skew 0.100, 0.118, 0.133 ns, but the tree 0.85 ns later, 351 hold
       buffers at the tree stage and 3.8 mW more clock power at slow
   * - the builder's own tree evening after the tree
     - it padded the macros back toward the registers, leads 0.25 to
       0.72 ns, and the tree script stopped on the short leads

What was not run
----------------

No layout of the new tree has been sized or finished by the flow, so there
is no whole sign-off, no ``clock_skew_ns`` figure from sign-off itself, and
no workload power. The size stage's floor, and the hold buffers that sizing
adds, are left to the post-route work. The lead at the other corners is only
reported. The six paths that lose more than 0.10 ns to skew are not mended.
