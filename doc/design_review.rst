Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who got only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second set of
cases came from a later reading of the plan against the requirements. The
table keeps each case, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named by their plusargs, which
Cherbourg-VO verification lists in its section Runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Adding both images' rows into all 27 sums every cycle needs about 40
       products a cycle (about 60,000 cells), and later iterations had no
       residuals at the updated pose.
     - high
     - One Jacobian row a cycle, four rows a track, a refinement pass of 4N
       cycles. Lane 0 carries the current pose and hands the refinement each
       track's transformed point, inverse depth and residuals.
     - run record Synthesis at full size and the lane count, section Units
       (cells per unit); bench ``test=workload``
       (refined poses against the model over three iterations)
   * - 2
     - The lane count nearest 105,000 cells could miss a frame-cycle limit
       derived for four lanes.
     - high
     - The limit follows the lane count chosen at the first synthesis, one
       lane, and was derived again for it: at most 41,977 cycles for the
       workload. The refinement term of the schedule was corrected.
     - run record Synthesis at full size and the lane count, section Lane
       count; ``FIGURE frame_cycles`` of ``test=workload`` against the model
       (41,977); the sign-off goal met in the whole run of the run record
       Closure of the one-lane block
   * - 3
     - With one odometry register the next frame's record overwrote the one
       that the running frame's solver used, so prior and slip came from
       the next frame.
     - high
     - Two odometry records, swapped with the track banks at frame start
       together with N.
     - ``test=workload`` (frames back to back, odometry ahead of tracks)
   * - 4
     - The even and odd memory slots had no origin, so with N = 511 a pass
       could start on an odd cycle and give a macro two accesses in one
       cycle.
     - medium
     - Slots are counted from each phase start, every phase has an even
       length and the hypothesis time is a fixed even number.
     - ``test=edges`` (N = 511 and other odd counts, cycle counts compared
       exactly)
   * - 5
     - A toggle handshake on the register port let ``reg_ack`` rise while
       the core was in reset, repeated an access, or made the core perform
       one that nobody asked for after a housekeeping reset.
     - high
     - Four-phase level handshake whose idle value is the reset value on
       both sides. The core's reset state holds ``reg_ack`` low. No register
       has a read side effect.
     - ``test=reset_core``, ``test=reset_hk``
   * - 6
     - Streams paired by order lost their pairing for good after a core
       reset in mid-frame, and a lost odometry record held ``trk_ready`` low
       for ever.
     - high
     - ``odo_last`` and a frame number on both streams, pairing by number,
       each stream discarded up to its next last marker after a core reset,
       an unpaired frame dropped and counted.
     - ``test=reset_core``, ``test=pairing``
   * - 7
     - Clock gates inferred by synthesis had no test enable, so in shift a
       gated stage dropped bits.
     - high
     - Every gate is ``sg13g2_slgcp_1`` and every test enable is tied to
       ``scan_en`` by query.
     - scripts/check_floorplan.py (gates without ``scan_en``, limit 0);
       scan shift simulation through every chain
   * - 8
     - A frame with one or two tracks, or with no inliers, left only the
       odometry prior, a zero pivot and an arbitrary pose reported as a
       normal frame.
     - high
     - A minimum inlier count of at least 3; below it the phases keep their
       lengths, the update is suppressed and the odometry pose leaves with
       status bit 0 clear. The solver clamps pivots at a floor.
     - ``test=edges`` (N = 1, 2, 3 and an all-outlier frame)
   * - 9
     - Configuration copied at every frame start let a frame run with half
       of a change.
     - medium
     - Staging registers copied at the first frame start after a commit
       write, with a status bit.
     - ``test=registers``
   * - 10
     - The residual memory turned by 90 degrees put its Metal4 supply pins
       parallel to the Metal5 straps and its signal pins under a Metal3
       obstruction.
     - medium
     - No macro is turned by 90 degrees. The residual memory stands
       unrotated at the east end of the middle band.
     - scripts/check_floorplan.py (orientations); sign-off macros and grid
   * - 11
     - Capture, broadcast, configuration and odometry registers on the
       ungated clock put idle power at 13 to 19% of the workload's.
     - medium
     - Capture and broadcast registers under their own root gate, the input
       write path gated during transfers, configuration and odometry
       registers leaf-gated. The first routed layout still drew 14.8%, half
       of it in the frame control and the register unit, so both got root
       gates of their own.
     - idle power script on the routed netlist, with its breakdown by unit
       and clock branch (run record Closure of the one-lane block, section
       Idle power)
   * - 12
     - Slip taken from the refined pose, which the wheel prior has already
       pulled towards the wheels: with equal weights a 100 mm wheel spin
       reads as 50 mm of slip, and less the more the wheels are trusted.
     - high
     - Slip is the difference between the best hypothesis's translation,
       taken before refinement, and the wheel translation.
     - ``test=edges`` (slipping frame against the model)
   * - 13
     - A housekeeping reset during an access clears the held address and
       data bit by bit while the core samples them, and a core reset clears
       the read data after the acknowledge has left.
     - high
     - Address, direction, write data and read data are held in registers
       without reset, loaded only when an access starts outside reset.
     - ``test=reset_hk``, ``test=reset_core``

