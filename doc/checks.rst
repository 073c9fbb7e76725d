Cherbourg-VO project checks
===========================

Sign-off judges the layout, the timing and the bench, but it leaves a few
questions open that matter for this block: whether an unknown value can reach
a handshake output, whether the scan chains really shift, how much power the
block draws while it waits for a frame, and which of our own items are still
open. We answer each with a make target of our own. The rules are in
``tools/checks.mk`` and the scripts in ``scripts/``. The small benches are in
``tb/checks/``, and the bad inputs that each check is tried on are in
``tests/cases/checks/``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - passes when
   * - ``check-xprop``
     - ``check_xprop.py``
     - no control output is X or Z at any clock edge once the resets have
       acted, in the RTL, the synthesized netlist and the final netlist
   * - ``check-scan``
     - ``check_scan.py``
     - all 16 chains of the final netlist trace cleanly from ``scan_in[k]``
       to ``scan_out[k]`` and shift a pattern through in exactly their
       length, and every spare cell has its inputs tied and its outputs open
   * - ``check-idle-power``
     - ``check_idle_power.py``
     - the standard cells draw at most 15% of their workload power in the
       bench's idle window
   * - ``power-breakdown``
     - ``check_idle_power.py``, ``power_breakdown.py``
     - both windows of a routed netlist are broken down by class, unit and
       clock branch, and the registers' clock-pin and data parts add up to
       their total within 1%
   * - ``check-pending``
     - ``check_pending.py``
     - the pending list can be read, and it prints our own open items
   * - ``checks-selftest``
     - all of the above
     - each check fails on its bad input, and the scan check passes on a small
       good netlist

The X check also fails when ``reg_rdata`` is unknown while ``reg_ack`` is
high after a window read, or when no window read was made, and ``make
checks-selftest`` shows it failing on
``tests/cases/checks/xprop_window_unknown.v``. The functional-ECO stage
has its own rules in ``flow/eco.mk`` (Functional ECO on the routed block).
``make eco-checks`` runs the scan, size, 512x64, floorplan, flow-result and
no-change checks on the ECO's netlists and DEFs, and ``make eco-selftest``
tries the cone tool, the sweep and the no-change check on the small cases
of ``tests/cases/eco``, several of which hold spare cells.

The checks of the layout, its edge and its views have their rules in the
Makefile. Release checks below lists every check that ``make signoff`` runs
after sign-off, and Checks of the metal-only ECO the same checks on the
layout of a metal-only change, as they ran on release 2.1. The sections after them describe the checks that no
other document describes.

Every check fails when it cannot run. A missing file, a simulator or timer
that crashes or ends with a non-zero status, a run that stops before the
bench's last line, a report section that is not found, and a run longer than
its time-out (15 minutes for the X check, 20 for the others) are all
failures. Nothing is skipped silently. Without a final netlist,
``check-xprop``, ``check-idle-power`` and ``power-breakdown`` fail and name
the missing file. Without a stitch report, ``check-scan`` prints that the
lengths come from the netlist alone.

The simulations use the four-state simulator that ``tools/tools.mk`` names,
with the kit's cell models without timing and the SRAM's own model. The
benches are read before the kit's models, because a file without its own
timescale would otherwise take the cells' 10 ps precision and the 7.8125 ns
clock would run at 7.82 ns. The final netlist defaults to the layout's
``7_final.v``, and ``CHECK_FINAL_NETLIST=PATH`` points the checks at another
one.

Release checks
--------------

``make signoff`` runs the sign-off command on the release's configuration
and then each of the project's own checks below on the release's layout, in
this order. Every check runs even when one before it has failed, and the
target fails when sign-off or any check fails. The list is
``RELEASE_CHECKS`` in the Makefile.

.. list-table::
   :header-rows: 1

   * - target
     - passes when
     - bad input, and the rule that runs it
   * - ``size-check``
     - the synthesized netlist has at most 157,500 logic cells, 1.5 times
       the planned 105,000
     - ``tests/cases/flow/size_over_limit.txt``, ``make check``
   * - ``checks``
     - ``check-xprop``, ``check-scan``, ``check-idle-power`` and
       ``check-pending`` pass, as the sections below describe
     - the inputs under Bad inputs, ``make checks-selftest``
   * - ``clock-report``
     - the insertion delay and skew of every sink of the final layout at
       the typical corner, SRAM clock pins included, can be reported
     - ``tests/cases/flow/no_clock.sdc``, which no rule runs
   * - ``no-512x64``
     - no view, netlist, DEF or GDS of the build holds the 512x64 SRAM
     - ``tests/cases/flow/sram_512x64_netlist.v`` and
       ``sram_512x64_placed.def``, ``make check``
   * - ``floorplan-check``
     - the placed DEF meets the floorplan and scan targets, and every spare
       cell has its inputs tied and its outputs open. The die lies within
       the locked goal on ``die_area_um2``, which ``die_area_goal`` in the
       settings must equal, the core is the frozen 3:2 core in whole sites
       and rows, and cells and macros fill at most 80% of it. Halos are
       ``macro_side_halo`` in x and ``macro_halo`` in y, macros side by
       side stand ``macro_spacing`` apart, and one above the other at least
       ``macro_halo``.
     - ``tests/cases/floorplan/bad_floorplan.def``, ``die_over_goal.def``
       (also with ``limits_other_goal.toml`` and with no goal) and
       ``spare_loose_pin.def``, ``make check``
   * - ``flow-check``
     - the route, routed repair, sizing and final stages report no router
       violation, no unrouted net, no negative slack in ``func_144`` and
       in ``func`` (the final block timed again at 7.8125 ns) and slew at
       least a tenth under its limits, unless ``tb/pending`` lists the item,
       and the final netlist holds no assign
     - ``tests/cases/flow/bad_route.metrics``, ``bad_final.metrics``,
       ``bad_slew.metrics``, ``bad_mode_func.metrics``,
       ``good_mode_func_144.metrics`` alone (no ``func`` figures) and
       ``final_with_assign.v``, ``make check``
   * - ``correlation``
     - on sign-off's ten worst setup endpoints at slow and ten worst hold
       endpoints at fast in ``func_144``, the flow's timer on the final
       block and the flow's parasitics reads within 20 ps of sign-off; the
       sign-off run must have timed the final DEF as it stands
     - ``tests/cases/correlation``, ``make correlation-selftest``
   * - ``edge-check``
     - the final DEF has the edge of the release's pin summary, with no
       signal pin in front of a macro or under two tracks from its
       neighbour (Edge of release 4.0)
     - ``tests/cases/floorplan/edge_pin_moved.def`` and
       ``edge_pin_front.def``, ``make check``
   * - ``spare-check``
     - the spare groups are complete and on their grid, every spare pin is
       tied, every cell has a group within 96.84 um (release 3.0's
       farthest cell, output293 on its final DEF) and every tie net meets
       its limits (Floorplan, power grid and clock tree, section Spare
       cells)
     - ``tests/cases/floorplan/spare_loose_pin.def`` and
       ``spare_groups_bad.def``, ``make check``
   * - ``spare-check-final``
     - ``spare-check`` passes on the final routed DEF, so the tie rule holds
       after the routed repair and sizing have moved and resized cells
     - as ``spare-check``, and ``tests/cases/floorplan/spare_tie_far.def``,
       whose tie cell stands 62.5 um from its load, ``make check``
   * - ``views``
     - every hand-off view is written (Integration notes, section Views)
     - none, since it writes rather than judges
   * - ``abstract-check``
     - the abstract matches the layout, and its size and pins the
       release's pin summary (Edge of release 4.0), the hand-off
       constraints are no looser than sign-off's, the timing views follow
       the routed block within 10 ps on the optimistic side and 20 ps on
       the pessimistic one (the arrival against 1.1's is a report from
       release 3.0, ``arrival-table``; each view against the flat timing of
       the session that wrote it is a report, part ``writer``)
     - the cases of ``tests/cases/views``, ``make abstract-selftest``
   * - ``supply-drop``
     - the static drop at each corner with sign-off's workload activity is
       reported, as the integration notes give in their section Supply
     - none. It fails without sign-off's activity file.
   * - ``flow-drop``
     - the flow's own drop at typical, with the kit's resistances and the
       busy window's activity, is reported
     - a missing activity file and ``tests/cases/flow/activity_few_pins.saif``,
       ``make flow-drop-selftest``
   * - ``eco-unchanged``
     - the functional-ECO stage, run with no patch in folders of its own
       whatever ``eco/`` holds, adds, removes, resizes and moves nothing
       (Functional ECO on the routed block, section No change)
     - ``tests/cases/eco/unchanged_removed.metrics`` and
       ``unchanged_moved.def``, ``make eco-selftest``
   * - ``eco-metal-unchanged``
     - the metal-only stages, run with no change on the current build in
       folders of their own, map nothing, use no spare and leave the final
       DEF's cells, places and wiring as they are (Metal-only ECO on the
       spare cells, section No change)
     - the cases of ``tests/cases/metal_unchanged`` on the DEFs of
       ``tests/cases/metal``, ``make eco-metal-unchanged-selftest``

