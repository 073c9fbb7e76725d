Scoring lane and triangulation pipeline
=======================================

Two units of the block turn pixel coordinates into geometry. The
triangulation pipeline (``cvo_triangulate``) makes one point a cycle from a
previous-frame pixel pair, and each scoring lane (``cvo_lane``) scores one
track at a time against a motion hypothesis. Both are fixed-latency pipelines
with no stall. The triangulation pipeline divides with the pipelined
restoring divider ``cvo_divider``, and the lane has a divider of its own for
the constant dividend 2^34. This page gives their exact integer arithmetic,
which the reference model (``triangulate`` and ``score_track``) repeats bit
for bit, their pipeline timing and how they are tested.

Shifts are arithmetic and round towards minus infinity. Saturation clips to
the range of the destination, so sat20 clips to -524,288 to 524,287 and sat16
to -32,768 to 32,767. Units are those of the specification (1/16 px for
image coordinates, 1/16 mm for points, Q1.14 for rotation entries).

Divider
-------

``cvo_divider`` is a restoring divider that resolves ``STEPS`` quotient bits
per pipeline stage, most significant first, and takes a new division every
cycle. Each step shifts the next dividend bit into the partial remainder,
subtracts the divisor, and keeps the difference when it is not negative.

.. list-table::
   :header-rows: 1

   * - parameter
     - meaning
   * - ``DIVIDEND_WIDTH``
     - dividend bits
   * - ``DIVISOR_WIDTH``
     - divisor bits, unsigned
   * - ``QUOTIENT_WIDTH``
     - quotient bits, a multiple of ``STEPS``
   * - ``STEPS``
     - quotient bits per stage

The caller must keep ``dividend >> QUOTIENT_WIDTH`` below the divisor, so that
the quotient fits. The quotient appears ``QUOTIENT_WIDTH / STEPS`` clock edges
after the operands. The triangulation pipeline uses two steps a stage, which
keeps each stage at two subtractions of at most 20 bits.

Triangulation
-------------

The pipeline forms the disparity, divides the baseline by it once, and scales
the quotient by the focal length and by the left pixel.

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - result
   * - 1
     - d = uL - uR
     - signed 17
   * - 2
     - usable when d > 0 and d > (baseline >> 8)
     - flag
   * - 3
     - q = floor(baseline x 2^16 / d)
     - unsigned 24
   * - 4
     - z = (focal x q) >> 16
     - product 42 bits, z has 26
   * - 5
     - x = (uL x q) >> 16, y = (vL x q) >> 16
     - products 41 bits, x and y have 25
   * - 6
     - valid when usable, z < 2^19 and x, y in -2^19 to 2^19 - 1
     - flag

A valid point is written as (x, y, z) with bit 60 set. An invalid point is
written as all zeros, so bit 60 is clear.

The second condition of step 2 is exactly the condition for q to fit 24
bits. It changes the outcome only for a focal length below 2,048 (128 px),
because for any larger focal length a quotient of 2^24 or more already puts z
above 2^19 - 1. Truncating q and then z loses less than one unit each, so z
is below f b / d by less than two units and never above it. The reference
model gives z = 15,000 for focal 65,440, baseline 6,167 and d = 26,901,
where f b / d is 15,001.99.

For example, with the reset configuration (focal 12,800, baseline 1,920) and
the pair uL = 160, vL = -320, uR = -96, the disparity is 256 (16 px) and q is
491,520. The point is z = 96,000 (6.0 m), x = 1,200 and y = -2,400.

Timing
^^^^^^

A pair offered with ``in_valid`` in cycle 0 leaves with ``out_valid`` in
cycle 18, every cycle if need be.

.. list-table::
   :header-rows: 1

   * - cycle
     - registers holding the track
   * - 1
     - input register
   * - 2
     - disparity, then the divider's first stage
   * - 14
     - quotient, into the three multipliers
   * - 17
     - products, then the range checks
   * - 18
     - ``out_point``, ``out_index``, ``out_valid``

