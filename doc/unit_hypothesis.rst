Hypothesis unit
===============

The hypothesis unit (``cvo_hypothesis``) turns three randomly drawn tracks
into a motion hypothesis q = R p + t. For each hypothesis it draws three track
indices, reads their stored points and current pixel pairs, triangulates the
pairs into current points, builds an orthonormal frame on each of the two
triangles and takes R and t from the two frames. It is a sequencer over a
small shared datapath. A fixed program of 165 operations (96 ALU operations,
58 multiply chains with 113 products, 7 divisions and 4 square roots) runs in
the same cycles for every hypothesis, so the unit's timing never depends on
the data.

The program is written once, in ``model/hypothesis.py``. The reference model
executes it in list order with integer arithmetic. The assembler
``model/hyp_assembler.py`` schedules the same list onto the datapath's cycles,
allocates the register file and writes the control table
``rtl/cvo_hyp_program.sv``, which is generated and must not be edited by
hand. After a change to the program, run ``python3 model/hyp_assembler.py
--check 500``. It rewrites the table and replays it cycle by cycle on random
operands against the model.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``cvo_hypothesis``
     - index hand-over, read requests, read data registers, program step
       counter, empty flag and pose output register
   * - ``cvo_hyp_lfsr``
     - the LFSR and the index scaling multiplier
   * - ``cvo_hyp_program``
     - the registered control table, one control word per step (generated)
   * - ``cvo_hyp_datapath``
     - register file of 29 x 24 bits, four read ports, ALU, multiply and
       accumulate on ``cvo_mult``, two write ports
   * - ``cvo_hyp_divider``
     - radix-4 divider, two quotient bits a cycle
   * - ``cvo_hyp_sqrt``
     - square root, two root bits a cycle
   * - ``cvo_hyp_saturate``
     - saturation to 24, 20 or 16 bits

Interface
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - the unit's gated clock and the core reset
   * - ``cfg``
     - in
     - ``config_t``
     - working configuration, ``focal``, ``baseline`` and ``seed`` are used
   * - ``frame_start``
     - in
     - 1
     - loads the LFSR from ``seed`` (0 taken as 1) and takes ``track_count``
   * - ``track_count``
     - in
     - 10
     - N, 1 to 512
   * - ``start``
     - in
     - 1
     - starts the next hypothesis, exactly ``HYP_CYCLES`` (192) cycles apart
   * - ``slot_odd``
     - in
     - 1
     - high in the cycles in which a read may be requested
   * - ``rd_req``, ``rd_index``
     - out
     - 1, 9
     - read request and track index, ``rd_req`` only while ``slot_odd`` is
       high
   * - ``rd_valid``, ``rd_point``, ``rd_pair``
     - in
     - 1, 64, 64
     - read data, ``READ_LATENCY`` (4) cycles after the request
   * - ``hyp_valid``
     - out
     - 1
     - one-cycle pulse when ``hyp_out`` takes a new pose
   * - ``hyp_out``
     - out
     - ``pose_t``
     - the last pose, held until the next ``hyp_valid``

Cycle 0 is the cycle in which ``start`` is high.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - the three drawn indices are taken and the next three draws begin
   * - 1 to 6
     - one read request in each of the first three cycles with ``slot_odd``
       high, so in cycles 1, 3, 5 or 2, 4, 6
   * - 5 to 10
     - the three points and pairs arrive with ``rd_valid``
   * - 1 to 186
     - program steps 0 to 185, step s in cycle s + 1
   * - 186
     - the pose and its valid flag are registered into ``hyp_out``
   * - 187
     - ``hyp_valid`` is high and ``hyp_out`` holds the new pose
   * - 192
     - the next start

The program reads the data of read k from step 6 + 2k on, which covers both
slot parities. The indices of a hypothesis are drawn after the previous start,
or after ``frame_start`` for the first hypothesis of a frame. The draws take 7
cycles, so the first ``start`` must come at least 8 cycles after
``frame_start``. In the frame schedule it comes after the triangulation phase,
about N + 40 cycles later.

Index draws
-----------

The LFSR is stepped in the three cycles after each ``frame_start`` or
``start`` pulse, with a right shift and an XOR of 0x80200003 when the bit
shifted out is 1. Each new state s gives the index (s[31:16] x N) >> 16 on
a 17 x 11 ``cvo_mult``, three cycles later. Hypothesis h of a frame thus
uses draws 3h, 3h + 1 and 3h + 2, whether or not it is scored later.

