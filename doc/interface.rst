Cherbourg-VO interface
======================

The block has three streams on the core clock ``clk``, a register port on
the housekeeping clock ``hk_clk``, and the scan ports. Every stream is
valid/ready: a beat is accepted at a rising edge of ``clk`` where both valid
and ready are high. A source holds its beat stable while valid is high and
ready is low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 128 MHz, or 144 MHz in the 3.0 speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hk_clk``
     - in
     - 1
     -
     - north
     - housekeeping clock, 40 MHz, asynchronous to ``clk``
   * - ``hk_rst_n``
     - in
     - 1
     - async
     - north
     - housekeeping reset, active low
   * - ``trk_valid``, ``trk_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - track stream handshake
   * - ``trk_data``
     - in
     - 128
     - ``clk``
     - west
     - track record
   * - ``trk_last``
     - in
     - 1
     - ``clk``
     - west
     - last record of the frame
   * - ``trk_frame``
     - in
     - 8
     - ``clk``
     - west
     - frame number, on every record
   * - ``odo_valid``, ``odo_ready``
     - in, out
     - 1, 1
     - ``clk``
     - east
     - odometry stream handshake
   * - ``odo_data``
     - in
     - 64
     - ``clk``
     - east
     - odometry beat
   * - ``odo_last``
     - in
     - 1
     - ``clk``
     - east
     - last beat of the record
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - result stream handshake
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - east
     - result word
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - east
     - eighth word of the frame
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``hk_clk``
     - north
     - four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``hk_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``hk_clk``
     - north
     - byte address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``hk_clk``
     - north
     - write and read data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ``clk``
     - south
     - test mode and scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``hk_clk``
     - south
     - scan chains, chain 15 on ``hk_clk``

Track record
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16
     - previous frame, left u and v
   * - 47:32, 63:48
     - previous frame, right u and v
   * - 79:64, 95:80
     - current frame, left u and v
   * - 111:96, 127:112
     - current frame, right u and v

Coordinates are signed, in 1/16 pixel, relative to the principal point.

Odometry record
---------------

A record is exactly two beats, with ``odo_last`` on beat 1. Translation is the
wheel estimate of the camera's motion, in the same frame and units as the
pose. The weights are the inverse variances of the wheel estimate that the
odometry source computes.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15:0, 31:16, 47:32
     - tx, ty, tz, signed, 1/16 mm
   * - 0
     - 55:48
     - zero
   * - 0
     - 63:56
     - frame number
   * - 1
     - 15:0, 31:16
     - sine and cosine of the heading change, signed Q1.14
   * - 1
     - 47:32
     - translation weight, unsigned
   * - 1
     - 63:48
     - rotation weight, unsigned

Result words
------------

Eight words leave per frame, word 0 first, ``res_last`` on word 7.

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:16
     - bits 15:0
   * - 0
     - frame number (31:24), status (23:16)
     - best hypothesis number (15:10), its inlier count (9:0)
   * - 1
     - ty
     - tx
   * - 2
     - slip
     - tz
   * - 3
     - R01
     - R00
   * - 4
     - R10
     - R02
   * - 5
     - R12
     - R11
   * - 6
     - R21
     - R20
   * - 7
     - zero (31:26), track count N (25:16)
     - R22

Translations are signed 16-bit in 1/16 mm, saturated from the pose's 20-bit
values. Rotation entries are Q1.14. Slip is unsigned in 1/16 mm and is 0 when
status bit 0 is clear.

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
   * - 0
     - visual estimate: the best hypothesis had at least ``min_inliers``
       inliers and the pose is the refined one. When clear, the pose is the
       odometry pose (R about y from the heading's sine and cosine, t from
       the wheel translation).
   * - 1
     - the configuration was copied into the working set at this frame's
       start
   * - 7:2
     - zero

Register port
-------------

An access is a four-phase handshake on ``hk_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high after
a read. The requester then lowers ``reg_req``, and ``reg_ack`` falls after it.
A new request may be raised once ``reg_ack`` is low.

