Top level, frame control and memories
=====================================

``cherbourg_vo`` connects the units around three modules of its own. The
frame control (``cvo_frame_control``) runs the frame schedule of the
specification, hands out the memory slots and drives the root clock gates of
the units that work in a frame. The memory subsystem (``cvo_memories``) holds
the eleven macros and the read pipeline that broadcasts each track to its
consumers. The best hypothesis tracking (``cvo_best``) sits inside the frame
control and keeps a copy of every hypothesis that a lane is scoring, so that
the best one can be loaded again for the final pass and reported with the
results.

The triangulation pipeline, the hypothesis unit, each lane, the refinement
and the result unit run on gated clocks of their own, and so do the memory
read registers, the frame control with ``cvo_best``, and the register unit's
registers. Only the register unit's request synchronizer, acknowledge and
window control, the input unit's registers other than the track record data,
the reset synchronizers and the macros run on ``clk`` itself. The
housekeeping half of the register port runs on ``hk_clk``.

Frame start
-----------

A frame starts at the clock edge that ends the first cycle in which the input
unit's ``frame_ready`` is high and the frame control is idle. We call that
cycle the start cycle, and ``frame_start`` is high in it. The frame control
becomes idle at the edge at which the eighth result word is accepted. At the
start edge the input unit swaps the track banks, the register unit copies a
pending commit into the working set, and the frame control takes N, the frame
number and the odometry record of the ready side.

When the previous frame ends last, the start cycle is the first cycle after
the edge that accepts its eighth word, so the frame starts one cycle after
that event. When a track or odometry record comes last, the input unit
compares the two frame numbers in the next cycle, and ``frame_ready`` must be
high in that same cycle for the frame to start one cycle after the record.

The frame length F counts from the start edge to the edge that accepts the
eighth word. The frame control counts it in ``frame_cycles``, which is 1 in
the first cycle after the start edge and equals F in the cycle whose edge
accepts the eighth word. The register unit takes it there into
``FRAME_CYCLES``.

Phase sequence
--------------

Cycle 0 of a phase is the first cycle after the edge that enters it. One down
counter holds the cycles left in the phase or pass, and the phase changes at
the edge where it reaches zero. A second counter gives the track index, and a
two-bit slot counter, cleared at each phase and pass start, gives the memory
slot.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - what happens
   * - triangulation
     - N + 40
     - track i is read in cycle i from slices 0 and 1, so the triangulation
       pipeline sees it in cycle i + 4. The hypothesis unit gets its frame
       start pulse in cycle 0 (see below).
   * - first hypotheses
     - L x 192
     - hypotheses 0 to L - 1 start in cycles 0, 192, and so on. The
       hypothesis unit reads in odd cycles.
   * - scoring passes
     - P x S + 64
     - in pass p track i is broadcast in pass cycle 2i, with ``in_first`` on
       track 0 and ``in_last`` on track N - 1. Except in the last pass,
       hypotheses (p + 1) L to (p + 2) L - 1 start in pass cycles 0, 192, and
       so on. The last 64 cycles drain the lanes.
   * - best hypothesis
     - 8
     - the judging of the last counts ends, and the visual decision is made
       at the closing edge.
   * - final pass
     - 2N + 64
     - lane 0 loads the current pose in cycle 0 and scores track i from cycle
       2i. Its outputs are written into the residual memory.
   * - refinement pass
     - 4N + 64
     - lane 0 loads the current pose and the refinement gets ``pass_start``
       in cycle 0. Track i is broadcast in cycle 4i and lane 0's outputs go
       to the refinement.
   * - solve
     - 320
     - ``solve_start`` in cycle 0. At ``solve_done`` the current pose takes
       ``pose_out`` when the frame has a visual estimate.
   * - results
     - 9
     - the eighth word is accepted at the edge that ends cycle 8 when
       ``res_ready`` is held high.

Refinement pass and solve repeat G times. With G = 0 the final pass is
followed directly by the results, and the pose is the best hypothesis. Here
P = ceil(H / L) and S = max(2N, 192 L) as in the specification. The frame
control finds the last pass by comparing (p + 1) L with H, so it needs no
divider.

