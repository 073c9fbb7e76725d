Release 3.0: a 144 MHz speed grade on a new base layer
======================================================

Release 3.0 is a new base layer of the block that closes at 144 MHz and is
signed off at both 128 and 144 MHz, with the function of release 2.1, the
same schedule and the edge of release 2.0 (architecture, section Release
3.0; design review, rows R14 to R18). The 2.1 patch is folded into the RTL,
model, benches and design description (commit e9b9c6f), and the locked
limits add the clock of mode ``func_144`` and the port budgets and
``hk_clk`` in both functional modes. Three modes are timed: ``func``
(7.8125 ns, the main mode, from which sign-off takes power), ``func_144``
(6.944444 ns) and ``shift`` (40 ns). Both functional modes read one SDC,
whose clock period and setup uncertainty come from the mode's variables
(``CVO_CLK_PERIOD``, ``CVO_CLK_SETUP_UNCERTAINTY``), and every bound that
stands for one core period (the reset, the request and acknowledge levels,
the core reset state and the held address and data) takes that period.
Synthesis and every layout stage time against ``func_144``.

This record gives the trial, the RTL changes that were tried, the clock
tree before and after, the correlation of the flow with sign-off, the power
at both clocks, what failed on the way, and the release run. The separate
records of the clock tree (runs/2026-12-23-clock-tree-144.rst), of the
correlation (runs/2026-12-23-correlation.rst) and of the hold buffers and
capture delay (runs/2026-12-24-hold-buffers-capture-delay.rst) give the
trials behind each change.

Trial at 144 MHz (R14)
----------------------

The folded 2.1 sources (commit e9b9c6f) were synthesized against
``func_144`` and laid out through placement and the release 2.0 clock tree
script (``make cts``, 8 threads, about one minute), then routed once more
to the post-route repair stage so that the same paths could be read on
sign-off's extraction. ``make trial-table`` (``scripts/trial_table.tcl``,
commit c0eeee4) lists every setup endpoint under +0.3 ns at slow in
``func_144``, grouped by endpoint unit and register stage, with the skew the
worst path of the group loses (launch late arrival less capture early
arrival), the cut the logic needs once that loss is at most 0.10 ns, and the
worst slack into the startpoint registers (stage before) and out of the
endpoint registers (stage after). Times in ns.

After the clock tree (stage ``5_cts``, placement parasitics):

.. code-block:: text

   endpoints    worst   lost    cut   before    after  unit stage <- unit stage
         224   -0.327  0.000  0.327        -    3.228  u_memories.g_bank[*].g_slice[*] capture <- u_memories.g_bank[*].g_slice[*].u_sram u_macro
          22   -0.011  0.197  0.000    0.741     0.62  u_refine.u_solver.u_divider held <- u_refine.u_solver row
          32    0.026  0.231  0.000    1.093    0.458  u_refine.u_solver walk_value <- u_refine.u_solver walk_column
          18    0.056  0.276  0.000    0.823    2.038  u_refine.u_rows.u_mult_y partial <- u_frame_control phase
          22    0.116  0.227  0.000    0.823    1.399  u_refine.u_rows.u_mult_x partial <- u_frame_control phase
          30    0.128  0.191  0.000    1.048    2.995  u_refine.u_solver registers <- u_refine.u_solver accumulator
          27    0.136  0.000  0.000        -    3.261  u_memories residual_capture <- u_memories.u_residual u_macro
          32    0.152  0.000  0.000        -    3.997  u_memories point_capture <- u_memories.g_point[*].u_sram u_macro
           3    0.173  0.179  0.000    3.162    5.915  g_lane[*].u_lane.u_baseline_mult partial <- g_lane[*].u_lane gain
           4    0.189  0.186  0.000    3.994    4.867  g_lane[*].u_lane.u_projection_mult.g_three sum_low <- g_lane[*].u_lane.u_projection_mult partial
           1    0.196  0.000  0.000        -    4.289  u_input dropped_odometry <- port odo_valid
           3    0.219  0.252  0.000    3.217    0.305  u_refine.u_solver issue_b <- u_frame_control odometry
           1    0.286  0.188  0.000    0.845    0.842  u_refine.u_solver issue_b <- u_refine.u_solver row

(the rows between +0.2 and +0.3 ns in the multipliers of the lane and the
refinement rows are left out here; each loses 0.18 to 0.21 ns to skew and
needs no cut.)