``flow-drop`` reads the busy window's activity that ``check-idle-power``
leaves, and ``supply-drop`` the activity of sign-off's workload run, so both
depend on the steps before them. ``power-breakdown`` is not a release check.
It serves the choice of power changes. CI runs every self-test named in
the table.

``make signoff`` builds no ECO. The layout of a metal-only change is
judged by its own configuration, which comes with the change, and by
``make eco-metal-checks`` below.

Checks of the metal-only ECO
----------------------------

The metal-only ECO leaves its layout in ``build/pnr/metal``: ``4_final.def``,
``4_final.v`` with its parasitics ``4_final.spef``, the GDS, the stitch
report ``scan_chains.txt`` and the list of used spares ``spares_used.txt``.
``make eco-metal-checks`` runs the release checks on that layout in the
order below, each even when one before it has failed (``ECO_METAL_CHECKS``
in the Makefile). A missing result fails the check that needs it.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``eco-metal-scan``
     - ``check-scan`` on ``4_final.v`` with its stitch report, the used
       spares and release 2.0's stitch report
     - every chain shifts as traced, the used spares are connected and the
       unused ones tied, and each chain holds 2.0's flops plus one for each
       used spare flop on it (chain 0 goes from 1,095 to 1,096)
   * - ``eco-metal-xprop``
     - ``check-xprop`` in the patched copy, so on its RTL and synthesized
       netlist, and on ``4_final.v``
     - no control output is unknown in any of the three
   * - ``eco-metal-idle-power``
     - ``check-idle-power`` in the patched copy, with its bench, on
       ``4_final.v`` and ``ECO_METAL_SPEF`` (by default ``4_final.spef``)
     - idle is at most 15% of busy
   * - ``eco-metal-no-512x64``
     - ``check_no_512x64.py`` on the kit's views, the copy's synthesis and
       the folder's DEFs, netlists and GDS
     - none holds the 512x64 SRAM
   * - ``eco-metal-flow-check``
     - ``check_flow_result.py`` on ``3_route.metrics``, ``4_final.metrics``
       and ``4_final.v``
     - as ``flow-check``: no router violation, no unrouted net, no negative
       slack, slew headroom and no assign
   * - ``eco-metal-edge``
     - ``edge-check`` with ``EDGE_DEF`` the ECO's DEF
     - the edge is the release's pin summary, and the pin rules hold
   * - ``eco-metal-spares``
     - ``spare-check`` on the ECO's DEF with the used spares and release
       2.0's final DEF as the start
     - as ``spare-check``, with only the unused spares held to their ties
       and only the tie nets that the ECO changed held to the tie limits
   * - ``eco-metal-floorplan``
     - ``floorplan-check`` with ``FLOORPLAN_DEF`` the ECO's DEF and the used
       spares
     - as ``floorplan-check``, and the used spare flop is on a chain
   * - ``eco-metal-views``
     - ``views`` from the ECO's DEF and GDS into ``build/views_eco``
     - every view is written
   * - ``eco-metal-abstract``
     - ``abstract-check`` on those views
     - as ``abstract-check``, the clock arrival against release 1.1's
       included

The four-state and idle power checks run in the patched copy
(``build/eco/src``) because the bench there is the one that the ECO's
netlist must pass. The head's bench still expects the 2.0 ``ID``.

When ``eco/`` holds a patch, CI builds the ECO's layout up to
``4_final.def`` and runs ``eco-metal-flow-check``, ``eco-metal-scan``, the
equivalence of ``4_final.v`` with the patched copy's synthesis (``make
eco-equivalence ECO_CHECK_NETLIST=build/pnr/metal/4_final.v``). These take
the place of the functional no-change run's flow, scan and equivalence
steps, which CI runs only while ``eco/`` is empty. The ECO's layout can be
built only from the released DEF, so these steps fail until the release's
SHA-256 is written. ``make eco-unchanged``, ``make eco-metal-unchanged`` and
the self-tests run in either case.

Used spares
^^^^^^^^^^^

The list of used spares has one line for each spare that the ECO
connected: the instance, its kind and what it serves, for example::

    spare_11_7_sdfrbpq_1_0 sg13g2_sdfrbpq_1 {flop u_registers.drop_seen}