Datapath
--------

Every value of the program is a signed 24-bit register value. A control word
starts, in one cycle, one ALU, divide or square root operation and one
product, and drives the two write ports. Port 0 writes the ALU, quotient or root result
and port 1 the multiply result, which wins when both name one register.

.. list-table::
   :header-rows: 1

   * - source code
     - source
   * - 0 to 28
     - registers
   * - 32 to 37
     - ``focal``, ``baseline``, 16384, 43691, 65535, 6
   * - 40 to 48
     - x, y, z of the points of reads 0, 1, 2 (20 bits, sign-extended)
   * - 49 to 57
     - uL, vL, uR of the pairs of reads 0, 1, 2 (16 bits, sign-extended)
   * - 63
     - zero

To save multiplexers, each read port is wired only to the sources that the
program reads through it: the ALU ports to the registers, the points, uL or
uR and a few constants, the first multiplier port to the registers, uL, vL,
``focal``, 16384 and 43691, and the second multiplier port to the registers
only. The assembler checks this.

.. list-table::
   :header-rows: 1

   * - operation
     - result
     - latency
   * - ``sub``, ``subchk``
     - a - b, 24 bits, and for ``subchk`` the empty flag is set when the
       result is at most 0
     - written at the end of the cycle after the launch
   * - ``add``
     - a + b, 24 bits
     - the same
   * - ``magor``
     - mag(a) OR mag(b), with mag(x) = x for x >= 0 and -x - 1 otherwise
     - the same
   * - ``nsh``
     - bitlength(mag(a)) - K, for a constant K
     - the same
   * - ``shf``
     - a shifted right by b, or left by -b when b < 0, with b clamped to
       -24 to 23, then saturated to 24, 20 or 16 bits
     - the same
   * - multiply chain
     - sum of up to four products +-a x b, arithmetic right shift by a
       constant, saturated to 24, 20 or 16 bits
     - n products launched in n cycles, written four cycles after the last
   * - ``div``
     - min(floor((a << K) / b), 65535) of the 32-bit dividend and the low 16
       bits of b, 65535 when b is 0
     - written 10 cycles after the launch, one launch every 9 cycles
   * - ``sqrt``
     - floor(sqrt(a << K)) of the 32-bit radicand
     - the same

The multiplier is ``cvo_mult`` with an 18-bit first and a 24-bit second
operand. The program puts the narrower value first, and the model asserts
that it fits 18 bits. The accumulator has 50 bits and never overflows.

The divider keeps the invariant that the remainder is below the divisor. Each
cycle it compares four times the remainder plus two dividend bits with one,
two and three times the divisor at once and takes the largest that fits. The
square root unit forms the second root bit of a cycle for both values of the
first and selects. A cycle of either unit thus holds one subtraction and a
select. The divider's overflow case (upper dividend half not below the
divisor) is detected when it is loaded, and the quotient is forced to all
ones.

Arithmetic
----------

Names follow ``model/hypothesis.py``. Shifts are arithmetic, so a right shift
rounds towards minus infinity. "sat n" saturates to n bits.

Triangulation of the current pairs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The baseline is normalized once per hypothesis, and each pair i is divided
into a 16-bit quotient k with the disparity normalized to [2^15, 2^16).

.. list-table::
   :header-rows: 1

   * - step
     - value
     - range
   * - sb
     - bitlength(baseline) - 16
     - -16 to 0
   * - bn
     - baseline << -sb
     - [2^15, 2^16), or 0
   * - sb6
     - bitlength(baseline) - 22
     - -22 to -6
   * - d
     - uL - uR, empty when d <= 0
     - 1 to 65535
   * - sd
     - bitlength(d) - 16
     - -15 to 0
   * - dn
     - d << -sd
     - [2^15, 2^16)
   * - k
     - floor(bn x 2^15 / dn)
     - [2^14, 2^16)
   * - sh
     - sd - sb6
     - -9 to 22
   * - m
     - (c x k) >> 9 for c = uL, vL, focal
     - 24 bits
   * - x, y, z
     - sat 20 (m >> sh), left shift when sh < 0
     - 20 bits