Release 1.1, residual window
----------------------------

The plan for the residual window was reviewed by one reviewer, who got the
requirements and the plan. The rows below keep each case, the fix that
release 1.1 carries, and the test or run that covers it. The window is in
the sources from release 2.0 on, so the bench runs are those of the
sources.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The read clock gate is closed between frames, so a window read in
       idle would leave the capture register unclocked and return the
       refinement's last word.
     - high
     - The window read opens the read gate's enable in the cycle before its
       capture edge.
     - ``test=window`` (reads between frames against the model);
       four-state check (window read after a final pass, no X on
       ``reg_rdata`` while ``reg_ack`` is high)
   * - R2
     - A 512-word sweep overlaps the next final pass, and a core reset in a
       final pass leaves words of two frames, with no sign of either.
     - high
     - Each residual word carries its frame's number in bits 25:18, and
       ``WINDOW`` holds N and a count of ended final passes.
     - ``test=window`` (sweeps across a final pass, seen through the count
       and the frame numbers); ``test=window_resets`` (core reset in a
       final pass)
   * - R3
     - New capture flops clocked from the root gate would be clocked about
       1 ns before the memory's clock pin.
     - medium
     - The ECO connects every new flop to a clock leaf of the tree of the
       gate that clocks it in the new netlist, found by query: first the leaf
       of an existing flop of that gate (the residual capture bits for the
       new capture bits), and after legalization the nearest leaf of the
       same tree with room, or a copy of its leaf buffer beside the flop.
     - ECO run record, section Timing (setup and hold on the memory to
       capture paths at both corners); sign-off ``clock_tree`` and timing
       on the ECO's layout
   * - R4
     - A housekeeping reset while a window read waits, then a new write:
       the core completes the old read at the new address and the write is
       lost.
     - medium
     - A waiting or issued window read is dropped when the synchronized
       request falls. The interface's section Resets says so.
     - ``test=window_resets`` (housekeeping reset while a read waits, then
       a write, read back)
   * - R5
     - The acknowledge rises one cycle before the read data register loads,
       so a core reset in between acknowledges stale data.
     - low
     - The acknowledge rises at the edge that loads the window word.
     - ``test=window`` and ``test=window_resets`` (``reg_rdata`` compared
       whenever ``reg_ack`` is high); unit bench of the register port

Release 2.0, next base layer
----------------------------