After route and the post-route repair (stage ``6_3_eco``), on the
parasitics that sign-off extracts at slow (``6_3_eco_signoff``):

.. code-block:: text

   endpoints    worst   lost    cut   before    after  unit stage <- unit stage
         224   -0.353  0.000  0.353        -    2.687  u_memories.g_bank[*].g_slice[*] capture <- u_memories.g_bank[*].g_slice[*].u_sram u_macro
          32    0.033  0.215  0.000    1.338     0.42  u_refine.u_solver walk_value <- u_refine.u_solver front_count
          22    0.041  0.151  0.000    0.397    0.608  u_refine.u_solver.u_divider held <- u_refine.u_solver row
           3    0.044  0.263  0.000    1.436    0.851  u_hypothesis.datapath operand_b <- u_hypothesis.program_table alu_b
          31    0.149  0.159  0.000    1.102    3.481  u_refine.u_solver registers <- u_refine.u_solver accumulator
           1    0.286  0.188  0.000    0.845    0.842  u_refine.u_solver issue_b <- u_refine.u_solver row
           1    0.288  0.129  0.000      5.2     2.63  u_refine.g_row[*].g_column[*].g_entry.u_sum total <- u_refine even_delay
           1    0.293  0.000  0.000        -        -  u_input_gate u_gate <- port trk_valid

Sign-off's timing groups on the same layout (``signoff run --only timing``
on ``6_3_eco.def``) agreed: setup -0.3515 ns at slow in ``func_144``, 128 of
33,895 endpoints missing, all of them memory read captures
(``u_memories.g_bank[1].g_slice[1].u_sram.u_macro/A_DOUT[10]`` to
``capture[10]``, clock-to-output 6.761 ns, capture setup 0.320 ns, macro
clock 1.962 ns against the capture register's 1.92 ns early arrival);
+0.491 ns at slow in ``func``; hold +0.109 ns at fast; ``clock_skew_ns``
0.241.

What the trial shows. The plan (section Release 3.0, Timing) and review row
R14 expected the worst 2.0 paths, the odometry prior into ``issue_b`` and the
solver's column walk, to read about -0.76 ns at 144 MHz and to need 0.5 to
0.6 ns from the logic after skew. That figure is the 2.0 netlist, mapped and
sized for 128 MHz and downsized after route to 0.1 ns of slack. Mapped
against ``func_144`` (106,546 cells against 2.0's 105,595, synthesis's own
estimate 0.03 ns short) and repaired at that clock, the same stages hold
+0.03 to +0.29 ns on sign-off's extraction, and no logic endpoint needs a cut
once its skew loss is at most 0.10 ns. The only failing stage is the memory
read (R15): 224 capture registers of the eleven macros, which need
0.33 to 0.35 ns that only the macro's clock lead can give, since the read
data goes straight from the macro's pin to the capture register.

RTL changes tried (R14)
-----------------------

The trial left the solver's column walk, its divider feed and the
hypothesis datapath's ``operand_b`` within +0.03 to +0.05 ns on sign-off's
extraction, so a restructure of the solver and frame control within their
stages was tried for margin. Its sources were kept on a branch that is not
in the repository, so its paths, gains and costs cannot be rebuilt, and this
record no longer gives them. The release keeps the 2.1 RTL. The solver
multiplier's partial products (``issue_b`` to ``u_mult.partial``, a 32 x 9
product in one cycle) meet timing, and no path of the block needed a new
cycle.

Clock tree before and after (R15, R17)
--------------------------------------