The registers live in the core domain. The request crosses into ``clk``
through a two-stage synchronizer, the access is performed at one core edge,
and the acknowledge crosses back through a two-stage synchronizer. An access
raises ``reg_ack`` about four ``hk_clk`` cycles after ``reg_req``. A read of the
residual window takes longer, as `Residual window`_ gives, and so can an
access raised just after a core reset, as `Resets`_ gives. No register has a
read side effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - read
     - 0x4356_4F02
     - 31:8 block identifier 0x4356_4F, 7:0 interface revision 0x02
   * - 0x0004
     - ``STATUS``
     - read
     - 0
     - 0 commit pending, 1 frame running, 2 last frame had a visual
       estimate, 3 configuration taken since the last commit write, 4 drop
       seen since the last ``DROPPED`` write
   * - 0x0008
     - ``COMMIT``
     - write
     -
     - any write asks for the staging set to be copied at the next frame
       start; reads 0
   * - 0x000C
     - ``FOCAL``
     - read, write
     - 0x3200
     - 15:0 focal length, 1/16 pixel
   * - 0x0010
     - ``BASELINE``
     - read, write
     - 0x0780
     - 15:0 stereo baseline, 1/16 mm
   * - 0x0014
     - ``HYPOTHESES``
     - read, write
     - 32
     - 6:0 hypothesis count H, 1 to 64; 0 is taken as 1 and larger as 64
   * - 0x0018
     - ``ITERATIONS``
     - read, write
     - 3
     - 1:0 Gauss-Newton iteration count G
   * - 0x001C
     - ``THRESHOLD``
     - read, write
     - 64
     - 15:0 inlier bound on the sum of absolute residuals, 1/16 pixel
   * - 0x0020
     - ``MIN_INLIERS``
     - read, write
     - 8
     - 9:0 inliers needed for a visual estimate; below 3 taken as 3
   * - 0x0024
     - ``SEED``
     - read, write
     - 0xACE1_2468
     - 31:0 LFSR seed; 0 taken as 1
   * - 0x0028
     - ``FRAMES``
     - read
     - 0
     - 15:0 frames completed
   * - 0x002C
     - ``DROPPED``
     - read, write
     - 0
     - 15:0 track frames dropped, 31:16 odometry records dropped, each
       stopping at 0xFFFF. A write of any data clears ``STATUS`` bit 4 and
       leaves both fields as they are.
   * - 0x0030
     - ``FRAME_CYCLES``
     - read
     - 0
     - 31:0 cycles of the last completed frame, F of the frame schedule
       plus any result back pressure
   * - 0x0034
     - ``WINDOW``
     - read
     - 0
     - 9:0 track count N of the latest ended final pass, 31:16 final passes
       ended since the core reset, other bits 0
   * - 0x1000 + 4i, i = 0 to 511
     - ``RESIDUAL[i]``
     - read
     - none
     - residual word of track i, as `Residual window`_ gives

Registers 0x000C to 0x0024 are staging registers. A read returns the staging
value, clamped as stated. Other addresses read 0 and ignore writes. This
includes the unaligned addresses between 0x1000 and 0x17FF, since the window
is decoded from ``reg_addr[15:11]`` = 0b00010 and ``reg_addr[1:0]`` = 0. Writes
to the window are ignored and acknowledged like any other write. ``FRAMES``
and the pass count in ``WINDOW`` wrap from 65,535 to 0, while the fields of
``DROPPED`` stop at 0xFFFF, as `Drop counters`_ gives.

Drop counters
^^^^^^^^^^^^^

The input unit drops a record in three cases, which the specification gives
in its sections Input unit and Pairing by frame number. Each drop is counted
in one field of ``DROPPED``.

.. list-table::
   :header-rows: 1

   * - drop
     - field
   * - track frame older than the odometry record that it meets
     - 15:0
   * - odometry record older than the track frame that it meets
     - 31:16
   * - malformed odometry record, with ``odo_last`` on a beat other than
       beat 1, counted once at its last beat
     - 31:16

A drop adds 1 to its field at the edge that ends the drop's cycle, so a
read performed in that cycle returns the count without it, and a read in any
later cycle includes it. A field that holds 0xFFFF stays at 0xFFFF. At
most one drop comes in a cycle. Either drop of a pairing needs a whole
odometry record in the buffer, and then ``odo_ready`` is low, so no beat
can be accepted and no record can be malformed in that cycle.