The plan for release 2.0 (workload power, shared tie cells, spare cells)
was reviewed by one reviewer, who got the requirements and the plan. The
rows below keep each case, the fix in release 2.0, and the test or run that
covers it; the run records under ``runs/`` give the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R6
     - The functional-ECO stage, kept for the next change, traces a spare
       flop's clock to a tie cell and stops, counts the spare flops as
       registers gone from the new netlist, and sweeps every spare gate as
       driving nothing.
     - high
     - Register pairing, cone copying, chaining, leaf moves and the sweep
       leave cells named ``spare_*`` alone; the sweep starts from the nets
       that a patch touches. Mapping a change onto spares is the first
       metal-only ECO's work.
     - ``make eco-selftest`` (a layout with a spare group, and the sweep
       case); ``make eco-unchanged``: the stage with no patch on the 2.0
       database adds, removes, resizes and moves nothing
   * - R7
     - Spare scan flops placed before stitching stop the stitch on a flop
       clocked from a tie cell, and if skipped, the floorplan and scan checks
       fail on flops in no chain with scan enables off ``scan_en``.
     - medium
     - Scan swap and stitch leave ``spare_*`` out; the scan and floorplan
       checks check their tied pins instead.
     - scan flush (``make check-scan``) and ``make floorplan-check`` on the
       2.0 layout; each fails on a spare flop with a loose scan enable
       (``scan_small_spare_loose.v``, ``spare_loose_pin.def``)
   * - R8
     - Downsizing after route to the flow's zero slack: sign-off reads less
       setup slack than the flow, so paths fail at slow.
     - medium
     - Stage ``6_4_size`` times setup at slow on parasitics extracted as
       sign-off extracts them, keeps 0.1 ns there and the flow's slew
       headroom, leaves the port paths' cells alone, and stops the flow
       below 0.1 ns.
     - sign-off's timing on the sized layout, slack before and after
       sizing in the release record
   * - R9
     - A tree with fewer levels moves the mean ``clk`` arrival about
       0.16 ns earlier at slow; the processor top, balanced to 1.1's
       arrival, loses track budget and hold margin on the result stream.
     - medium
     - The views give the mean arrival at the port registers per corner,
       and the abstract check holds it within 20 ps of release 1.1's. The
       leaf gates made the tree deeper, not shorter, and the builder padded
       the port registers' branch to the deepest branch (+246, +141 and
       +82 ps); the tree script takes that padding out, and the release
       is +12, -4 and -13 ps from 1.1's at slow, typical and fast.
     - ``make abstract-check`` (arrival part, against the committed 1.1
       figures), passing on the release; ``make abstract-selftest`` fails a
       tree 160 ps early
   * - R10
     - The flow's drop with the kit's resistances and default activity at
       slow reads nine times sign-off's figure at typical, so the two cannot
       be said to agree.
     - low
     - ``make flow-drop`` takes the kit's resistances and the workload's
       activity at typical; its figure stands beside ``make supply-drop``'s,
       which stays the reconciled one, with the gap explained in the
       integration notes.
     - ``make flow-drop`` and ``make supply-drop`` on the 2.0 layout;
       ``make flow-drop-selftest``

Release 2.1, metal-only ECO on the spare cells
----------------------------------------------

The plan for release 2.1 (saturating drop counters, the drop-seen flag and
the revision, made on the 2.0 spare cells with the base layers frozen) was
reviewed by one reviewer, who got the requirements and the plan. The
release record gives the figures; the last column says what has run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The 2.0 scripts meet a patch in ``eco/``: the no-change run refuses
       it, the functional-ECO stage refuses a reconnected spare and adds
       cells, its antenna repair places diodes, and the scan and floorplan
       checks fail on used spares, whose inputs left their ties.
     - medium
     - A metal-only mode (``make eco-metal``) that adds no cell, maps onto
       spare kinds only, cures antennas by metal bridges, and writes the
       list of used spares, which the scan, floorplan and spare checks read.
       The no-change run takes the head's own synthesis in a folder of its
       own, whatever ``eco/`` holds.
     - the 2.1 release run (``make signoff`` at 5539f97): 0 cells added,
       removed, moved or resized and 74 nets rerouted (sign-off goals,
       frozen 9 of 9), 0 antenna violations with no diode, and the scan,
       floorplan and spare checks pass on the ECO layout with the used
       spares listed; the patch stage stops on a kind and a count that no
       spare provides (``make eco-metal-selftest``)
   * - R12
     - The drop-seen flop is a port register. On a leaf off the port branch
       with 120 um of added clock route it lands about 0.31 ns from the
       port registers' mean, and a leaf of eight sinks breaks the fan-out
       limit.
     - medium
     - The flop takes an ungated leaf of the port registers' branch with
       fewer than eight sinks and the spare flop nearest its buffer, within
       60 um; a bench assertion shows the leaf runs whenever a drop or a
       ``DROPPED`` write can happen.
     - ``clknet_leaf_42_clk``, six sinks before, 14.9 um; on sign-off's
       parasitics of the ECO layout +49, +19 and +6 ps against the port
       registers' mean at slow, typical and fast, inside their spread
       (``make eco-metal-flop-clock``); sign-off's clock check 16 of 16 on
       the ECO layout; the assertion fails on its bad case (``make
       drop-clock-selftest``)
   * - R13
     - A rebuild of 2.0 that differs from the released layout by one cell
       passes the mask XOR and sign-off, but its metal masks do not fit the
       2.0 wafers.
     - medium
     - The metal-only stage starts only from a final DEF with the released
       SHA-256, committed in full, and the mask XOR takes that build as 2.0.
     - a fresh ``make gds`` of dd18ad8 and the 2.1 release run's rebuild
       reproduced the SHA-256; the stage stops on a copy with one byte
       changed (``make eco-metal-selftest``)