Blank lines and lines that begin with ``#`` are skipped. Further words,
such as a distance, are kept as part of what the spare serves. A line that
does not begin with a spare instance and a spare kind, or a spare listed
twice, fails the check that reads the list.

``check_scan.py``, ``check_floorplan.py`` and ``check_spares.py`` take the
list with ``--used FILE`` (``SPARES_USED=FILE`` on their make targets).
Without it they behave as for release 2.0. With it, only the unused spares
are held to their ties, and each used spare must

* be a spare cell of the layout, of the listed kind,
* drive a net from its output,
* have at least one input off the tie nets, and for the flop the clock pin.

In the scan and floorplan checks a used spare flop is a scan flop like any
other, so it must stand on a chain, in the clock domain of that chain, with
its scan enable from ``scan_en``. The scan check prints the flop's place in
its chain. With ``--start-report FILE`` (``CHECK_START_REPORT``), it also
compares each chain's length with the start layout's stitch report, plus
one for each used spare flop on that chain. The spare check counts the used
spares by kind and the unused ones, writes a line for each used spare into
its report, and accepts a tie cell that drives nothing once the ECO has
used all of its loads, since no cell may be removed. It counts those tie
cells too.

The spare check also takes ``--start DEF`` (``SPARE_START``), the layout
that the ECO started from. A tie net whose loads are those of the start is
then reported with its figures but not failed, because a metal-only ECO
moves no cell and cannot mend it. Every tie net that the ECO changed, by a
used spare that left it or by an input that the ECO tied to it, must meet
the limits (8 loads, 40 um to a load, 80 um by half perimeter). This matters
on the 2.0 layout, whose final DEF fails the tie limits on one net
although its placed DEF, on which ``spare-check`` runs for release 2.0,
passes::

    ties: over a limit as in the start layout, tie_high_2288_net reaches a load 42.3 um from its tie cell
    ties: over a limit as in the start layout, tie_high_2288_net is 82.7 um long by half perimeter, over 80 um

After placement ``u_refine.u_solver.issue_b[6]`` moved by 24.6 um and
``issue_b[3]`` was downsized, so the net grew from 36.4 um and 72.6 um.

Runs on a stand-in
^^^^^^^^^^^^^^^^^^

The ECO's own layout stages did not exist when these checks were written,
so on 2026-12-23 they ran on a stand-in made by hand in the build folder
from release 2.0's final database. It connects ``spare_11_7_sdfrbpq_1_0``
to ``clknet_leaf_47_clk``, the odometry state registers' leaf, and between
two flops of chain 0, with its data from ``spare_11_7_nand2_1_0``. The
router's incremental route took the 11 changed nets with no violation. Its
stitch report has chain 0 one flop longer and its list names both spares.
Its metrics files are copies of release 2.0's, so the flow-result row shows
only that the check reads them. A one-line bench patch stood in ``eco/``.

.. list-table::
   :header-rows: 1

   * - target
     - result on the stand-in
     - time at 8 threads
   * - ``eco-metal-scan``
     - pass, chain 0 of 1,096 flops with the used flop as its 1,019th, 2
       used spares connected and 1,692 unused ones tied
     - 9 s
   * - ``eco-metal-xprop``
     - pass on the copy's RTL and synthesis and on ``4_final.v``
     - 12 s
   * - ``eco-metal-idle-power``
     - pass, 4.3% (2.51 of 58.62 mW)
     - 16 min
   * - ``eco-metal-no-512x64``, ``eco-metal-flow-check``,
       ``eco-metal-edge``
     - pass
     - 8 s together
   * - ``eco-metal-spares``
     - pass, with the tie net above reported as the start's. Without the
       start layout it failed on that net.
     - 25 s
   * - ``eco-metal-floorplan``
     - pass, core chains of 1,096 flops and the housekeeping chain of 57
     - 12 s
   * - ``eco-metal-views``, ``eco-metal-abstract``
     - pass, arrival +12.0, -4.0 and -13.0 ps from release 1.1's at slow,
       typical and fast
     - 5 min

Unknown control outputs
-----------------------

The bench ``cvo_xprop_tb`` asserts both resets at time 0, releases them
between clock edges once each has been taken at three rising edges of its
clock (after nine core cycles), and then runs two phases.

#. Idle, 400 core cycles with every input at a known constant.
#. Traffic. We read ``ID``, set ``HYPOTHESES`` to 4 and ``ITERATIONS`` to 1,
   commit, send the spare frame and odometry record that a reset release
   discards, and then one frame of 16 tracks with random pixels and its
   odometry record, with a ``STATUS`` read in flight. ``res_ready`` is high
   two cycles in three. The bench waits for the eighth result word and reads
   ``FRAMES``.

The control outputs are ``trk_ready``, ``odo_ready``, ``res_valid``,
``res_last``, ``reg_ack`` and the 16 bits of ``scan_out``. They are sampled
0.1 ns after every edge of ``clk`` and of ``hk_clk``, so that every value an
output holds at an edge is seen. The reset synchronizers have no clear of
their own, so each output is judged from the edge at which the reset makes
it known: the four stream outputs from the second rising edge of ``clk``
with ``rst_n`` low, ``reg_ack`` from the second of ``hk_clk``, and
``scan_out`` once both clocks have had three. The RTL's assertions are held
off until then, because the terms they test are unknown until the clears
are asserted. The bench fails on any X or Z, and also when the traffic does
not produce a result frame within 20,000 cycles, because the check would then
not have covered the result path. For each output it prints how many edges were
unknown and the first time.

The RTL run takes the Makefile's lane count (``LANES``), which the rule
passes to the bench as a define, since a netlist has no parameters.

Scan is off in this check (``scan_mode`` and ``scan_en`` low, ``scan_in``
at 0). Data outputs (``res_data``, ``reg_rdata``) are not judged, since they
may carry unknown memory contents while their valid is low. A random frame
exercises the control paths, but not every state: the pairing cases, the
resets in flight and back pressure of whole frames are left to the design's
bench.

Scan shift
----------

The check first traces each chain in the netlist, backwards from
``scan_out[k]`` through buffers, delay cells and inverters to a scan flop's
``Q``, from its ``SCD`` to the flop before it, and so on until it reaches an
input port. It then compares the result with the stitch report
(``scan_chains.txt`` beside the netlist, when it exists). A chain fails when:

* the trace stops at another cell or at an undriven net (broken),
* it starts at ``scan_in[j]`` with j not equal to k (mixed),
* its length or its first or last flop differs from the stitch report,
* a flop lies on two chains.