Before: release 2.0's tree script on the folded sources (e9b9c6f, trial
layout, sign-off's extraction) and release 2.0's own sign-off. After: the
release run of 278272e (``make clock-reports`` among the release checks, on
the final stage's extraction, which is sign-off's; ``clock_skew_ns`` from
the release run's sign-off).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - 3.0 sources, 2.0 tree (trial)
     - release 3.0
   * - ``clock_skew_ns`` (slow, one figure for all modes)
     - 0.421 ns
     - 0.241 ns
     - 0.230 ns
   * - SRAM clock lead over the capture registers at slow
     - 0.07 to 0.78 ns, by accident
     - 0.155 to 0.807 ns, five macros under 0.45
     - 0.599 to 0.803 ns, built on purpose
   * - SRAM clock lead at typical and fast
     - -
     - -
     - 0.41 to 0.55 ns and 0.28 to 0.39 ns
   * - mean ``clk`` arrival at the 566 port registers, slow / typ / fast
     - 1.663 / 1.064 / 0.723 ns (held to 1.1's)
     - 1.964 / 1.258 / 0.857 ns
     - 1.999 / 1.272 / 0.862 ns
   * - ``clk`` registers, earliest to latest at slow
     - -
     - 1.820 to 2.061 ns
     - 1.895 to 2.125 ns
   * - worst skew lost by a path among the 100 worst at slow, off the SRAMs
     - 0.274 ns
     - 0.23 ns
     - 0.058 ns
   * - hold buffers
     - 2,515
     - 1,775 (sized, but setup missed)
     - 1,875

The SRAM leads are skew applied on purpose: a read at 144 MHz takes
6.76 ns of clock-to-output and 0.32 ns of capture setup, more than the
period less the uncertainty, and only an early macro clock gives it back.
The tree script sets a latency of -0.7 ns on each macro's clock pin, which
the tree builder builds as skew, removes it, reports each macro's lead and
stops under 0.45 ns at slow. The macros' address and data inputs give that
time up: on the release layout they keep at least 0.687 ns of setup at slow
(clock tree record). The 32 paths among the 100 worst at slow that start at
a macro carry its lead on purpose.

The first-stage registers of the refinement rows' x and y multipliers and
of the triangulation's z multiplier take their clock about 0.1 ns later,
behind one ``buf_8`` a leaf net (43 nets), also on purpose: the lane's
output valid flag launches into them about 0.13 ns late, behind two
single-load buffers of the tree, and cost six of the 100 worst paths 0.121
to 0.143 ns (hold buffers record). These registers are now the latest of
the tree, which sets the 0.230 ns of skew (0.217 ns without them).

Hold buffers of the release layout by the root branches that launch and
capture the worst hold path through each (``make hold-branches``, fast),
largest first:

.. code-block:: text

   buffers  launch branch -> capture branch
       232  u_read_gate -> g_lane_gate[0]
       196  port -> u_input_gate
       173  u_input_gate -> SRAM
       111  u_read_gate -> u_hyp_gate
        91  u_read_gate -> u_tri_gate
        79  u_tri_gate -> u_refine_gate
        77  u_tri_gate -> u_read_gate
        71  port -> trunk
        63  g_lane_gate[0] -> u_refine_gate
        59  g_lane_gate[0] -> u_read_gate
       (and about 30 smaller pairs, 743 buffers)

No leaf pair holds more than a few dozen; the count follows the margin, not
a branch. The hold margin went from 0.08 to 0.06 ns once the flow timed
hold on sign-off's extraction (2,329 to 1,875 buffers on the same netlist).
The memory broadcast into the lane and the input ports into the input unit
are the leaf gates' cost: the gated branches sit behind one more gate than
the registers that feed them.

Correlation (R14)
-----------------

The flow's routed stages time on sign-off's own extraction: the kit's rules
with its cut resistances, the capacitance scaled by 1.12 and 0.88 at slow
and fast (correlation record). ``make correlation`` on the release layout
(here on the first release run's layout, 278272e, with the report script of
9c6a53d; the layout is the same DEF) takes sign-off's ten worst setup endpoints at slow and ten worst hold
endpoints at fast in ``func_144`` from the release run's sign-off and times
them in the flow's timer on the final stage's parasitics:

.. code-block:: text

   check  corner  sign-off      flow  flow-so  endpoint   (slack in ns, difference in ps)
   setup  slow      0.0701    0.0688     -1.3  u_refine.u_solver.issue_b[8]$_DFF_P_/D
   setup  slow      0.0747    0.0744     -0.3  u_triangulate.u_x_mult.partial[0][23]$_DFF_P_/D
   setup  slow      0.0748    0.0745     -0.3  u_triangulate.u_x_mult.partial[0][24]$_DFF_P_/D
   setup  slow      0.0765    0.0753     -1.2  u_refine.u_solver.walk_value[41]$_DFF_P_/D
   setup  slow      0.0770    0.0758     -1.2  u_refine.u_solver.walk_value[48]$_DFF_P_/D
   setup  slow      0.0780    0.0774     -0.6  u_refine.g_rhs[5].g_entry.u_mult.partial[1][18]$_DFF_P_/D
   setup  slow      0.0812    0.0807     -0.5  u_triangulate.u_y_mult.partial[0][24]$_DFF_P_/D
   setup  slow      0.0813    0.0808     -0.5  u_triangulate.u_y_mult.partial[0][23]$_DFF_P_/D
   setup  slow      0.0830    0.0821     -0.9  u_refine.g_rhs[0].g_entry.u_mult.partial[0][19]$_DFF_P_/D
   setup  slow      0.0831    0.0821     -1.0  u_refine.g_rhs[0].g_entry.u_mult.partial[0][20]$_DFF_P_/D
   hold   fast      0.0597    0.0594     -0.3  u_memories.point_capture[1][3]$_DFF_P_/SCD
   hold   fast      0.0837    0.0834     -0.3  u_memories.point_capture[1][18]$_DFF_P_/SCD
   hold   fast      0.1056    0.1044     -1.2  u_input.odo_record[118]$_DFFE_PP_/D
   hold   fast      0.1090    0.1086     -0.4  u_input.wr_data[124]$_DFF_P_/D
   hold   fast      0.1098    0.1097     -0.1  g_lane[0].u_lane.tag_pipe[0][5]$_DFFE_PP_/SCD
   hold   fast      0.1110    0.1107     -0.3  u_input.odo_record[63]$_DFFE_PP_/D
   hold   fast      0.1116    0.1101     -1.5  u_input.odo_record[112]$_DFFE_PP_/D
   hold   fast      0.1120    0.1118     -0.2  clockgate$_9/GATE
   hold   fast      0.1123    0.1119     -0.4  u_input.wr_data[52]$_DFF_P_/D
   hold   fast      0.1138    0.1115     -2.3  u_input.odo_record[3]$_DFFE_PP_/D
   PASS correlation: 20 endpoints within 20 ps; largest difference setup at slow 1.3 ps, hold at fast 2.3 ps

Correlation gives no slack at sign-off; it makes the flow repair and size
against sign-off's figures. The post-route downsizing keeps 0.02 ns of
setup at slow in the flow's timer, the 20 ps that the correlation bound
allows, where 2.0 kept 0.1 ns against a gap of 50 to 70 ps; the sizing
stage resized 2,818 cells and ended at +0.069 ns.

Power at both clocks
--------------------

Sign-off's workload power in ``func`` at typical is 60.57 mW on the release
layout (goal at most 63.2 mW; 2.0 read 60.18 mW). The project's own power
script (``make check-idle-power-modes``) simulates the workload and an idle
window at each clock on the routed netlist with the final stage's
parasitics; the activity is divided by the simulated time, so the same
cycles draw about 12.5% more at 144 MHz:

.. code-block:: text

   mode          clk ns  workload mW  cells mW  idle cells mW  idle share  result
   func          7.8125        61.80     58.72           1.63        2.8%  pass
   func_144     6.94444        69.50     66.03           1.80        2.7%  pass

The own script reads 1.2 mW more than sign-off at 128 MHz; both leave
glitches out, and the difference was not broken down further. At 144 MHz the block draws 69.5 mW by the script's reckoning,
which is the figure for the 144 MHz processor's budget.

Constraints and modes (R18)
---------------------------

Sign-off's constrained and exceptions checks passed in every mode on the
release run (26 of 26 and 3 of 3), with the five one-period bounds at
6.944444 ns in ``func_144`` and 7.8125 ns in ``func``. The scan ports'
functional budget and the reset crossings name both functional modes.
Releases 1.0 to 2.1 are rebuilt in checkouts of their own against the
limits committed with them; a clone of 5539f97 in a folder whose parent
holds no ``shared/`` gave "N/A lock there is no ../shared/lock, so nothing
was compared" for ``signoff run signoff/cherbourg_vo.toml --only lock``.
That partial run ended SIGNOFF FAIL, as any run that judges nothing does;
no older release was signed off again in full here.

Edge and clock arrival (R16)
----------------------------

``make edge-check`` holds the release layout to 1.1's edge: outline, rows,
364 ports with their shapes, places and order, and the 11 macros with their
places and orientation. No report called for a macro to move. The abstract
check holds the views within 10 ps of the routed block in all three modes;
its comparison of the arrival with 1.1's is retired, because 3.0 is a new
chip revision whose top is timed anew, and ``make arrival-table`` reports
it instead (integration notes, section Clocks):

.. code-block:: text

   mean clock arrival at the port registers, build/views/cherbourg_vo_clocks.txt against flow/clock_arrival_release_1.1.txt; ns; a report, no tolerance
   corner  clock    sinks  reference    views  diff ps
   slow    clk        566      1.651    1.904   +253.0
   typ     clk        566      1.068    1.219   +151.0
   fast    clk        566      0.736    0.832    +96.0

What failed on the way
----------------------

- The first 144 MHz layout (e9b9c6f) stopped at the sizing stage: the
  memory reads missed by 0.35 ns, as the trial showed.
- The RTL restructure tried in the solver and frame control was not
  taken; its sources are not in the repository (section RTL changes tried).
- The first layout with the new tree and correlation (fa853d3) closed with
  +0.044 ns of setup, but took 2,329 hold buffers against the goal of 2,282
  and left seven paths losing over 0.10 ns to skew; its whole sign-off
  failed only on the record check, whose figures the new mode changed.
- The routed stages read the constraints before the extraction, so the
  port budgets counted from the placement estimate of the clock arrival:
  the flow read +0.093 ns of hold where sign-off read +0.060 ns on a scan
  input. They now read the constraints again on the extraction.

Release runs
------------

The first release run took a fresh clone of 278272e with an empty build
folder: ``make final THREADS=8``, then ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. Sign-off passed, and every own check passed but
the correlation report, which read the constraints before sign-off's
extraction and so counted nine input-port hold endpoints from the placement
estimate of the clock arrival (31 to 33 ps apart). Commit 9c6a53d mends the
report alone; no layout input changed.

The release run took a fresh clone of 9c6a53d the same way. The routed DEF
has the SHA-256
0c8ef58e8627fad0f26085b4e35414eb310f0b48f87e2f0df065f53930a87765, the same
as the first run's and as CI's own build of 278272e at eight threads.
Sign-off ended ``SIGNOFF PASS cherbourg_vo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with every goal met (the record check does not
apply to a run that renews the record). Its figures:

.. code-block:: text

   setup at slow:  func_144 +0.070 ns, func +0.912 ns, shift +26.132 ns
   hold at fast:   +0.060 ns in every mode (scan_in[11] into a point capture register)
   hold at slow:   +0.267 ns
   goals:          power_mw 60.57 (at most 63.2), clock_skew_ns 0.230 (at most 0.25),
                   bench_frame_cycles 41977, die_area_um2 as 2.0
   ir drop:        0.054% (0.648 mV) on VSS, 0.044% on VDD
   cells:          106,535 synthesized (103,309 logic), 127,262 placed
   mutants:        93.3% (28 of 30), control 100%; coverage 99.7% of lines, 97.1% of branches

Every own check of the release then passed on the layout (``make signoff``
ended with exit 0 after ``RELEASE_CHECKS``):

.. code-block:: text

   size-check        106535 cells, 3226 buffers and ties, 103309 logic cells, 11 macros
   checks            four-state PASS on RTL, synthesis and layout; scan flush 16 chains,
                     16497 flops; idle power 2.8% at 128 MHz and 2.7% at 144 MHz
   clock-report      PASS
   clock-reports     SRAM leads 0.599 to 0.803 ns at slow; 0 of the 100 worst paths over
                     0.10 ns of skew off the SRAMs; 1875 hold buffers by branch
   no-512x64         PASS
   floorplan-check   utilization 0.686, 534 clock gates, chains 15 x 1096 and 57, 1694 spares unused
   flow-check        PASS (func and func_144, hold buffers within 2,282)
   correlation       20 endpoints within 20 ps; setup 1.3 ps, hold 2.3 ps
   edge-check        364 ports, 11 macros, die and rows as 1.1's
   spare-check       154 groups, 1694 cells, farthest cell 96.8 um; ties at most 8 loads within 39.1 um
   spare-check-final 3073 tie cells, at most 8 loads, farthest load 39.1 um on the final DEF
   views, abstract-check  lef, pins, sdc (three modes) and timing PASS
   arrival-table     +253, +151, +96 ps against 1.1's at slow, typical, fast
   supply-drop       0.054% (0.648 mV) on VSS at typical
   flow-drop         0.080% (0.960 mV) on VSS at typical, the flow's own analysis
   eco-unchanged     no cell added, removed, resized or moved; spares left alone
   eco-metal-unchanged  empty patch, no spare used, no net changed