Release 3.0, 144 MHz speed grade
--------------------------------

The plan for release 3.0 (a 144 MHz grade on a new base layer, signed off at
128 and 144 MHz with the 2.1 function, schedule and edge) was reviewed by one
reviewer, who got the requirements and the plan. The release record gives
the figures; the last column says what has run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - Every path loses 0.842 ns at 144 MHz; the worst 2.0 path (the
       odometry prior into the solver's ``issue_b``) would read -0.762 ns,
       and correlation gives no slack at sign-off.
     - high
     - A trial at 144 MHz through placement and the tree lists the failing
       endpoints by unit and stage with the cut each needs after skew;
       cuts within the existing stages only; the flow's correlation is a
       condition, not slack.
     - the trial table (``make trial-table``, release record section Trial):
       after synthesis and repair at 144 MHz only the 224 memory read
       captures failed and no logic path needed a cut; an RTL restructure
       was tried and not taken, and its sources are not in the repository;
       sign-off's setup at slow in
       ``func_144`` +0.070 ns on the release run; ``make correlation``
       within 2.3 ps
   * - R15
     - A memory read fails by about 0.34 ns at 144 MHz before any wire
       unless the macro's clock is early, and a tree rebuilt for balance
       removes the accidental lead of 2.0.
     - high
     - The tree script builds each macro's clock pin at least 0.45 ns at
       slow ahead of its capture registers, on purpose, and reports it per
       macro; the wrapper's input registers stay beside the macro.
     - the tree stage's per-macro report and ``make clock-lead``: 0.599
       to 0.803 ns at slow on the release layout; sign-off's setup in
       ``func_144`` met on every macro read and input path (release run,
       slack 57 of 57); macro inputs keep at least 0.687 ns
   * - R16
     - Balancing the port registers' branch moves their mean ``clk``
       arrival later than 1.1's, which the 128 MHz top cannot see from the
       block's own sign-off; moving a macro fails the edge check.
     - high
     - Every processor that takes 3.0 is a new chip revision whose top is
       timed anew; the integration notes give the new arrival beside
       1.1's and the change to the 128 MHz top's clock branch; macro places
       are held.
     - ``make edge-check`` and the abstract check (lef, pins, sdc in three
       modes, timing within 10 ps) pass on the release run; ``make
       arrival-table``: +253, +151 and +96 ps against 1.1's, with the change
       to the 128 MHz top's branch in the integration notes, section
       Clocks
   * - R17
     - The skew goal and a hold-buffer goal of 1,500 cannot both hold with
       the leaf gates kept, and "no padding" leaves the port branch early.
     - medium
     - The builder may pad to balance; the hold-buffer goal is 2,282, and
       the record breaks hold buffers down by launch and capture branch.
     - the clock tree records and the release record: skew 0.230 ns at
       slow (sign-off's goal, one figure for all modes), 1,875 hold buffers
       (goal 2,282, held by ``make flow-check``) broken down by launch and
       capture branch (``make hold-branches``), no path among the 100 worst
       losing over 0.10 ns to skew off the SRAMs (``make
       clock-setup-skew``); leaf gates kept
   * - R18
     - Five ``set_max_delay 7.8125`` bounds stand for one core period and
       are too loose in ``func_144``; older releases fail the lock check
       against the changed lock.
     - medium
     - Every one-period bound takes the period of the mode that reads the
       SDC; older releases are signed off in a checkout of their own
       against their own limits, where the lock check is N/A.
     - sign-off's constrained (26 of 26) and exceptions (3 of 3) checks in
       every mode on the release run, the bounds at 6.944444 ns in
       ``func_144``; the lock check reads N/A in a checkout of 5539f97 with
       no lock beside it; the README's release list

Release 4.0, area derivative on a smaller outline
-------------------------------------------------

The plan for release 4.0 (the 3.0 block on an outline of at most 3.85 mm2,
signed off at 128 and 144 MHz) was reviewed by one reviewer, who got the
requirements and the plan. The release record (Release 4.0: an area
derivative of 3.0 on a 3.85 mm2 outline) gives the figures; the last column
says what has run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - An outline derived at 69% by the 3.0 rule gives a die of
       3,866,218 um2, over the 3.85 mm2 goal, and the floorplan check
       fails any utilization but 0.62.
     - high
     - The core is the largest 3:2 core in whole sites and rows whose die
       stays within the goal (4,950 sites by 419 rows, die
       3,849,431 um2), frozen in the settings; the floorplan check takes
       the locked die goal in place of the 62% start and keeps its 80%
       ceiling.
     - ``make floorplan-check`` on the release layout (die 3,849,431 um2,
       utilization within 80%); ``tests/cases/floorplan/die_over_goal.def``
       fails it at 3,850,973 um2; sign-off's goal on ``die_area_um2`` met
       on the release run
   * - R20
     - Pins placed as a fraction of their edge land in front of the point
       macros, ``clk`` leaves its channel, and pairs end one track apart.
     - high
     - Pin places come from 4.0's macro places (west and east groups on
       the band's free span, north and south groups east of the point
       macros' halos, ``clk`` at the east side of its channel), every
       pair at least two tracks apart.
     - ``make edge-check`` on the release layout against
       ``flow/edge_release_4.0.txt`` (no pin in front of a macro, nearest
       pairs 0.84 and 0.96 um); ``tests/cases/floorplan/edge_pin_front.def``
       fails it on a pin in front of the residual memory
   * - R21
     - Global route has never ended without overflow on a full-size
       layout, and meeting that by changing the layer adjustments gives
       away the detailed router's reserve.
     - medium
     - Routability is judged by the detailed router; overflow by layer
       with 3.0's adjustments is reported beside 3.0's; a change to the
       adjustments needs its reason.
     - the density trial through detailed routing and the release layout:
       no router violation after route, the ECO stage, sizing and the tie
       stage; overflow by layer beside 3.0's (``make congestion``, 283
       edges on 3.0, 53 on the trial, 126 on the release); congestion maps
       in runs/; the adjustments unchanged
   * - R22
     - The supply pins cannot keep 3.0's edge, and the abstract check
       compares with 1.1's pin summary, which no 4.0 outline can pass.
     - medium
     - The edge rule covers the 362 signal ports; the supply pins are the
       new grid's TopMetal1 straps; the edge and abstract checks compare
       against one 4.0 pin summary.
     - ``make edge-check`` and ``make abstract-check`` on the release
       layout, both against ``flow/edge_release_4.0.txt``; the integration
       notes list the straps
   * - R23
     - If the denser layout loses 3.0's setup margin, the only measured
       RTL cuts cost more hold buffers and area than the goals leave.
     - medium
     - The density trial runs through the routed repair on sign-off's
       extraction before the layout work goes on; any cut is taken one
       path at a time against the headroom, without early reads and
       copies.
     - the trial's figures (setup +0.038 ns, 2,601 hold buffers,
       2,073,182 um2 by the flow's count); the routed setup loss was
       mended in the flow, and ``make trial-table`` on the routed layout
       of the release settings lists no endpoint under 0 ns, so no RTL
       cut was taken; sign-off's setup in ``func_144`` +0.060 ns, 1,680
       hold buffers and 2,080,797 um2 on the release run