The result unit counts its nine cycles from the edge that takes its start
pulse, so the frame control raises ``start`` in the last cycle before the
results phase. For the same reason of timing the hypothesis unit's
``frame_start`` is the first cycle of the triangulation phase rather than the
start cycle. The unit loads its LFSR from the working seed and N on that
pulse, and both change only at the start edge.

For a 12-track frame with H = 6, G = 2 and the block's one lane the phases
are 52, 192, 6 x 192 + 64, 8, 88, 2 x (112 + 320) and 9 cycles, so
F = 2,429. Each pass is held to 192 cycles there, because 2N is only 24.

Hypotheses and the best one
---------------------------

Hypothesis h is loaded into lane h mod L on its ``hyp_valid``, with its valid
bit cleared when h >= H. The same pose is stored in ``cvo_best`` in one of
two copies of that lane, chosen by the parity of the pass p = h / L that
scores it. Two copies are needed because a lane reports the count of pass p
up to about 50 cycles after pass p + 1 has begun, by which time its next hypothesis
is already waiting. A copy is overwritten only by hypothesis h + 2L, which the
hypothesis unit delivers well over 100 cycles into pass p + 1.

Each lane's count is held when its ``count_valid`` arrives in the scoring
phase. A judging pointer then walks the lanes in hypothesis order, one a
cycle. Hypothesis 0 is always taken, and a later one replaces the best only
with strictly more inliers, so a tie goes to the lower number. The judging of
the last pass ends during the drain, well before the best hypothesis phase
closes.

The frame control's pose register takes each new best, so at the end of the
scoring passes it holds the best hypothesis. It is the current pose from then
on and takes ``pose_out`` at each ``solve_done``. The best translation is kept
apart for the slip, which the result unit forms from it and the odometry.

The frame is visual when the best count is at least the working
``min_inliers``, which the register unit has already raised to at least 3.
``update_enable`` is that decision.

Memories and the track broadcast
--------------------------------

Each macro is one ``cvo_sram``. A track macro is written by the input unit
when it belongs to the fill bank and read when it belongs to the run bank, so
no macro sees both in one cycle. The point memory is written by the
triangulation pipeline during the triangulation phase only. The residual
memory is written by lane 0 in the final pass and read by the refinement,
which gets the data from its capture register two cycles after the request.

The register port reads the residual memory too, through a multiplexer in
the top in front of the memory's read request and index. The refinement's
read goes first and the register unit's ``window_read`` only in cycles
without one, and ``cvo_memories`` still puts a write of the final pass ahead
of both. The register unit never raises ``window_read`` in the final pass,
so the priority never has to drop a window read. The word written by lane 0
gets the running frame's number in bits 25:18 on its way to the memory, and
the lane itself is unchanged.

.. list-table::
   :header-rows: 1

   * - edge after the request cycle c
     - registers
   * - 0
     - address registers (one for slices 0 and 1, one for slices 2 and 3 with
       the point memory), read enables by bank
   * - 1
     - the macros take the address
   * - 2
     - capture registers at the output pins of every macro
   * - 3
     - bank select of the track slices into the broadcast registers
   * - 4
     - each consumer's operand registers

Data is at a consumer's input port in cycle c + 4. The request flags, the
index and the bank bit travel beside the data, so every consumer gets its
valid, first, last and index with its word. Each lane has its own copy of the
broadcast registers, and the hypothesis unit and the triangulation pipeline
have one each. A capture register loads only at edge 2 of a read of its own
macro, and each copy of the broadcast registers only at edge 3 of a read for
its consumer, so between reads they hold their last word. No logic other
than the bank select lies between a capture register and a broadcast
register.

.. list-table::
   :header-rows: 1

   * - phase
     - track memory, run bank
     - point memory
     - residual memory
   * - triangulation
     - slices 0 and 1, every cycle
     - written every cycle
     - idle
   * - first hypotheses
     - slices 2 and 3, odd cycles
     - odd cycles
     - idle
   * - scoring passes
     - slices 2 and 3, broadcast on even and hypothesis unit on odd cycles
     - the same
     - idle
   * - final pass
     - slices 2 and 3, even cycles
     - the same
     - written by lane 0
   * - refinement pass
     - slices 2 and 3, every fourth cycle
     - the same
     - read by the refinement

The hypothesis unit only asks on odd cycles. Should a request ever meet a
broadcast read, the broadcast wins and the hypothesis read is lost, so the
slot discipline is the hypothesis unit's to keep.