``STATUS`` bit 4 (drop seen) is set at the edge that ends the cycle of any
drop of the three kinds, also of a drop that finds its field at 0xFFFF. It
stays set until a write to ``DROPPED`` or a core reset clears it. The write
clears it at the edge that ends its access cycle, whatever its data, unless
a drop comes in that same cycle. The fields never change on a write, and the
write is acknowledged like any other.

The processor can therefore poll ``STATUS`` and read ``DROPPED`` only when
bit 4 is set. To avoid losing a drop between a read and a clear, it writes
``DROPPED`` first and then reads it. A drop after the write sets bit 4 again,
and it is in the fields read when it came before the read. For example, with
the track field at 0xFFFE and two track frames dropped:

.. list-table::
   :header-rows: 1

   * - step
     - ``DROPPED`` 15:0
     - ``STATUS`` bit 4
   * - first drop
     - 0xFFFF
     - 1
   * - write to ``DROPPED``
     - 0xFFFF
     - 0
   * - second drop
     - 0xFFFF
     - 1

Revision
^^^^^^^^

The low byte of ``ID`` is the interface revision. Release 2.1 moves it to
0x02 for the changes of `Drop counters`_. Release 1.1 added the residual
window without moving it, so ``ID`` does not tell 1.0 from 1.1.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - change at the register port
   * - 1.0
     - 0x4356_4F01
     - first release
   * - 1.1
     - 0x4356_4F01
     - ``WINDOW`` and the residual window added
   * - 2.0
     - 0x4356_4F01
     - none
   * - 2.1
     - 0x4356_4F02
     - ``DROPPED`` fields stop at 0xFFFF, ``STATUS`` bit 4, and a write to
       ``DROPPED`` clears that bit

In releases 1.0 to 2.0 each field of ``DROPPED`` wraps from 0xFFFF to 0,
``STATUS`` bit 4 reads 0, and a write to ``DROPPED`` is ignored.

Residual window
^^^^^^^^^^^^^^^

Release 1.1 adds the window and ``WINDOW``. In release 1.0 both read 0 like
any unmapped address, and its residual words carry 0 in bits 25:18.

The 512 words from 0x1000 to 0x17FC are a read-only view of the residual
memory. In the final pass of every frame lane 0 writes one word for each
track of the frame, at the track's index, and the window reads the memory
itself. The processor uses it to find the outlier tracks of a frame and
return them to the stereo matcher.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - residual sum, abs(e_uL) + abs(e_vL) + abs(e_uR) + abs(e_vR) in 1/16
       pixel, saturated to 65,535
   * - 17:16
     - weight, 2, 1 or 0
   * - 25:18
     - frame number of the frame whose final pass wrote the word
       (``trk_frame``)
   * - 30:26
     - zero, also for an undefined word
   * - 31
     - inlier flag, equal to (weight != 0)

The frame never waits for the register port, so F and every other frame
figure are the same with or without window reads. A window read is performed
only in a core cycle in which the frame leaves the memory free, and never
during a final pass. It therefore returns the word of the latest final pass
that had ended when it was performed. Words at an index at or above that
pass's N keep whatever they last held, which is the word of an earlier frame
(its frame number field tells which) or, after power-up, an undefined value.

``WINDOW`` gives N and the number of final passes ended since the core reset
for the same pass. It changes in the cycle after the final pass, before any
window read can return a word of that pass. To read a frame's words
consistently, read ``WINDOW``, read the words below N, and read ``WINDOW``
again. When the two counts are equal, every word read in between belongs to
that final pass. When they differ, the sweep met a final pass and is repeated.
A core reset clears the count, so equal counts prove a consistent sweep only
when no core reset came between the two reads, and a sweep that a core reset
may have met is repeated.

Latency. The core sees a request in its access cycle, the first cycle in
which the synchronized request is high and the acknowledge low. A register
access loads the read data and raises the acknowledge at the edge that ends
that cycle. A window read instead waits for the first later cycle in which
the memory is free (the issue cycle), and the read data are loaded and the
acknowledge rises at the edge that ends the second cycle after the issue
cycle. Counted in core cycles from the access cycle to the first cycle with
the acknowledge high, a window read takes:

.. list-table::
   :header-rows: 1

   * - frame phase at the access cycle
     - core cycles
   * - idle, triangulation, hypotheses, scoring, best hypothesis, solve,
       results
     - 4
   * - refinement pass
     - 4 or 5
   * - final pass, or the last cycle before it
     - up to 2N + 68 (1,092 at N = 512, 8.53 us)

