Input, register port and results
================================

These notes cover the input unit (``cvo_input``), the two halves of the
register port (``cvo_reg_port`` on ``hk_clk``, ``cvo_registers`` on ``clk``
and a gated branch of it), the result unit (``cvo_results``) and the wrappers
of kit cells. The streams, the register map and the result words are defined
in the interface specification, and the pairing rules in the specification.
Only what those documents leave open is written down here.

Input unit
----------

Each stream has its own small state. The track side keeps a record count, a
closed flag and a discard flag. The odometry side keeps a beat state and a
full flag, and writes beat 0 and beat 1 straight into the fields of the
fill-side record, so a record that turns out malformed costs nothing but the
drop count. ``trk_ready`` is the inverse of the closed flag and ``odo_ready``
the inverse of the full flag, both ANDed with ``run`` from the core's reset
synchronizer.

``run`` falls one edge before the clear of a core reset is asserted and
rises with its release, so both readies fall at a clock edge, are low while
the unit is cleared, and rise in the first cycle after the release. A
registered ready would lose that cycle. The paths from the synchronizer's
registers to the two ports are timed like any other output.

The pairing compare runs in the cycle after both sides are complete, as an
8-bit subtraction of the two frame numbers. Its result is registered, so
``frame_ready`` rises, or the older side is dropped, at the edge that ends
that cycle. The compare is held off while ``frame_ready`` is high, so the
edge of ``frame_start`` that frees both sides cannot start a second compare.

The odometry beat state decides the fate of each record.

.. list-table::
   :header-rows: 1

   * - state
     - beat accepted with ``odo_last``
     - beat accepted without ``odo_last``
   * - discard after reset
     - to beat 0, not counted
     - stays
   * - beat 0
     - record dropped and counted (one beat)
     - to beat 1
   * - beat 1
     - record complete, buffer full
     - to long record
   * - long record
     - record dropped and counted, to beat 0
     - stays

A record of three or more beats is therefore counted once, when its last
beat arrives.

The track write has one register stage. A record accepted at edge k is
written by the macro at edge k + 1. ``wr_data`` is the only register on the
gated write clock. The gate opens in every cycle that accepts a record
(``write_clock_enable`` = ``trk_valid`` AND ``trk_ready``), so these 128 flops
have no enable of their own. ``wr_index`` and ``wr_bank`` stay on ``clk``
because they are loaded from other ``clk`` registers, and a register on a
derived clock that samples a register of the root clock races in the
simulator.

.. list-table:: Ports added to the agreed interface
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``write_clk``
     - in
     - gated ``clk`` from the write path's root gate, enabled by
       ``write_clock_enable``; may be tied to ``clk``
   * - ``drop``
     - out
     - high in the cycle of any drop, from release 2.1

An assertion in the unit checks that ``frame_start`` comes only while
``frame_ready`` is high.