Clock gates
-----------

Every root gate is a ``cvo_clock_gate`` in the top with its test enable on
``scan_en``. Each enable rises at least one cycle before the first edge its unit needs and
falls only after its pipeline has drained. Every gate is also held open
while the core is in reset, so that each unit takes its reset values even in
a simulation that sees no reset edge.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open in
   * - input write
     - track record data register of the input unit
     - every cycle that accepts a record (``write_clock_enable``)
   * - register unit
     - staging and working sets, commit state, ``FRAMES``,
       ``FRAME_CYCLES`` and the read data register
     - every cycle that performs an access, the start cycle and the whole
       frame (``gate_enable``)
   * - frame control
     - ``cvo_frame_control`` with ``cvo_best``
     - the start cycle and the whole frame (``read_enable``)
   * - memory read
     - address, capture and broadcast registers
     - the start cycle and the whole frame (``read_enable``), and the cycle
       after a window read is issued (``window_capture``)
   * - triangulation
     - ``cvo_triangulate``
     - the start cycle and the triangulation phase
   * - hypothesis
     - ``cvo_hypothesis``
     - the start cycle, triangulation, first hypotheses and scoring passes
   * - lane 1 to L - 1
     - ``cvo_lane``
     - the last triangulation cycle, first hypotheses, scoring passes and drain
   * - lane 0
     - ``cvo_lane``
     - the last triangulation cycle up to the end of the last solve
   * - refinement
     - ``cvo_refine``
     - the last cycle of the final pass when G > 0, refinement passes and
       solves
   * - results
     - ``cvo_results``
     - the last two cycles before the results phase, and the results phase

Between frames only the clock trunk, the input unit's registers on ``clk``,
the register unit's request synchronizer, acknowledge and window control,
the reset synchronizers and the macros' clock pins are clocked, besides the
few edges of a window read. The frame control and the register unit had no
gate up to the layout of commit 051559c, and there their registers drew
5.3 mW and 1.6 mW of the block's 13.7 mW idle power at
the typical corner (run record Closure of the one-lane block, section Idle
power).

The frame control has its own gate on the read enable, not a share of the
memory read gate, so that each has a branch of its own in the tree. Gating
it by that enable is safe because every register of it changes only in a
start cycle or while a frame runs:

* In ``IDLE`` the phase and the remaining count hold, and ``entry`` is 0,
  because ``restart`` is low in the results phase before it.
* The track, slot and hypothesis counters move only on a restart or while
  the frame runs, and the frame values and the odometry record load only at
  the start.
* ``cvo_best`` takes counts only in the scoring passes and the drain, and
  the last of them is judged during the drain, as described under
  Hypotheses and the best one, so nothing is left held after the frame.
  The visual decision is taken at the end of the best hypothesis phase, and
  ``last_visual`` at ``frame_done``, which is high in the results phase.

A window read between frames gives the memory read registers one edge. The
address registers then load whatever their inputs hold and the residual
capture register takes the word, while the other capture and broadcast
registers stay behind their closed leaf gates, because every read flag is 0
between frames. No valid word reaches a consumer and no track or point macro
is enabled.

The register unit's gate enable is ``access | frame_start | frame_running``.
Its staging set and read data change only on an access, its working set and
commit state on an access or a frame start, and the frame counter and
``FRAME_CYCLES`` on ``frame_done``, which comes in the results phase while
the frame still runs. The enable takes the running frame rather than
``frame_done`` because ``frame_done`` follows ``res_ready`` within the cycle,
and an input with a 3.9 ns budget should not reach a clock gate. The request
synchronizer and the acknowledge must see every cycle, so they stay on
``clk``. Below the unit's gate the staging set, the working set with the
commit state and the read data register each have a leaf gate on their own
load condition, as the next section lists.

Leaf gates
^^^^^^^^^^