``reg_ack`` then follows through the synchronizer as for any access, so at
the block's clocks a window read outside a final pass acknowledges about one
``hk_clk`` cycle later than a register read. The worst wait is derived in the
specification, section Residual window.

Requests that meet
------------------

* A staging write never changes the frame in progress. The working set is
  copied from the staging set at the first frame start after a write to
  ``COMMIT``.
* A ``COMMIT`` write in the same cycle as a frame start is taken by that
  frame start: the frame runs with the new set and reports status bit 1.
* A staging write in the same cycle as a frame start that copies is not in
  the copy; only one access is performed in a core cycle, so this happens
  only when the commit was already pending.
* Two writes to one address take effect in their order on the port.
* ``trk_ready`` and ``odo_ready`` are independent; the order in which the two
  records of a frame arrive is free.

A write to ``DROPPED`` meets the drops of the input unit on ``STATUS``
bit 4. Cycles are core cycles, and the write's cycle is its access cycle.
Its outcome in each case is:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a drop in the same cycle as the write
     - the drop comes after the write, so bit 4 stays set and the field
       counts the drop
   * - a drop in the cycle before the write
     - bit 4 is set by the drop and cleared by the write, and the field keeps
       the count
   * - a drop in the cycle after the write
     - bit 4 is set again
   * - a write while bit 4 is clear
     - no change
   * - a drop that finds its field at 0xFFFF
     - the field stays at 0xFFFF and bit 4 is set, also in the cycle of a
       write
   * - a read of ``DROPPED`` or ``STATUS`` performed in the cycle of a drop
     - returns the fields and bit 4 without that drop
   * - a drop in the cycle in which a core reset is asserted
     - lost, since the reset clears the fields and bit 4
   * - a drop in the first cycle after a core reset ends
     - cannot happen, because each stream then discards up to its next last
       marker. The earliest drop is a one-beat odometry record accepted in
       the second cycle, after a marker beat in the first, and it counts and
       sets bit 4 as usual.

Seen from the ports, the write clears bit 4 for every drop counted before
its ``reg_req`` rose, and a drop counted after its ``reg_ack`` rose sets bit 4
again. For a drop between the two the order is free, so bit 4 can be set or
clear, and the field counts the drop either way.

A window read meets the frame on the residual memory. Its outcome in each
case is:

.. list-table::
   :header-rows: 1

   * - the read reaches the core
     - outcome
   * - between frames, or with frames arriving on the streams
     - performed at once, returns the word of the latest ended final pass
   * - in triangulation, first hypotheses, scoring or best hypothesis
     - performed at once, returns the previous frame's word
   * - in a refinement pass or a solve
     - performed in a cycle in which the refinement does not read, at most
       one cycle later, returns the running frame's word. The refinement and
       its pose are unchanged.
   * - in the final pass, or in the cycle before it
     - waits until the final pass has ended and returns the running frame's
       word
   * - in the cycle of a frame start
     - performed as if it came before the start, returns the previous
       frame's word
   * - with frames back to back
     - as above for the phase of the frame that runs. A sweep of the window
       lasts long enough to meet the next final pass, which ``WINDOW`` and
       the frame number field show.
   * - at an index at or above the latest final pass's N
     - returns whatever that word last held
   * - in the first cycle after a core reset or a housekeeping reset
     - performed as in normal operation, after a core reset no earlier than
       `Resets`_ gives
   * - after power-up, before the first final pass has ended
     - returns an undefined word, since the memory is not initialized

Seen from the ports, a window read returns the word of the final pass that
had ended last when ``reg_req`` rose, or of a final pass that ended before
``reg_ack`` rose. The frame number field tells which. Only one access is
performed at a time, so a window read that waits holds back the next access
on the port, and ``WINDOW`` read after it includes the pass that the word
came from.

Resets
------