Release 2.1 stops each drop counter at 0xFFFF with one more term on its
increment enable (``dropped_tracks != 16'hFFFF``), and brings out ``drop``,
the OR of ``drop_tracks_older``, ``drop_odometry_older`` and
``odo_malformed`` in the same cycle. A drop with a full field still raises
``drop``. The change is small on purpose, because it is made on the spare
cells of 2.0.

Register port
-------------

The crossing is a four-phase level handshake with the idle value 0 on both
sides. Only ``req_level``, ``ack_level`` and the ``rst_n`` pin pass through
synchronizers. The address, direction and write data come from registers of
``cvo_reg_port`` that have no reset and load only when an access starts. The
read data comes from a register of ``cvo_registers`` that has no reset and
loads only at a read, and ``cvo_reg_port`` takes it into a hold register of
its own at the edge that raises ``reg_ack``.

.. list-table:: cvo_reg_port
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``hk_clk``, ``hk_rst_n``, ``hk_run``
     - in
     - 1, 1, 1
     - housekeeping clock, its synchronized reset (the clear) and ``run``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - the requester's side of the port
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_ack`` gated by ``hk_run``, ``reg_rdata`` from the hold register
   * - ``req_level``
     - out
     - 1
     - request toward the core
   * - ``addr_hold``, ``write_hold``, ``wdata_hold``
     - out
     - 16, 1, 32
     - held access, stable while ``req_level`` is high
   * - ``ack_level``, ``core_rdata``
     - in
     - 1, 32
     - from ``cvo_registers``, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - the ``rst_n`` pin, synchronized here

An access starts at an ``hk_clk`` edge where ``reg_req`` is high, the port is
idle (``req_level`` and ``reg_ack`` low) and the synchronized acknowledge is
low. ``reg_ack`` rises at the edge after the synchronized acknowledge is seen
high, provided the synchronized ``rst_n`` is high, and the hold register
takes ``core_rdata`` at that edge. Once ``reg_req``
falls, ``req_level`` and ``reg_ack`` fall at the next edge. On the core side
the access is performed at the edge where the synchronized request is high,
``ack_level`` is still low and the settle count has saturated (see below),
and ``ack_level`` is simply the synchronized request delayed by one
register, except for a read of the residual window.

At 128 and 40 MHz the bench sees ``reg_ack`` high 4 ``hk_clk`` cycles after
``reg_req`` rises, and the port can start the next access 3 cycles after
``reg_req`` falls, so back-to-back accesses take about 8 cycles each.

After a housekeeping reset the acknowledge synchronizer reads 1 and the
``rst_n`` synchronizer 0. The port therefore waits until it has seen the
core's acknowledge low through both stages before it starts an access, and
takes the core as in reset until it has seen ``rst_n`` high. Without this, a short housekeeping
reset that cut an acknowledged access could let the next request meet the old
acknowledge, which the core had not yet lowered, and receive ``reg_ack`` for
an access that was never performed. A request raised in the first cycle after
the release is held for those two cycles and then runs as usual.

An acknowledge that is already high stays high through a core reset until
``reg_req`` falls. The core reset clears ``ack_level`` and the request
synchronizer of ``cvo_registers``, so the core performs a held request again
after the release and reloads its read data. The hold register has no reset
and loads only at the rise of ``reg_ack``, so ``reg_rdata`` keeps the value
taken there until ``reg_ack`` falls.

The take must never meet a load of the core's read data. The core loads
them at the edge that raises ``ack_level``, and the port takes them two
``hk_clk`` edges after its first synchronizer stage has seen ``ack_level``
high, so the data are at least 50 ns old at the take. A core reset shorter
than one ``hk_clk`` period can pass between two port edges unseen, and its
clear can lower ``ack_level`` just after the first stage sampled it, so the
take can come up to 50 ns after the clear. The core then performs the held
read again and reloads its read data. To keep that reload away from the
take, a three-bit count (``settle_count``), cleared with the core, holds off
the synchronized request until it saturates at the seventh edge after the
clear is released. No access is performed before the eighth edge, so the
reload comes ten core periods or more after the clear (69.4 ns at 144 MHz,
78.1 ns at 128 MHz). Test T of the reset bench (commit 4f9796d) measured
the closest load 19.5 ns after a take at 144 MHz and 28.2 ns at 128 MHz,
and 50.0 ns before one. The margin lasts while nine core periods are longer
than two ``hk_clk`` periods, that is, below 180 MHz with ``hk_clk`` at
40 MHz.

Only the request synchronizer, the settle count, ``ack_level``, the three
window control flops and, from release 2.1, ``drop_seen`` of
``cvo_registers`` run on ``clk`` itself. Drops come between frames, while ``gated_clk`` is closed,
so ``drop_seen`` cannot go on the gated branch. It takes ``drop`` at every
edge and is otherwise held unless the access is a write to ``DROPPED``, so
a drop in the cycle of that write leaves it set. Every other register of the
unit changes only on an access, a frame start or a frame end, and a frame
ends while it still runs, so it runs on ``gated_clk``, which the top gates
with the unit's own ``gate_enable``.

A read of the residual window (``reg_addr[15:11]`` = 0b00010 and
``reg_addr[1:0]`` = 0) does not load the read data in its access cycle.
It sets ``window_waiting`` instead, and ``ack_level`` stays low. The unit
raises ``window_read`` in the first cycle in which the request is still
there, ``final_pass`` is low and the refinement's ``residual_read`` is low,
and the top puts ``window_index`` on the residual macro in that cycle.
``window_capture`` follows one cycle later and opens the memory read gate,
and ``window_load`` one cycle after that, when the read data take
``residual_word`` and ``ack_level`` rises at the same edge. Any cycle with
the synchronized request low clears all three flops, so a request that a
housekeeping reset withdraws is dropped wherever it stands and raises no
acknowledge. The access term stays high during the read, which keeps
``gate_enable`` high, but nothing other than the window control takes a
window address. Bits 30:26 of the word are loaded as 0, so synthesis leaves
out their capture flops.

``WINDOW`` is two counters on ``gated_clk``. A flop holds ``final_pass``
from the cycle before, and where it is high and ``final_pass`` low, the first
cycle after a final pass, ``window_tracks`` takes N and ``window_passes``
counts up. That cycle is always inside the running frame, so the gate is
open.

.. list-table:: Ports added to the agreed interface of ``cvo_registers``
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``gated_clk``
     - in
     - gated ``clk`` for the staging and working sets, the commit state, the
       counters and the read data, or ``clk`` itself
   * - ``gate_enable``
     - out
     - high in the cycle that performs an access (synchronized request
       high, ``ack_level`` low), in a start cycle and while a frame runs
   * - ``final_pass``, ``track_count``
     - in
     - the frame control's final pass phase and N, for the window's timing
       and ``WINDOW``
   * - ``residual_read``
     - in
     - the refinement's read enable of the residual macro
   * - ``residual_word``
     - in
     - the residual macro's capture register
   * - ``window_read``, ``window_index``
     - out
     - read request and index of a window read, in its issue cycle
   * - ``window_capture``
     - out
     - high in the cycle after the issue cycle, for the memory read gate
   * - ``drop``
     - in
     - the input unit's drop pulse, for ``STATUS`` bit 4, from release 2.1

Writes to ``HYPOTHESES``, ``MIN_INLIERS`` and ``SEED`` are clamped as they are
written, so the staging set, its reads and the working set hold only legal
values. ``ITERATIONS`` takes bits 1:0 as written, including 0.

The working set, ``config_copied`` and the ``STATUS`` bits follow one rule
at a frame start: the set is copied when a commit is pending or a ``COMMIT``
write is performed in that cycle, ``config_copied`` takes that outcome for the
frame, and the pending commit is cleared. Bit 3 of ``STATUS`` is set by a copy
and cleared by a ``COMMIT`` write that no start takes in the same cycle.

Result unit
-----------

The unit takes its inputs only in the cycle of the start pulse. The edge that
ends that cycle loads words 0, 1 and 3 to 7, the low half of word 2 and the
three absolute translation differences for slip. The next edge adds the
saturated sum of the differences into the high half of word 2 and raises
``res_valid``. The words leave from a shift register, so ``res_data`` comes
straight from flops.

With the start pulse in cycle c and ``res_ready`` held high, the words are
accepted at the edges that end cycles c + 2 to c + 9, which is
``RESULT_CYCLES`` (9) edges after the pulse's cycle. Back pressure adds one
cycle for each cycle in which ``res_ready`` is low while ``res_valid`` is
high. The unit's clock must run from the start pulse's cycle to the cycle of
``done``.

.. list-table:: cvo_results
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - one-cycle pulse, inputs valid in the same cycle
   * - ``frame``, ``status_visual``, ``status_copied``
     - in
     - 8, 1, 1
     - word 0 fields
   * - ``best_index``, ``inliers``
     - in
     - 6, 10
     - best hypothesis and its inlier count
   * - ``pose``, ``best``
     - in
     - ``pose_t``
     - refined pose, and best hypothesis before refinement (slip)
   * - ``odo``
     - in
     - ``odometry_t``
     - the frame's odometry record
   * - ``count``
     - in
     - 10
     - track count N
   * - ``res_ready``
     - in
     - 1
     - result stream
   * - ``res_valid``, ``res_data``, ``res_last``
     - out
     - 1, 32, 1
     - result stream, ``res_valid`` low in reset
   * - ``done``
     - out
     - 1
     - ``res_valid`` AND ``res_ready`` AND ``res_last``, high in the cycle
       whose edge accepts word 7

``done`` is combinational from ``res_ready``, so whatever it feeds (the
frame control, the register unit's clock gate enable and the ``FRAMES``
counter) sits on the result port's input budget.

When status bit 0 is clear the unit sends the odometry pose. R is
[[c, 0, s], [0, 16384, 0], [-s, 0, c]] with s and c the record's sine and
cosine, and t is the wheel translation. The negation wraps in 16 bits, so a
sine of -32768 gives R20 = -32768. Slip is 0 in that case. The model in
``model/results.py`` computes the same words.

Wrappers
--------

``cvo_sram`` ties ``A_DLY`` high and the BIST port off, and drives
``A_WEN`` and ``A_REN`` from ``enable`` and ``write``, so the macro sees no
access while ``enable`` is low. ``cvo_clock_gate`` holds one
``sg13g2_slgcp_1``. ``cvo_sync`` has the stages ``sync_stage1`` and
``sync_stage2`` with a reset value parameter. ``cvo_reset_sync`` samples the
raw reset in ``reset_stage1`` and ``reset_stage2``, which have no
asynchronous clear, and delays it once more in ``clear_stage``, which drives
the clear (``rst_n_out``). ``run`` is ``reset_stage2`` AND ``clear_stage``,
so it falls one edge before the clear and rises with its release. While
``scan_mode`` is high both outputs follow the raw reset.

Constraints
-----------

The crossing needs these exceptions beside the bounds on the synchronizers'
first stages.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - limit
     - reason
   * - ``addr_hold``, ``write_hold``, ``wdata_hold``
     - ``clk`` registers of ``cvo_registers``
     - one core period, data path only
     - the core uses them at least two ``clk`` periods after they change
   * - read data register of ``cvo_registers``
     - hold register of ``cvo_reg_port``
     - one core period, data path only
     - loaded with ``ack_level``, taken at least one ``hk_clk`` period later

Unit testbench
--------------

``scripts/unit_io.sh`` builds ``tb/units/cvo_io_tb.sv`` in the simulator and
runs it. ``SEED`` selects the random seed and ``CASES`` the number of result
cases, which ``tb/units/cvo_io_cases.py`` draws and passes through
``model/results.py`` into the build folder. The bench uses simple models of
the clock gate and the SRAM macro from ``tb/units/``.

The input part sends frames with random valid gaps on both streams, frame
numbers that wrap past 255, missing track frames and odometry records,
one-beat and three-beat records, and frames of 1 to 3, 511, 512 and 513 to
530 records. A model of the frame control starts each ready frame after a
random delay, checks ``ready_frame``, ``ready_count`` and ``ready_odo``
against pairs worked out from the heads of the two lists, and reads the run
bank back through ``cvo_sram``. The drop counters are checked at the end of
every group of frames. A core reset is applied in the middle of a track
frame and in the middle of an odometry record, and the frames after it are
checked against the lists less the one on each stream that was cut.

The register part covers reset values, clamping, unused and unaligned
addresses, commit and copy, a ``COMMIT`` write in the cycle of a frame start,
a staging write in the cycle of a copying start, accesses with ``hk_clk``
between 31 and 56 MHz, each reset alone at a random point of an access, a
request raised during a core reset, and a request raised in the first cycle
after each reset. Every acknowledge must follow at least one access performed
by the core. An access that is not cut is performed exactly once, and one cut
by a housekeeping reset at most once. A request raised after the
housekeeping reset pin falls but before the reset reaches the port can be
performed twice, once before the reset and once after the release.

The window part is described in Cherbourg-VO verification, section Unit
bench and four-state check. It ends with the wrap of the pass count in
``WINDOW``. Whole frames would take far too long to reach it, so the bench
drives final passes of one cycle, each followed by one cycle without, while
``frame_running`` holds the unit's clock open. The count then moves by one
every two cycles and nothing is written to the memory. ``WINDOW`` must read
32,767, 32,768 and 65,535 passes on the way, 0 after the 65,536th pass, 1
after a whole frame and 5 after four more short passes, each time with the N
of the last pass. The bench writes these words out instead of taking them
from its own count. The wrap adds about 131,000 core cycles, 1 ms of
simulated time.

The result part runs the model's cases with random back pressure, and every
third case with ``res_ready`` held high, where it checks the acceptance edge
of each word.

The random cases do not reach the short housekeeping reset that the reset
value of 1 in the acknowledge synchronizer guards against: the bench passes
with a reset value of 0 as well.