Below the root gates, every group of eight or more registers that holds in
most cycles of its unit takes a leaf gate, so that it gets an edge only in a
cycle that can load it. Synthesis infers the gate where the enable does not
come from a register cleared through the reset synchronizer's test bypass.
In the core that holds for the lane's valid chain and the broadcast's
``cast_valid`` only, which are cleared at a clock edge for this reason (see
the lane's page). Every other group has a ``cvo_clock_gate`` in the RTL,
listed below for the top's units and on the pages of the hypothesis unit and
the refinement for theirs. Each enable comes from a register or from a few
gates after one. The RTL ties each leaf gate's test enable low, and the scan
step joins it to ``scan_en`` with every other gate. A leaf gate whose
registers have an asynchronous reset also opens while the core is in reset,
as the root gates do. The registers keep their own load conditions, so a
gate that opens in a cycle without a load changes nothing.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_frame_control.u_best.u_copy_gate``
     - the copies of the lanes' hypotheses in ``cvo_best``
     - a hypothesis is loaded into a lane (``load``)
   * - ``u_frame_control.u_pose_gate``
     - the pose and the best translation of the frame control
     - a count is judged, or the solve ends (``judging``, or ``solve_done``
       in the solve phase)
   * - ``u_frame_control.u_odometry_gate``
     - the frame's odometry record
     - ``frame_start``
   * - ``u_memories.g_capture_gate[b].u_previous_gate``
     - capture registers of track slices 0 and 1, bank b
     - ``previous_stage[1]`` and ``bank_stage[1]`` equal to b
   * - ``u_memories.g_capture_gate[b].u_pair_gate``
     - capture registers of track slices 2 and 3, bank b
     - ``cast_stage[1]`` or ``hyp_stage[1]``, and ``bank_stage[1]`` equal
       to b
   * - ``u_memories.u_point_capture_gate``
     - capture registers of the point memory
     - ``cast_stage[1]`` or ``hyp_stage[1]``
   * - ``u_memories.u_previous_cast_gate``
     - the triangulation's broadcast registers
     - ``previous_stage[2]``
   * - ``u_memories.u_hyp_cast_gate``
     - the hypothesis unit's broadcast registers
     - ``hyp_stage[2]``
   * - ``u_memories.u_lane_cast_gate``
     - the lanes' broadcast registers, ``cast_valid`` aside
     - ``cast_stage[2]``
   * - ``u_registers.u_staging_gate``
     - staging set
     - ``write_access``, or reset
   * - ``u_registers.u_working_gate``
     - working set and commit state
     - ``frame_start`` or ``commit_write``, or reset
   * - ``u_registers.u_rdata_gate``
     - read data register
     - ``window_load`` or ``register_read``

The pose gate takes ``judging`` from ``cvo_best``, which is true for every
judged count, rather than ``best_take``, so that the count comparison stays
off the path to the gate's latch. The residual capture register keeps the
memory read gate alone, because a window read needs its edge between frames.

Timing that the units must keep
-------------------------------

The schedule has fixed phase lengths, and the frame control relies on these
bounds from the units.

.. list-table::
   :header-rows: 1

   * - unit
     - bound
     - seen in the smoke run
   * - triangulation
     - out_valid at most 32 cycles after in_valid
     - 18
   * - lane
     - out_valid and count_valid at most 48 cycles after in_valid
     - 34
   * - hypothesis
     - hyp_valid before the next start, reads only in odd cycles
     - 188 cycles after the start
   * - refinement
     - solve_done at most 318 cycles after solve_start
     - 246

The solve bound is two cycles short of ``SOLVE_CYCLES`` because the result
unit takes the pose at the edge that ends the last solve cycle.

Smoke run
---------

``scripts/unit_top.sh`` writes two 12-track cases with the reference model
into build/top/, builds ``tb/units/cvo_top_smoke_tb.sv`` with the simulator
and runs each case from reset. ``LANES`` sets the lane count of the build,
one unless given. The testbench writes the configuration and a commit over
the register port, flushes each stream up to its first last marker as a reset
requires, sends the frame, and compares the eight result words with the
model's. It then reads ``FRAME_CYCLES``, which must equal the model's
schedule, and checks ``FRAMES`` and ``STATUS``. The first case has its best
hypothesis (5) in the last pass, which is the sixth at one lane and the
second at four, and the second case a tie between hypotheses 0 and 1. Both
have a visual estimate, so the refined pose after two iterations is compared
too. Every read of the residual macro must be a refinement read or a
window read, since extra reads change no result word and would only cost
power. The run prints the count, 24 reads in each case at one and at four
lanes. The kit cells come from the behavioural models in tb/units/.