Each reset may change at any time, and a two-stage synchronizer in its own
domain samples it at the rising edges of its clock, so both its assertion
and its release reach the block only at clock edges. ``trk_ready``,
``odo_ready``, ``res_valid`` and ``res_last`` fall just after the second or
third rising edge of ``clk`` after ``rst_n`` falls, and ``reg_ack`` just
after the second or third rising edge of ``hk_clk`` after ``hk_rst_n``
falls. The logic behind them is cleared at the next edge. After the reset
rises, the logic is released and the outputs may rise again from the third
or fourth edge on. A reset must be held low for at least two periods of its
clock, with the clock running. With ``scan_mode`` high the synchronizers are
bypassed.

The rules for a core reset also hold at power-up, so the first beats up to
each stream's first last marker after power-up are discarded. Both clocks
must run while the resets are held low at power-up. Until a reset has been
sampled low at three rising edges of its clock, the outputs of its domain
are undefined, so a partner must take no transfer before then.

A core reset (``rst_n``) alone aborts the frame in progress, empties both
track banks and odometry buffers, returns the configuration and the counters
to their reset values, and keeps ``trk_ready``, ``odo_ready`` and
``res_valid`` low until after its release. After the release each input stream
accepts and discards beats up to and including its next last marker. The
register port holds a request that arrives during a core reset and performs
it after the release, and raises no ``reg_ack`` while the core is in reset.
The port learns of the core reset from the ``rst_n`` pin through a two-stage
synchronizer on ``hk_clk``. An access that the core performed just before
the reset is undone by it, but its acknowledge can still rise in the first
two ``hk_clk`` cycles of the reset, or after the release: at the first
rising edge of ``hk_clk`` after ``rst_n`` rises if the reset was shorter
than two ``hk_clk`` periods, at the second if it was shorter than one, and at
the third if it was shorter than three core periods. A request that arrives
during the reset or is raised before the third rising edge of ``hk_clk``
after ``rst_n`` rises, or one that the reset cut before the core performed
it, is performed as a new access at the eleventh rising edge of ``clk``
after ``rst_n`` rises or later, and a register access then raises
``reg_ack`` at the sixth or seventh rising edge of ``hk_clk`` after
``rst_n`` rises at 128 MHz, and at the fifth to seventh at 144 MHz. For a
request raised after the release this is up to two ``hk_clk`` cycles longer
than in normal operation. A request raised after the third rising edge of
``hk_clk`` after ``rst_n`` rises waits as in normal operation. A request in
flight when the core reset is asserted can be performed twice. A read
performed twice returns the value of one of its performances, and
``reg_rdata`` holds that value while ``reg_ack`` is high.

With the other counters, a core reset clears both fields of ``DROPPED``, and
it clears ``STATUS`` bit 4. The first access after the release reads them as
0 unless a drop has come since the release. A ``DROPPED``
write cut by the core reset can be performed again after the release. It
then clears bit 4 once more, also after a drop between the release and its
access, which the field still counts.

A core reset alone also drops a window read that waits or is in flight, which
is then performed again after the release, and it clears ``WINDOW``. It does
not clear the residual memory. A window read after the release returns the
words that the memory holds, and a final pass cut by the reset leaves words
of the cut frame below the track it reached and older words above it, each
with its own frame number. After power-up the memory holds undefined words
until the first final pass ends.

A housekeeping reset (``hk_rst_n``) alone clears the port's handshake state
and lowers ``reg_ack``. The core keeps running. An access whose request had
already reached the core is completed there, and one that had not is not
performed. A request that the requester holds through a housekeeping reset
is started again after the release, so it can be performed twice. The
address, direction and data held for an access are not reset, so the core
never sees them change under a request.

A window read is the exception. One whose request had reached the core is
dropped when the synchronized request falls, at any point before its
acknowledge. A waiting
read is then not performed, and a read already issued to the memory raises
no acknowledge. The next access after the reset is performed at its own
address, so a write that follows is never lost to the dropped read.

A housekeeping reset alone leaves ``DROPPED`` and ``STATUS`` bit 4 as they
are, and the input unit goes on counting and setting the bit. A ``DROPPED``
write whose request had reached the core clears the bit, and one whose
request had not is not performed, so the bit stays as the drops left it. The
first access after the reset reads the fields and the bit as they stand.

In the first cycle after either reset has reached the logic's release, the
block accepts beats and requests as in normal operation, and after a core
reset it performs a request no earlier than given above. After a
housekeeping reset the port starts a request only once it has seen the
core's acknowledge low, which takes two more ``hk_clk`` cycles.