The frame schedule allows ``TRI_DEPTH`` (40) cycles, so the frame control
waits 22 cycles beyond the pipeline.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``cfg``
     - in
     - ``config_t``
     - working configuration, focal and baseline used
   * - ``in_valid``, ``in_index``
     - in
     - 1, 9
     - track offered this cycle and its index
   * - ``prev_left``, ``prev_right``
     - in
     - 32, 32
     - track memory slices 0 and 1
   * - ``out_valid``, ``out_index``
     - out
     - 1, 9
     - point ready, 18 cycles after its track
   * - ``out_point``
     - out
     - 64
     - point memory word

Scoring lane
------------

A lane holds two hypotheses. One is active, and the other waits for the next
pass. ``hyp_load`` writes the waiting buffer. A track with ``in_first`` makes
the waiting buffer active at the clock edge that registers the track, so
this track and all later ones use it. A track reads the rotation in the cycle
it is offered and in the next one, and its translation and valid bit are
copied into the pipeline in the cycle after that. A track with ``in_first``
therefore reads the waiting buffer directly in its first cycle. The last
track of the previous pass has finished with the other buffer when the first
track of a pass is registered, and a load may come in the very next cycle.
``hyp_load`` must never come in the same cycle as ``in_first``, because that
track is reading the buffer the load would write.

Tracks must be at least two cycles apart, and any larger spacing is allowed.

Arithmetic
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - result
   * - 1
     - s_i = r_i0 x + r_i1 y + r_i2 z + t_i x 2^14 + 2^13, for i = 0, 1, 2
     - products 36 bits, sum 38
   * - 2
     - q_i = sat20(s_i >> 14)
     - signed 20
   * - 3
     - inv_z = 0 when q_z <= 0, 2^24 - 1 when 1 <= q_z <= 1,024, else
       floor(2^34 / q_z)
     - unsigned 24
   * - 4
     - g = (focal x inv_z) >> 16
     - product 40 bits, g unsigned 24
   * - 5
     - pu_L = sat16((q_x x g) >> 18), pv = sat16((q_y x g) >> 18)
     - products 45 bits
   * - 6
     - pu_R = sat16(((q_x - baseline) x g) >> 18), formed as
       (q_x x g - baseline x g) >> 18
     - products 45 and 40 bits
   * - 7
     - e = sat16(measured - predicted) for uL, vL, uR, vR, with pv as the
       prediction of both v
     - four signed 16
   * - 8
     - residual = min(65,535, abs(e_uL) + abs(e_vL) + abs(e_uR) + abs(e_vR))
     - unsigned 16
   * - 9
     - inlier when the hypothesis and the point are valid, q_z >= 1,024 and
       residual < threshold
     - flag
   * - 10
     - weight 2 for an inlier with residual <= (threshold >> 1), 1 for other
       inliers, 0 otherwise
     - 2 bits

Step 1 rounds the rotation to the nearest unit, with halves going up. The
sum cannot overflow 38 bits, since each product is at most 2^34 in size. In
step 3 the divider divides the constant 2^34 by q_z[18:0]. Its result is used
only for q_z above 1,024, where it is below 2^24, and the two clamped cases
are chosen from q_z in its delay line when the quotient is ready. Note that a
q_z of exactly 1,024 gives 2^24 - 1 and still passes the depth test of
step 9.

The gain g is focal / q_z scaled by 2^18. The truncation of g moves a
prediction by at most abs(q_x) / 2^18, which is under half a unit for points
within 8 m of the optical axis.