Since baseline / d = (k / 2^15) 2^(sb - sd), the coordinate c x baseline / d
equals m x 2^-(sd - sb + 6), which is the last step. For example, with the
reset configuration (focal 12800, baseline 1920) and uL = 1600, uR = 800,
vL = 320, we get sb = -5, bn = 61440, sb6 = -11, d = 800, sd = -6,
dn = 51200, k = 39321, sh = 5 and m = (122878, 24575, 983025), so the point
is q = (3839, 767, 30719) against the exact (3840, 768, 30720). The points in
the point memory are made by the triangulation pipeline with other steps, so
the two methods can differ in the last bits for the same pixels.

Frame of a triangle
^^^^^^^^^^^^^^^^^^^

The same steps run on the stored points p0, p1, p2 and on the triangulated
points q0, q1, q2.

.. list-table::
   :header-rows: 1

   * - step
     - value
     - range
   * - u, v
     - a1 - a0, a2 - a0
     - 21 bits
   * - su
     - bitlength(mag(ux) OR mag(uy) OR mag(uz)) - 15
     - -15 to 6
   * - u'
     - u shifted right by su (left when negative), the same for v'
     - [-2^15, 2^15), largest magnitude at least 2^14
   * - w
     - (u' x v') >> 9, each component from a chain of two products
     - [-2^22, 2^22]
   * - A, B
     - (u' . u') >> 9, (v' . v') >> 9
     - [2^19, 3 x 2^21] when not zero
   * - w'
     - w normalized like u'
     - 16 bits
   * - C
     - (sum of (w_c >> 6)^2) >> 4
     - sat 24
   * - D
     - ((A >> 6) x (B >> 6)) >> 12
     - 24 bits
   * - check
     - empty when C - D <= 0
     -
   * - Aw
     - (w' . w') >> 9
     - 23 bits
   * - ru, rw
     - floor(sqrt(A << 9)), floor(sqrt(Aw << 9))
     - [2^14, 56756)
   * - iu, iw
     - floor((65535 << 14) / ru), the same with rw
     - [18918, 65535]
   * - e1
     - (u' x iu) >> 16, per component
     - Q1.14
   * - n
     - (w' x iw) >> 16, per component
     - Q1.14
   * - e2
     - (n x e1) >> 14, each component from a chain of two products
     - Q1.14

Because u' has a component of magnitude at least 2^14, A << 9 is at least
2^28 and ru at least 2^14. The divider's input condition then holds for every
hypothesis that is not empty. The quotient iu is about 2^30 / norm(u'), so
(u' x iu) >> 16 is u' / norm(u') in Q1.14.

The degeneracy test compares the squared norm of the cross product with the
product of the squared edge lengths. C is about norm(u' x v')^2 / 2^34 and D
is about norm(u')^2 norm(v')^2 / 2^42, while norm(u' x v')^2 =
norm(u')^2 norm(v')^2 sin^2 of the angle at a0. A triangle is therefore degenerate when the sine squared of the angle between
its first two edges is at most 2^-8 (``DEGENERATE_SHIFT``), which is an angle
of about 3.6 degrees or less, or 176.4 degrees or more. A repeated point gives
a zero edge, so C = D = 0, and the triangle is degenerate too. The
normalization of u and v before the cross product makes the test independent
of the triangle's size.

Rotation and translation
^^^^^^^^^^^^^^^^^^^^^^^^

With the primes for the current frame, R = [e1' e2' n'] [e1 e2 n]^T. Each
entry is one chain of three products.

.. list-table::
   :header-rows: 1

   * - step
     - value
     - range
   * - R_ij
     - sat 16 ((e1'_i e1_j + e2'_i e2_j + n'_i n_j) >> 14)
     - Q1.14
   * - Sp, Sq
     - p0 + p1 + p2, q0 + q1 + q2
     - 22 bits
   * - X_i
     - (16384 Sq_i - sum over j of R_ij Sp_j) >> 14
     - 24 bits
   * - t_i
     - sat 20 ((43691 X_i) >> 17)
     - 1/16 mm

X_i is three times the translation, since t = centroid(q) - R centroid(p), and
43691 / 2^17 is 1/3 to within 3 x 10^-6.

Empty hypotheses
^^^^^^^^^^^^^^^^

A hypothesis is empty, with ``valid`` = 0 and every entry of R and t zero,
when two of its indices are equal, when one of its points has ``valid`` = 0,
when a current pair has d <= 0, or when either triangle fails the degeneracy
test. The program still runs in full, and its results are discarded.

Schedule
--------

The assembler schedules the program as a list, taking in each cycle the ready
operation with the longest remaining path, one for the ALU and one for
the multiplier. It then moves ALU operations and multiply chains as late as
their users allow, where the move keeps no more values live at once. The
values are placed into registers by their lifetimes, which needs as many
registers as values are live at once, and the registers are renumbered so that
R sits in registers 0 to 8 and t in 9 to 11. The present program ends in step
185 and needs 29 registers.

The divider and the square root unit work side by side. With one unit for
both, or with one bit a cycle, the program does not fit in 192 cycles.

Clock gating
------------

The unit's root gate is open from the frame start to the end of the scoring
passes, but the program runs for at most 192 cycles of each hypothesis
period, and at one lane a scoring pass is 2N cycles long. So the parts that
wait between hypotheses take leaf gates, each a ``cvo_clock_gate`` in the
RTL. Their test enables are tied low in the RTL and joined to ``scan_en`` by
the scan step.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_datapath_gate``
     - all of ``cvo_hyp_datapath``: operands, multiplier, accumulator,
       divider, square root and register file
     - ``running``, from the start to the last step
   * - ``lfsr.u_draw_gate``
     - all of ``cvo_hyp_lfsr``: state, track count, draw counter, scaling
       multiplier and indices
     - ``frame_start``, ``start``, or a draw in progress, or reset
   * - ``u_read_gate``
     - read data and point valid flags
     - ``rd_valid``
   * - ``u_pose_gate``
     - pose output register
     - the last step while running, or reset

The program table stays on the unit's clock, since it steps the idle word
until the next start. That word writes nothing, so the register file and the
accumulator hold whether or not the datapath gets edges between hypotheses,
and ``check_failed`` stays 0 there because it needs an ALU write. The first
control word of a program comes from the table after the start, when
``running`` is already set, and the last write of a program is in the cycle
of ``finish``, when it is still set. Only the operand registers and the
multiplier's pipeline keep the last hypothesis's values where edges would
have flushed zeros into them, and the program loads both before it reads
them.

Verification
------------

``scripts/unit_hypothesis.sh`` first rebuilds the control table and fails
when the committed one differs. It then generates the vectors in
``build/hyp/`` from the model, builds the bench ``tb/units/cvo_hypothesis_tb.sv``
with Verilator and runs it. The bench models the memory with its read
latency, drives ``frame_start``, ``start`` and a free-running ``slot_odd``,
and checks for every hypothesis:

* each read request falls in an odd slot, there are three, and their indices
  are the model's draws,
* ``hyp_valid`` comes the same number of cycles after every start, before the
  next one, and once per start,
* ``hyp_out`` equals the model's pose bit for bit and does not change between
  pulses.

The vectors are 48 frames with N from 3 to 512, seeds including 0, both slot
parities, and focal and baseline values that include 0, 1 and 65535. Each
hypothesis of a frame is given a constructed triple at its drawn indices: a
rigid motion of up to 8 degrees about each axis and 400 mm, with pixel noise
from 0 to 80 sixteenths, collinear and nearly collinear triples around the
threshold, a repeated point, points within a few millimetres, an invalid
point, a non-positive disparity, random words and extreme values. With small
N the draws repeat indices. The run compares 2,690 hypotheses, 1,285 of them
valid.

Results
-------

The bench passes, with ``hyp_valid`` 187 cycles after each start. With a
deliberately wrong model (the quotient rounded up instead of down), it
stopped at hypothesis 1 with a pose mismatch and exit status 1.

Against the triad method in floating point, on the same integer inputs of
2,000 rigid-motion triples, R differs by a median of 2.4 and at most 11 Q1.14 units, and t
by a median of 13 and at most 71 sixteenths of a millimetre. This comparison
was run once by hand and is not part of the bench.

A trial synthesis of the unit alone at the slow corner (slow_1p08V_125C,
7.8125 ns) gives the figures below. The balanced build trades the spare time
for area and meets the period by the estimate of the layout, which counts the
buffers that placement will add. Its netlist timed without those buffers
misses by up to 0.53 ns, in the partial products of the shared multiplier.
The speed build shows the depth of the logic.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - registers
     - timing
   * - balanced
     - 16,160
     - 1,932
     - estimate met with 0.13 ns to spare
   * - speed
     - 18,903
     - 1,932
     - estimate 3.84 ns a cycle, netlist +2.99 ns

The datapath's register file, its four read ports and the control buffers
take about half of the cells, the multiplier about 2,200 and the control table
about 1,400. The plan for the unit was 12,000 cells.