Two further rules cover the whole netlist. Every scan flop must be on a
chain, and the scan enable of every scan flop and clock gate must come from
``scan_en`` through buffers and an even number of inverters. Spare cells
(named ``spare_*``) are left out of both rules. Each of their inputs must
instead be on a net that a tie cell drives, low for every pin but
``RESET_B``, and each output must be open.

The bench ``cvo_scan_tb`` then holds ``scan_mode`` and ``scan_en`` high and
both resets inactive, and runs both clocks in phase at the 40 ns shift
period, as the tester does. A separate pseudo-random bit stream goes into
each ``scan_in[k]`` a quarter period after the rising edge, and ``scan_out``
is sampled just before the next one, for the longest chain plus 300 cycles.
For each chain every bit that leaves after its traced length must equal the
bit that went in that many cycles before (inverted when the trace passed an
odd number of inverters). When a chain fails, the script looks for the input
and delay that the output does follow, and names them.

The clock gates are open in shift, since ``scan_en`` drives their test
enable, and the latch inside the kit's gate model is transparent while the
clock is low. We checked whether the simulator loses bits behind the clock
tree with these zero-delay models, as Icarus does. It does not, since every
chain of both layouts below shifted exactly its traced length. A copy of the
models with a delay on ``Q`` would be needed only if that changes.