The residual word is ``{inlier, 13'b0, weight, residual}``
(``residual_t``). The inlier count of a pass counts the inliers from the
track with ``in_first`` to the track with ``in_last``. A pass of one track
carries both flags.

Timing
^^^^^^

A track offered with ``in_valid`` in cycle 0 leaves with ``out_valid`` in
cycle 34. The table gives the cycle in which each register holds the track's
value. When the track carries ``in_last``, ``count_valid`` is high in the
same cycle 34 for one cycle, and ``count`` holds the pass's inlier count. The
frame schedule allows ``LANE_DEPTH`` (64) cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - registers holding the track
   * - 1, 2
     - rotation operands, first and second half
   * - 4, 5
     - rotation products, first and second half
   * - 5, 6
     - sums of step 1
   * - 7 to 18
     - q, read by divider stage k in cycles 7 + 2k and 8 + 2k
   * - 19
     - quotient
   * - 20
     - inv_z
   * - 23, 24
     - inv_z times the low and the high digit of focal
   * - 25
     - g
   * - 28, 29
     - prediction products
   * - 29, 30
     - predictions
   * - 31
     - errors
   * - 32
     - sum of absolute errors
   * - 33, 34
     - q, inv_z and the errors at the outputs
   * - 34
     - residual word, index and count

Because tracks are at least two cycles apart, every multiplier and every
divider stage works for a track in two consecutive cycles. A factor that has
no partner for the second cycle is split into two signed 8-bit digits and
goes through an 8-bit multiplier, one digit a cycle. For a 16-bit value v the
split is v = lo + 2^8 hi + 2^16 c. Here lo is the low byte read as signed.
The high byte, read with the sign of v, plus bit 7 gives a sum h, and hi is h
modulo 2^8 read as signed, while the carry c is set when h is at least 128.
For example a focal length of 0xFFFF splits into lo = -1, hi = 0 and c = 1.
The carry's product is a shifted copy of the other factor, so it is added
from a register that already holds that factor. The rotation products use
four multipliers and one digit multiplier.

.. list-table::
   :header-rows: 1

   * - multiplier
     - first cycle
     - second cycle
   * - 0
     - r_00 x
     - r_20 x
   * - 1
     - r_01 y
     - r_21 y
   * - 2
     - r_02 z
     - r_22 z
   * - 3
     - r_10 x
     - r_12 z
   * - digit
     - hi(r_11) y
     - lo(r_11) y

The first cycle's products give s_x and the first terms of s_y, and the second
cycle's give s_z and the rest of s_y, so one adder serves s_x and s_z and
another both parts of s_y. The carry of r_11 adds 4 y to t_y, which the
translation register holds in 23 bits for this purpose. The gain takes focal
one digit a cycle, with the carry adding inv_z x 2^16 from the inv_z delay
line. One multiplier forms q_x x g and then q_y x g, and a digit multiplier
forms baseline x g beside it. Its carry share (g x 2^16) comes from a copy of
g, because the next track may replace g by then. The divider for step 3 has
six stages that each resolve four quotient bits in two cycles, and they read
the divisor from the q delay line. Every value that waits for a later step
(the current pair, q, inv_z, the index and the pass flags) moves through
registers that load only when the track's valid bit reaches them, one register
per two cycles.

Clock gating
^^^^^^^^^^^^

The lane runs below its own root gate, and inside it a register that holds
between tracks gets a clock edge only in the cycles that load it. Synthesis
turns each load condition of eight bits or more into a leaf clock gate
(``sg13g2_slgcp_1``), and the hypothesis buffers take a gate that the RTL
instantiates.

.. list-table::
   :header-rows: 1

   * - registers
     - gate enable
     - edges for each track
   * - index, flags, current pair and point operands at the input
     - ``in_valid``
     - 1
   * - stage k of the tag, pair, q and inv_z delay lines
     - the valid bit of the stage, one bit of ``live``
     - 1
   * - sums, divider stages, focal and baseline digits, gain, predictions,
       errors, absolute sum and outputs
     - the bits of ``live`` of their cycles
     - 1 or 2
   * - hypothesis buffers (rotation and translation, both buffers)
     - ``hyp_load``
     - none, one load a pass

The valid chain ``live`` is cleared at a clock edge in reset, not
asynchronously. Synthesis keeps the multiplexer of every enable read from a
register whose asynchronous clear passes through the reset synchronizer's
test bypass, and these bits enable nearly every register of the lane. The
lane's root gate is open in reset, so the chain is cleared at the first edge.
The broadcast's ``cast_valid``, which drives ``in_valid``, is cleared the same
way. The enables of the inferred gates are register outputs or the OR of
two, and ``hyp_load`` comes a few gates after the frame control's registers,
so every enable reaches its gate's latch early in the cycle.

The multipliers work in both cycles of a track, so in a scoring pass, with a
track every second cycle, each of them forms a product in every cycle, and
their partial, sum and product registers have no enable. Their operands load
only with a track or in the cycle after it, and the rotation operands read
the active buffer, which does not change between tracks, so no multiplier
input moves while the lane has no track. No operand is held apart for that
reason.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the lane's own gated clock
   * - ``cfg``
     - in
     - ``config_t``
     - focal, baseline and threshold used
   * - ``hyp_load``, ``hyp_in``
     - in
     - 1, ``pose_t``
     - write the waiting hypothesis buffer
   * - ``in_valid``, ``in_first``, ``in_last``
     - in
     - 1, 1, 1
     - track offered, first and last track of a pass
   * - ``in_index``, ``in_point``, ``in_pair``
     - in
     - 9, 64, 64
     - track index, point memory word, current pair
   * - ``count_valid``, ``count``
     - out
     - 1, 10
     - inlier count of the pass, with its last track
   * - ``out_valid``, ``out_index``
     - out
     - 1, 9
     - track scored, 34 cycles after it was offered
   * - ``out_residual``
     - out
     - 32
     - residual memory word
   * - ``out_q``
     - out
     - 3 x 20
     - q (x, y, z)
   * - ``out_inv_z``
     - out
     - 24
     - inv_z
   * - ``out_error``
     - out
     - 4 x 16
     - errors (uL, vL, uR, vR), element 0 first

Size and timing
---------------

The figures below come from synthesis of each unit alone at the slow corner
(slow_1p08V_125C) with the layout estimate of wires and clock tree. They are
estimates before placement. With enable registers turned into clock gates the
delay lines cost one flop a bit and no multiplexer, which is why the lane is
built with them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - cells without clock gates
     - also met at
   * - ``cvo_lane``
     - 20,269
     - 4,537
     - 26,574
     - 6.0 ns
   * - ``cvo_triangulate``
     - 9,348
     - 1,634
     - 9,348
     - 6.0 ns

Both units also meet 6.0 ns, so every stage holds at most about 6 ns of logic
at the slow corner against the 7.8125 ns period. The lane's multipliers form
14 partial products of 8 bits a cycle. A lane whose only used outputs are
``count`` and ``count_valid``, as lanes 1 and up are in a build of more than
one lane, comes to about 19,500 cells. With every register kept as written,
as in the block's synthesis, the lane comes to 24,810 cells and 5,533
registers, mostly because synthesis then keeps the constant and duplicate
registers inside the multipliers.

Unit benches
------------

``scripts/unit_lane.sh`` generates vectors from the reference model into
``build/lane/``, builds both benches in the simulator and runs them. It exits
with a non-zero status when any output differs from the model, when a
latency differs from 18 or 34 cycles, or when a count is missing or wrong.
``SEED`` chooses another draw of the vectors.

Each run covers four configurations: the reset values, a second camera, a
focal length of 1,024 with the widest baseline and a threshold of 1, and the
widest focal length with a baseline of 16 and the widest threshold. For each
of them the triangulation bench sends 2,000 pairs, mostly back to back, and
the lane bench about 2,500 tracks.

The triangulation pairs come from points up to 32 m away with pixel noise,
from the whole 16-bit range, from small, zero and negative disparities, and
from the extreme codes. The lane tracks come from a rigid motion applied to
triangulated points, with pixel noise and some gross outliers, and from
points placed so that q_z falls near 1,024, below it or at or below zero.
Others are random over the whole range or at the extreme codes, which
saturate q, the predictions, the errors and the residual. The hypotheses are
true motions, random matrices, invalid hypotheses and extreme codes. Passes
run from one track to 300 tracks at spacings of two, four and random cycles,
starting with 30 passes of one track back to back, and each next hypothesis
is loaded either in the cycle after the pass's first track or at a random
free cycle.