The check does not cover capture. No pattern is launched with ``scan_en``
low, so faults of the functional logic, the reset bypass in test mode and
the timing of shift (left to the sign-off timer's shift mode) are not
checked here.

Idle power
----------

The check takes the windows of the design's bench. The run ``+test=workload``
prints the busy window, from the start of the first of its three frames to
the last result word of the third, and the idle window of 2,200 cycles after
it, with the clock running and no frame. The script does the following.

#. It runs the bench once on the netlist and reads the four ``FIGURE`` lines.
   The bench must end with ``BENCH PASS``, or the windows are not trusted and
   the check fails.
#. For each window it runs the bench again inside ``cvo_power_window``, which
   ends the run at the window's end, and has the simulator record the
   activity of every net of the netlist from the window's start.
#. The simulator writes activity by net, and the timer annotates pins, so
   the script rewrites each file with the activity of every pin of every
   cell. The duration in each file must match its window within 1%.
#. The static timer (``CHECK_TIMER``, OpenSTA by default) reads the typical
   Liberty of the cells and the SRAM, the netlist, the functional SDC, the
   routed parasitics and each window's activity, and reports power.
#. Standard-cell power is the total less the macro and pad groups. The check
   fails when idle over busy is above 15%, or when fewer than 95% of the pins
   have activity in either window.

On the final netlist the SDC is read with the clock tree marked as built, so
clocks are propagated, and the parasitics are the layout's ``7_final.spef``.
The rule fails without a final netlist. The script itself still takes a
synthesized netlist with wire loads only and says so, which is good for
trends and not for the figure. Glitches are not counted, as the simulation
has no delays.

Power breakdown
---------------

``make power-breakdown BREAKDOWN_NETLIST=...`` runs the idle power check on
any routed netlist whose SPEF lies beside it, and breaks the busy and the
idle window down the way we choose power changes. The check itself asks for
the idle window alone. For each window the timer writes three reports by
instance after reading the window's activity.

#. The full pass, over every cell.
#. A clock-only pass over the registers, with every pin but the clock pin
   at a zero toggle rate.
#. A data-only pass over the registers, with the clock pins at a millionth
   of their toggle rate.

Every pin keeps its annotated duty in both extra passes, because the
Liberty's power of one pin depends on the state of the others. The data-only
pass cannot set the clock pins to zero, since the timer weighs a flop's
output energy by the toggle rate of its clock pin and would drop it. For
most registers the two extra passes add up to the full pass within 0.01%,
and ``power_breakdown.py`` fails when they are more than 1% apart. The timer
holds the clock pins of the ungated trunk at the clock's own rate whatever
the annotation says, so for those few registers the data part is the full
pass less the clock-only pass, and the script says how many there are.

The script then reads the netlist and the typical Liberty and gives the
following.

.. list-table::
   :header-rows: 1

   * - table
     - what it holds
   * - timer's groups
     - the report's groups against the instance rows summed by the timer's
       own rule, which must agree
   * - by class
     - clock buffers, clock gates, register clock pins, register data (with
       the registers' leakage), combinational logic and SRAMs
   * - clock buffers by level and cell
     - leaf buffers, which drive registers, gates or memories, and those
       above them
   * - by unit
     - each class by unit. A register, memory or named cell belongs to the
       unit in front of the first dot of its name. A clock cell belongs to
       the unit of every sink below it, or to the clock trunk. Any other
       cell takes the unit of the nearest register, memory or gate that it
       feeds
   * - by clock branch
     - for each gate, root or leaf, and for each port's ungated trunk: its
       registers, their clock-pin and data power, and the buffers below it
       down to the next gate
   * - gating candidates
     - registers grouped by their RTL name (the bit index and the synthesis
       suffix taken off), with the branch above them, whether a leaf gate of
       their own sits there, their clock-pin power and the share of their
       window's cycles in which their Q holds
   * - data activity
     - combinational power by unit, the 30 data nets of most switching
       power with their toggles per cycle, and the data path by drive
       strength

The hold figures come from the toggle counts of each Q against the cycles
of the register's own clock. The share for the bits is one less the mean
toggles per cycle. Whether all bits of a group hold in the same cycles is
not in the counts, so that share is given as bounds: at least one less the
summed toggles per cycle, at most one less the busiest bit's. The
candidates are sorted with the groups of at least eight bits that have no
leaf gate of their own and whose bits hold in at least half the cycles
first, each part by clock-pin power. ``BREAKDOWN_DIR`` takes the reports,
each window's breakdown as text and as JSON with every group and branch.
The run record Power breakdown of the release 1.1 layout gives these tables
for release 1.1, from which the power changes of release 2.0 were chosen.

Clock tree reports
------------------

The rules of ``flow/clock.mk`` read the routed block, one timer session a
corner, and time it in ``func_144``. They take the final DEF and its
``7_final.spef`` unless ``CLOCK_DEF`` names another routed DEF (its SPEF
beside it), and ``CLOCK_SPEF_DIR`` can point at sign-off's extraction of each
corner (``cherbourg_vo_slow.spef`` and so on, as the views write them).
Every arrival is the mean of the early and the late arrival at a clock pin,
which leaves the derates out. The constraints are read after the
parasitics, as sign-off reads them, because the port budgets count from the
mean clock arrival. Sign-off's clock skew is the spread of that
figure over the registers of ``clk``, SRAM clock pins aside.

.. list-table::
   :header-rows: 1

   * - target
     - reports
     - fails when
   * - ``clock-lead``
     - each SRAM's clock pin, the mean arrival of its capture registers
       and the lead, at slow, typical and fast
     - a macro leads by less than ``macro_clock_lead_min`` (0.45 ns) at
       slow, or has no capture register
   * - ``clock-skew``
     - arrival and skew of the registers, the port registers, the SRAM
       clock pins and the capture registers at each corner
     - a group has no sinks or a clock is missing
   * - ``clock-setup-skew``
     - the skew that each of the 100 worst setup paths at slow loses,
       with its launch and capture branch
     - a path loses more than 0.10 ns, unless it starts or ends at an SRAM
       clock pin, whose lead is built on purpose
   * - ``hold-branches``
     - the hold buffers (cells named ``hold<N>``, as the flow counts them),
       each charged to the worst hold path through it at fast, by the root
       branch and by the root and leaf gate that launch and capture it
     - a hold buffer lies on no timed path

A branch is named by the root gate above a clock pin and the nearest leaf
gate below it, ``trunk`` where no gate stands above the pin and ``SRAM`` for
a macro. Every rule also fails when the DEF, the SPEF or the SDC is
missing. ``make clock-reports`` runs all four, and ``make
clock-reports-selftest`` runs each script on a bad input and expects it to
fail with its reason: a missing SPEF and a required lead of 2.0 ns for the
lead, ``tests/cases/flow/no_clock.sdc`` for the skew and hold reports, and a
limit of -1 ns for the setup paths.

Open items
----------

``check-pending`` prints the rows of ``tb/pending`` whose key has no colon,
which are our own items rather than sign-off checks, with their text. It
fails only when the list is missing or a row has no text. The flow-result
check reads the same list.

Edge of release 4.0
-------------------

Releases 2.0 to 3.0 kept the edge of release 1.1, and two checks held the
block to summaries of 1.1's files. Release 4.0 is a new footprint that the
processor places anew (the architecture, section Release 4.0), so both
checks now compare the block with one pin summary of 4.0,
``flow/edge_release_4.0.txt``, which ``check_edge.py`` writes from the
layout's DEF. The floorplan still reads 1.1's summary,
``flow/edge_release_1.1.txt``, for each port's side, order, layer and
shape, and places the port from 4.0's macro places.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
     - compared with the summary
   * - ``edge-check``
     - ``check_edge.py``
     - the final DEF, or the one that ``EDGE_DEF`` names
     - everything the summary holds
   * - ``abstract-check``, part ``pins``
     - ``check_abstract.py pins``
     - the hand-off LEF in ``build/views``
     - the macro's name and size, and every pin's direction, use, layers
       and rectangles

The summary holds the die area, the lower left corner of the rows of each
site, every macro with its master, place and orientation, and every port
with its direction and use. For each port it holds the shapes as the DEF
gives them (layer and rectangle around the pin's origin), the pin's place
and orientation, and the pin's position in the order along its side. A
pin's side is the die edge that its shape touches, and the order is counted
from the west or south end. The straps of the supply pins touch no side,
so they have shapes but no place in the order. A macro is any component
whose master is not one of the kit's standard cells (``sg13g2_*``), so
spare cells and tap cells are not macros.

Lines are matched by what they name. A pin's place is matched by pin and
port, a position in the order by side and number, and a macro by its
instance. A pin moved by one track therefore reads as one difference::

    FAIL edge: 1 difference (place 1)
      place odo_data[0] 1: 2523000 1210020 N in the summary, 2523000 1210440 N in the DEF

Every signal pin (any use but POWER and GROUND) must also meet two rules,
both when the DEF is compared and when a summary is written:

* No pin stands in front of a macro. A pin is in front of a macro when the
  macro's near edge lies within 80 um of the pin's side and the pin's span
  along the side overlaps the macro's. The spans are not widened by the
  halo, because ``clk`` stands in the 10.08 um channel between the third
  and fourth macros of the south row.
* Pins of one side on one layer keep at least two tracks between their
  centres, 0.96 um on Metal2 along the north and south sides and 0.84 um
  on Metal3 along the west and east sides. The pitches are
  ``track_pitch_x`` and ``track_pitch_y`` of ``flow/settings.tcl``.

The macros' sizes come from the SRAM's LEF that the settings name, so the
edge check needs ``make sram`` first. A finding reads, for example::

    FAIL pins: 2 findings (front 1, pitch 1)
      pin odo_data[1] on the east side, 800.000 to 800.200 um, stands in front of macro u_memories.u_residual.u_macro, 706.860 to 898.200 um and 10.14 um from the side
      pins hk_rst_n and hk_clk on the north side on Metal2 are 0.480 um apart, under two tracks (0.960 um)

The check counts the differences and findings by kind and lists the first
six of each. It also fails when the DEF is missing, lacks its die area,
rows, pins or components, holds another number of pins or components than
its section announces, when a macro's master has no size in the LEF, or
when the summary was not written by the script or lacks a kind of line.

The ``pins`` part of the abstract check turns each shape of the summary
into a rectangle in microns from the die's lower left corner, by the pin's
place and orientation, and compares the macro's name, its size and every
pin's direction, use, layers and rectangles with the hand-off LEF, to 1 nm.
A rectangle is matched whole, so a moved one shows as one rectangle only in
the summary and one only in the abstract. A shape that is not a rectangle
on a layer fails the check.

The summary begins with a line that names the script, the source DEF, its
commit and the start of its SHA-256, and is not to be edited by hand. It
is written with

::

    make edge-summary EDGE_SUMMARY_DEF=DEF EDGE_SUMMARY_COMMIT=COMMIT

which refuses a DEF that breaks a pin rule and then leaves the summary as
it was. ``EDGE_SUMMARY_COMMIT`` defaults to the checkout's own commit. The
present summary was written from the power grid stage of the 4.0 floorplan
(``3_pdn.def``, SHA-256 c7638678...) at commit c594aa8, and the final DEF
of the main build passes against it (below). It is to be written again from
the release's final DEF.

``make check`` runs the edge check on a small DEF cut from 1.1's, on a copy
with one pin moved, on a small DEF cut from 4.0's floorplan and on a copy
of that with a pin in front of a macro and a pair one track apart, which it
also tries to write as a summary. ``make abstract-selftest`` runs the pins
part on the small abstract of ``tests/cases/views`` and on a copy with one
pin moved, against ``small_edge.txt``, the summary of ``small.def``. Each
bad input must end with status 1 and name the moved pin or the finding.
These runs were made on 2026-12-24.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - edge
     - ``tests/cases/floorplan/edge_small.def``, nine pins, two macros and
       three rows of 1.1's DEF
     - passes against ``edge_small.txt``
   * - edge
     - ``edge_pin_moved.def``, the same with ``odo_data[0]`` one Metal3
       track (0.42 um) higher
     - fails with the one difference above
   * - edge
     - ``edge_channel.def``, seven pins, three macros and three rows of
       4.0's floorplan, with ``clk`` in its channel
     - passes against ``edge_channel.txt``
   * - edge
     - ``edge_pin_front.def``, the same with ``odo_data[1]`` moved in front
       of the residual memory and ``hk_rst_n`` one Metal2 track from
       ``hk_clk``
     - fails with two places and the two findings above, and ``--write``
       writes nothing
   * - edge
     - 4.0's ``3_pdn.def``, ``4_3_place_detail.def`` and ``7_final.def``
       (SHA-256 8786de3a...) of the main build
     - passes, 364 ports (139 on the west side, 102 east, 36 south, 85
       north, and the two supply pins) and 11 macros
   * - edge
     - 4.0's ``1_floorplan.def``
     - fails on the supply pins only, which the power grid stage adds
   * - edge
     - release 3.0's final DEF (SHA-256 0c8ef58e...)
     - fails with 440 differences (die 1, macro 10, shape 129, place
       300). Against 1.1's summary it passes, pin rules included.
   * - pins
     - ``tests/cases/views/small_good.lef``
     - passes against ``small_edge.txt``
   * - pins
     - ``tests/cases/views/small_pin_moved.lef``, the same with ``b_out``
       one Metal2 track (0.48 um) east
     - fails with the rectangle of ``b_out`` at x = 19.900 um only in the
       summary and at 20.380 um only in the abstract
   * - pins
     - an abstract of 4.0's ``7_final.def``, written by OpenROAD's
       ``write_abstract_lef`` and ``scripts/abstract_lef.py`` outside
       ``make views``
     - passes, 2396.160 x 1606.500 um, 364 pins and 425 rectangles
   * - pins
     - release 3.0's hand-off LEF
     - fails with 726 findings, the size and the rectangles of every pin.
       Against 1.1's summary it passes with 364 pins and 428 rectangles,
       as it did against 1.1's own pin summary, which is retired.

Clock arrival against release 1.1
---------------------------------

Release 3.0 is a new chip revision whose top is timed anew with its views
(design review, row R16), so ``make abstract-check`` no longer compares the
arrival, and ``make arrival-table`` reports it beside 1.1's (+253, +151 and
+96 ps at slow, typical and fast on the 3.0 release run). Given
``--tolerance-ps``, the same comparison is a check again, as releases 2.0
and 2.1 ran it: their processor top was balanced to release 1.1's mean
``clk`` arrival at the registers on port paths, so the check held the
views' figure within 20 ps of 1.1's at each corner. It reads the
rows of the port registers in ``cherbourg_vo_clocks.txt`` of the views and
compares them with ``flow/clock_arrival_release_1.1.txt``, which ``make
arrival-reference`` wrote from release 1.1's routed DEF and views. It fails
on a corner more than 20 ps off and on a table without port rows. The
integration notes say which registers count, in their section Clocks.

.. list-table::
   :header-rows: 1

   * - input in ``tests/cases/views``
     - result
   * - ``clocks_padded.txt``, within the tolerance
     - passes, +12.0, -8.0 and +5.0 ps
   * - ``clocks_fewer_levels.txt``, a tree with fewer levels
     - fails, -160, -96 and -70 ps at slow, typical and fast
   * - ``clocks_all_only.txt``, the rows of all registers only
     - fails, no port registers of ``clk`` at the slow corner

Run alone on each file, the check gives the results above, and ``make
abstract-selftest`` runs all three.

Bad inputs
----------

``make checks-selftest`` runs each check on its bad input and expects exit
status 1 with the expected reason in the output, so a check that fails for
another reason (a missing model, say) does not count. This is how each was
seen to fail.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - X
     - ``xprop_unreset_valid.v``, a stand-in top whose ``res_valid`` register
       has no reset
     - fails with ``res_valid`` and ``res_last`` unknown from the first edge
       at which they are judged, and with no result frame
   * - X
     - ``xprop_window_unknown.v``, a stand-in top whose read data register
       has no reset and no read loads it
     - fails with ``reg_rdata unknown``
   * - scan
     - ``scan_small_mixed.v``, chains 4 and 5 crossed after their second
       flop and chain 9 skipping a flop
     - fails with both crossed chains found by the trace and by the shift,
       chain 9 two flops long against three in the stitch report, and one
       flop on no chain
   * - scan
     - ``scan_small_broken.v``, chain 12 fed from a tie cell after its first
       flop
     - fails at the tie cell, with three flops on no chain and nothing
       simulated
   * - scan
     - ``scan_small_spare_loose.v``, the good netlist with the spare flop's
       ``SCE`` left unconnected
     - fails on that pin after a clean shift of every chain
   * - scan
     - ``scan_small_good.v``, the same 48 flops stitched correctly, with a
       clock buffer, a delay cell and an inverter pair on the chains, and
       one spare group with its pins tied
     - passes
   * - scan, used spares
     - ``scan_small_spare_used.v``, the good netlist with the spare flop
       after the first flop of chain 0 and its data from a used NAND2, with
       ``scan_small_chains_used.txt`` and ``scan_small_spares_used.txt``
     - passes, chain 0 four flops long
   * - scan, used spares
     - ``scan_small_spare_stray.v``, the same with an unused inverter's
       input on a chain net
     - fails, ``spare_0_0_inv_1_1: input A is on chain0_flop2_q``
   * - scan, used spares
     - ``scan_small_good.v`` with the list of used spares, whose spares
       are all still tied
     - fails, the spare flop on no chain and both spares still tied
   * - scan, start report
     - ``scan_small_spare_used.v`` against a start report in which chain 0
       is already four flops long
     - fails, chain 0 holds four flops where the start's four and the used
       flop make five
   * - idle power
     - ``power_idle_high.txt``, a timer report with idle at 32.4% of busy,
       judged without the runs (``--tables``)
     - fails on the limit
   * - idle power
     - ``power_unmatched_net.txt``, a timer report that warns of a net
       without its parasitics
     - fails on the warning
   * - power breakdown
     - ``power_instances_short.txt``, a report by instance that names three
       cells
     - fails on the cells named
   * - power breakdown
     - ``power_split.v`` with ``power_split_bad.txt``, a data-only pass made
       with the clock pins at a zero toggle rate, which loses the flops'
       output energy
     - fails, the parts 16.3% under the registers' total
   * - power breakdown
     - ``power_split.v`` with ``power_split_good.txt``
     - passes
   * - open items
     - ``pending_no_text.txt``, an open item without its text
     - fails

The bad inputs of the layout checks are run by ``make check``, ``make
eco-selftest`` and ``make flow-drop-selftest``, which also expect exit
status 1 and the expected reason.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - expected failure
   * - floorplan
     - ``tests/cases/floorplan/spare_loose_pin.def``, four spare groups with
       the ``SCE`` pin of one spare flop on no net
     - ``FAIL spare: spare_0_0_sdfrbpq_1_0: input SCE is on no net``
   * - spare cells
     - ``spare_loose_pin.def``
     - ``FAIL pins: spare_0_0_sdfrbpq_1_0: input SCE is on no net``
   * - spare cells
     - ``spare_groups_bad.def``, a group without its XOR2, a group off its
       free grid point, a cell 224 um from every group and a tie net of
       nine loads
     - ``FAIL group 0,1: incomplete``, ``FAIL group 1,0``, ``FAIL reach:
       logic_3`` and ``FAIL ties: tie_low_0_0_0_net has 9 loads``
   * - spare cells
     - ``spare_good.def``
     - passes
   * - spare cells, used spares
     - ``spare_used.def``, the good DEF with the flop and a NAND2 of group
       0,0 connected, and ``spare_used.txt``
     - passes, 2 used and 42 unused
   * - spare cells, used spares
     - ``spare_good.def`` with ``spare_used.txt``
     - ``FAIL pins: spare_0_0_nand2_1_0: listed as used, but its output Y
       is open``
   * - spare cells, used spares
     - ``spare_used_stray.def``, the used DEF with an unused inverter's
       input on a signal net
     - ``FAIL pins: spare_0_0_inv_1_0: input A is on odo_a``
   * - spare cells, start layout
     - ``spare_used_far_tie.def``, the used DEF with the input of a corner
       cell on a tie net of group 0,0, against ``spare_good.def``
     - ``FAIL ties: tie_low_0_0_0_net reaches a load 109.5 um``, while
       ``spare_used.def`` against the same start passes
   * - spare cells, used spares
     - ``spare_used.def`` with ``spare_used_unreadable.txt``, whose last
       line has no kind
     - ``line 3: expected a spare instance and its kind``
   * - floorplan, used spares
     - ``spare_used_stray.def`` with ``spare_used.txt``
     - ``FAIL spare: spare_0_0_inv_1_0: input A is on odo_a``, and nothing
       on the used NAND2
   * - floorplan, used spares
     - ``spare_good.def`` with ``spare_used.txt``
     - ``FAIL spare: spare_0_0_sdfrbpq_1_0: listed as used, but its output
       Q is open``
   * - floorplan
     - ``tests/cases/floorplan/die_over_goal.def``, 4.0's core with one
       site more of margin in x, a die of 3,850,973 um2
     - ``FAIL outline: die 3850973 um2 is over the goal of 3850000 um2``
   * - floorplan
     - ``die_over_goal.def`` with ``limits_other_goal.toml``, a locked
       goal of 3,900,000 um2
     - ``FAIL settings: die area goal 3850000 um2, the locked goal 3900000
       um2``, and nothing on the die
   * - floorplan
     - ``die_over_goal.def`` with limits that hold no die goal
     - ``has 0 goals on die_area_um2``
   * - edge
     - ``tests/cases/floorplan/edge_pin_moved.def``
     - the moved pin, as Edge of release 4.0 shows
   * - edge
     - ``edge_pin_front.def`` against ``edge_channel.txt``, and written as
       a summary
     - the pin in front of the residual memory and the pair one track
       apart, as Edge of release 4.0 shows, and nothing on ``clk``
   * - constraints
     - ``constraints/cherbourg_vo_func.sdc`` read by OpenSTA on
       ``tests/cases/checks/scan_small_good.v`` without the mode variables,
       then with ``CVO_CLK_PERIOD`` alone (``make sdc-selftest``)
     - ``CVO_CLK_PERIOD is not set``, then ``CVO_CLK_SETUP_UNCERTAINTY is
       not set``
   * - constraints
     - the same file with the variables of ``func`` and of ``func_144``
     - passes, with ``clk`` at 7.8125 and 6.944444 ns
   * - flow drop
     - an activity file that does not exist
     - ``FAIL, no activity file``
   * - flow drop
     - ``tests/cases/flow/activity_few_pins.saif``, which annotates 5 of
       469,841 pins
     - fails on the share of annotated pins
   * - ECO no change
     - ``tests/cases/eco/unchanged_removed.metrics``, an ECO that removed
       three cells
     - ``FAIL cells_removed 3, not 0``
   * - ECO no change
     - ``tests/cases/eco/unchanged_moved.def``, the start DEF with a spare
       flop moved
     - ``FAIL 1 cells moved or resized, such as spare_0_0_dff``
   * - ECO no change
     - ``unchanged.metrics`` with the start DEF at both ends
     - passes

The small scan netlists, their stitch reports and list of used spares are
written by ``scripts/make_scan_cases.py``, and the spare DEFs with their
list by ``scripts/make_spare_cases.py``. ``spare_used_unreadable.txt`` is
written by hand. The power limit also failed in a whole run,
on the synthesized netlist below, and the scan check
failed on a copy of the earlier final netlist with two chains crossed.

Runs
----

All runs below were made on 2026-12-22 between 01:50 and 03:25 UTC. The
project moved from four lanes to one during that time, so the netlists differ
in size. The synthesized and final netlists were copied before the runs,
because both were rewritten while we worked. The latest final netlist is the
one of 02:35.

.. list-table::
   :header-rows: 1

   * - netlist
     - made
     - cells
     - scan flops
   * - synthesized, ``build/syn/cherbourg_vo.v``
     - 02:02, one lane
     - 111,989, of which 16,439 registers
     - none
   * - final, ``build/pnr/main/7_final.v``
     - 02:35, one lane
     - 129,592 instances, of which 2,007 antenna cells
     - 16,439
   * - earlier final, ``build/pnr/main/7_final.v``
     - 01:48, one lane (the same as the run in ``build/pnr/lanes1``, whose
       stitch report was used)
     - 194,733 instances, of which 2,007 antenna cells
     - 24,953
   * - trial layout, ``build/pnr/trial/7_final.v``
     - 01:25, four lanes
     - 210,158 instances, of which 2,038 antenna cells
     - 31,373

Results of the checks
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - figures
   * - X
     - RTL, one lane
     - pass
     - 5,872 clock edges checked, 8 result words (with two and four lanes
       6,376 and 7,384 edges, also passing)
   * - X
     - synthesized netlist
     - pass
     - 5,872 clock edges checked, 8 result words
   * - X
     - final netlist
     - fail
     - all 16 bits of ``scan_out`` unknown, bits 0, 1 and 5 at all 5,872
       edges, bits 9 to 12 at 4,843 to 4,929, the others at 1,079 to 1,428
   * - X
     - earlier final netlist
     - fail
     - ``scan_out[1]`` and ``scan_out[5]`` unknown at all 5,879 edges,
       bits 2 to 4 and 6 to 10 for about 1,400 edges, bits 12 and 14 for 5
       and 10
   * - X
     - trial layout
     - fail
     - ``scan_out[0]`` and ``scan_out[4]`` unknown at all 7,391 edges, seven
       more bits for 1,079 to 1,530 edges
   * - scan
     - final netlist
     - pass
     - chains 0 to 14 of 1,092 or 1,093 flops, chain 15 of 57, all 16,648
       scan enables on ``scan_en``, at least 300 bits checked out of every
       chain
   * - scan
     - earlier final netlist
     - pass
     - chains 0 to 14 of 1,659 or 1,660 flops, chain 15 of 57, all
       25,162 scan enables on ``scan_en``
   * - scan
     - trial layout
     - pass
     - chains 0 to 14 of 2,087 or 2,088 flops, chain 15 of 57
   * - scan
     - copy of the earlier final netlist with the first flops of chains 3
       and 4 swapped between ``scan_in[3]`` and ``scan_in[4]``
     - fail
     - both chains named as mixed by the trace and by the shift
   * - idle power
     - final netlist, with the bench of 02:45
     - pass
     - idle 13.80 mW against busy 93.12 mW, 14.8%
   * - idle power
     - synthesized netlist, with the bench of 02:45
     - fail
     - idle 10.70 mW against busy 40.92 mW, 26.1%, with no clock tree and
       no parasitics
   * - idle power
     - earlier final netlist, with the bench before 02:45
     - fail
     - the workload run fails (frame 0x20 word 1 is 0xffb50045, expected
       0xffb60045), so there are no windows
   * - idle power
     - synthesized netlist, with the bench before 02:45
     - fail
     - the workload run fails (frame 0x20 takes 41,977 cycles, where the
       cases then gave 17,977 for four lanes)
   * - open items
     - the pending list, then ``signoff/pending``
     - pass
     - at 03:25 one item of our own (``limit-cells``) beside two sign-off
       rows (``lanes-default``, listed at 02:36, was gone by then)
   * - self-test
     - the bad inputs above
     - pass
     - each check failed for its expected reason, and the small good scan
       netlist passed

The layouts fail the X check because the stitch drives each ``scan_out``
from the last flop of its chain through a buffer. In functional use that
flop is often a data register without reset, such as an SRAM capture
register of a bank that the frame never reads, so the port is unknown. Either
gating each ``scan_out`` with ``scan_mode`` in the stitch or ending every
chain on a flop with a reset would mend it.

Power figures
^^^^^^^^^^^^^

The bench and its cases were changed for one lane at 02:45. Before that the
bench failed on the one-lane netlists, so to try the measurement we ran the
check with a copy of the bench, kept in the build folder and not in the
project, whose frame-length and result comparisons were turned off and whose
result time-out was raised four times. Those rows are marked as relaxed. The
windows came from the same FIGURE lines in every run, and the synthesized
netlist gave the same figures with both benches.

.. list-table::
   :header-rows: 1

   * - netlist
     - bench
     - window
     - cells (mW)
     - sequential
     - combinational
     - clock
     - macros (mW)
     - pins annotated
   * - final, with ``7_final.spef``
     - of 02:45
     - busy
     - 93.12
     - 51.50
     - 15.00
     - 26.60
     - 3.08
     - 99.5%
   * - final, with ``7_final.spef``
     - of 02:45
     - idle
     - 13.80
     - 8.00
     - 0.01
     - 5.78
     - 0.00
     - 99.5%
   * - earlier final, with its ``7_final.spef``
     - relaxed
     - busy
     - 117.92
     - 67.20
     - 15.80
     - 35.10
     - 3.08
     - 99.7%
   * - earlier final, with its ``7_final.spef``
     - relaxed
     - idle
     - 15.10
     - 8.81
     - 0.02
     - 6.26
     - 0.00
     - 99.7%
   * - synthesized, no parasitics
     - of 02:45, and relaxed
     - busy
     - 40.92
     - 28.60
     - 11.20
     - 1.10
     - 3.08
     - 99.4%
   * - synthesized, no parasitics
     - of 02:45, and relaxed
     - idle
     - 10.70
     - 10.60
     - 0.01
     - 0.08
     - 0.00
     - 99.4%

The runs in the table came before the frame control and the register unit
got their own clock gates. Idle over busy was 14.8% on that final netlist, just inside the limit, 12.8% on
the earlier final netlist and 26.1% on the synthesized one. The synthesized
netlist has no clock tree and no wire parasitics, so its busy power is far
lower and its ratio far higher, which is why the check takes the routed
netlist. Idle power is almost all clock, either at the clock pins of flops
that no clock gate stops (the sequential column) or in the clock tree
itself. More gating of the free-running flops would widen the
margin.

On the signed-off layout of release 1.0 (commit 2c535a3), with both units
gated, the check read 3.26 mW idle against 93.32 mW busy, 3.5%, and its
breakdown by unit and clock branch put 2.04 mW in the clock trunk and
1.04 mW in the input unit's stream registers (run record Closure of the
one-lane block, section Idle power). The check now also writes the idle
window's breakdown (``--breakdown idle``, ``scripts/power_breakdown.py``,
see Power breakdown), which fails on a report that names too few of the
netlist's cells (``tests/cases/checks/power_instances_short.txt``).

The busy window ran from 5,511 ns to 989,300 ns (three frames of 41,977
cycles) and the idle window for 17,186 ns. Each window's simulation with
activity took 5 to 8 minutes and the timer with the parasitics about 2, so
a whole run takes about 16 minutes. In both final netlists of the table the
timer warned that ``net343``, which an assign joined to ``scan_out[0]``, did
not match its parasitics, so that one net was taken without them. The scan
outputs now end on a buffer and the final netlist has no assign. The check
fails on any such warning (``tests/cases/checks/power_unmatched_net.txt``),
and the flow-result check fails on an assign in the final netlist.

What was not run
^^^^^^^^^^^^^^^^

The X and power benches pass Verilator's lint with the RTL, but all the
runs above were made in the four-state simulator, and the scan bench was
never built in Verilator, since the gate-level runs need the kit's cell
models. Capture, test-mode timing and the other gaps named in each section
were not checked.
