Refinement and solver
=====================

The refinement (``cvo_refine``) runs one Gauss-Newton iteration as a pass
over the tracks followed by a solve. During the pass lane 0 hands over each
track's transformed point q = (X, Y, Z), its inverse depth and its four
residuals. The row unit turns the track into four Jacobian rows (left u,
left v, right u, right v), one a cycle, and the accumulators add the weighted
products of each row into 27 sums of 48 bits: the 21 entries of the upper
triangle of J'WJ and the 6 entries of J'We. The solver then adds the
odometry prior, solves the 6x6 system by LDL' and applies the step to the
pose.

We work in normalized image coordinates. The Jacobian rows leave out the
focal length, so the row unit needs only two multiplier levels and the four
rows of a track are summed within 12 cycles of its arrival. The focal length
comes back once per solve, when the step is converted to radians and
millimetres.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``cvo_refine``
     - the row unit, 20 product multipliers, 26 accumulators and the solver
   * - ``cvo_refine_rows``
     - track capture, residual memory read, ratio and row multipliers
   * - ``cvo_accumulator``
     - one sum with the weight and the sign of its product
   * - ``cvo_solver``
     - prior, scaling front end, register file, sequencer, pose update
   * - ``cvo_solver_divider``
     - normalized reciprocal, two quotient bits a cycle
   * - ``cvo_refine_saturate``
     - signed saturation

Columns 3 and 4 (translation x and y) hold the depth term on the u rows and
on the v rows only. One product of the depth term therefore serves the sums
of both columns, and their cross sum J3 J4 is always zero. That takes the
accumulation stage from 27 multipliers to 20 and from 27 accumulators to 26.
In the row unit one multiplier forms X/Z for the first two rows and then
(X - b)/Z for the third, which needs X/Z again from a holding register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - the unit's gated clock and the core reset, active low
   * - ``cfg``
     - in
     - ``config_t``
     - working configuration (``focal``, ``baseline`` are used)
   * - ``odo``
     - in
     - ``odometry_t``
     - the frame's odometry record
   * - ``pose_in``
     - in
     - ``pose_t``
     - pose of this iteration, held during the pass and the solve
   * - ``pass_start``
     - in
     - 1
     - clears the sums at the second edge after it, and comes at least one
       cycle before the first track of a pass
   * - ``in_valid``, ``in_index``
     - in
     - 1, 9
     - a track from lane 0, at most one every four cycles
   * - ``in_q``, ``in_inv_z``, ``in_error``
     - in
     - 3 x 20, 24, 4 x 16
     - q in 1/16 mm, min(2^24 - 1, floor(2^34 / Z)), residuals in 1/16 px
   * - ``res_rd_en``, ``res_rd_addr``
     - out
     - 1, 9
     - residual memory read, driven from flip-flops
   * - ``res_rd_data``
     - in
     - ``residual_t``
     - read data, valid exactly 2 cycles after ``res_rd_en``
   * - ``solve_start``
     - in
     - 1
     - starts the solve, at least 12 cycles after the last ``in_valid``
   * - ``update_enable``
     - in
     - 1
     - when low the solve runs in full and ``pose_out`` equals ``pose_in``.
       Held from ``solve_start`` to ``solve_done``.
   * - ``solve_done``
     - out
     - 1
     - one-cycle pulse 293 cycles after ``solve_start``
   * - ``pose_out``
     - out
     - ``pose_t``
     - updated pose, held from ``solve_done`` to the next ``solve_done``

The inputs of a track are taken in the cycle of ``in_valid`` and need not
be held. Counting that cycle as 0, the residual memory is read in cycle 1,
its weight arrives in cycle 3, the rows reach the product multipliers in
cycles 6 to 9 and are summed in cycles 9 to 12. The solver first reads the
sums one cycle after ``solve_start``. The solve always takes 293 cycles,
because every stall in it depends only on the program, never on the data.

Jacobian rows
-------------

All shifts are arithmetic and round towards minus infinity. sat12 clips to
the signed 12-bit range. From the lane's outputs:

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - meaning
   * - d
     - inv_z >> 9, 15 bits unsigned
     - 2^25 / Z
   * - x, y
     - sat12((X d) >> 15), sat12((Y d) >> 15)
     - X/Z and Y/Z in Q10
   * - x_b
     - sat12(((X - baseline) d) >> 15)
     - (X - b)/Z in Q10
   * - t
     - min(inv_z >> 11, 2047)
     - 2^23 / Z
   * - p(a, c)
     - sat12(((a c) >> 10) + c0), c0 = 1024 where the entry has + 1
     - product of two values, Q10

The rows are:

.. list-table::
   :header-rows: 1

   * - row
     - w0
     - w1
     - w2
     - dt0
     - dt1
     - dt2
   * - left u
     - -p(x, y)
     - p(x, x) + 1
     - -y
     - t
     - 0
     - -p(t, x)
   * - left v, right v
     - -(p(y, y) + 1)
     - p(x, y)
     - x
     - 0
     - t
     - -p(t, y)
   * - right u
     - -p(x_b, y)
     - p(x_b, x) + 1
     - -y
     - t
     - 0
     - -p(t, x_b)

Here "+ 1" is the 1024 added inside the saturation. The rotation columns are
derivatives of the normalized coordinate per radian in Q10, and the
translation columns are derivatives per 1/16 mm times 2^23. The hardware
keeps each entry as a 12-bit magnitude and applies the sign in the
accumulator (columns 0 and 5 are negative, column 2 on the u rows), so an
entry of -(-2048) never has to be formed.

Twelve bits are enough for a Jacobian. With 16-bit entries the refined
poses of the convergence check below differed from these by 0.002 degree
and 0.03 mm on average (0.004 degree and 0.11 mm at most), at 12,000 more
cells. Two limits follow from the width. A ratio clips at ``|X/Z| = 2``, which a
field of view under 126 degrees never reaches. The depth term clips for
points nearer than 256 mm, whose translation rows are then too small.

For every row with weight w (residual memory bits 17:16), each sum adds
w J_i J_j or w J_i e, where e is the row's residual (left u, left v, right u,
right v). A weight of 0 adds nothing, 2 adds the doubled product, and 3,
which the final pass never writes, counts as 2. The sums are ordered (0,0),
(0,1) to (0,5), (1,1) to (5,5), then J'We for columns 0 to 5. An entry
magnitude is at most 2^11 and a residual 2^15, so one row adds at most 2^27
and 2048 rows stay within 2^38. A normal-matrix product is at most 2^22,
so those sums stay within 2^34. The accumulators therefore keep 36 bits for
the normal matrix and 40 bits for the right-hand side, and the solver sees
every sum sign-extended to 48 bits.

Units of the normal equations
-----------------------------

Let f be ``focal`` and C = diag(2^10, 2^10, 2^10, 2^23, 2^23, 2^23). A
residual in 1/16 px changes by f J C^-1 s for a step s in true units (rad,
1/16 mm), so the system H y = g of the sums solves for y = f C^-1 s. One unit
of y is 2^10 / f rad of rotation (0.08 rad at the reset focal length) or
2^23 / f of 1/16 mm of translation (41 mm).

Odometry prior
--------------

The prior adds, for each unknown i with weight w_i (``w_rotation`` for
i < 3, ``w_translation`` otherwise) and target difference Delta_i:

* H_ii += w_i << 4
* g_i += (w_i (f Delta_i)) >> 20 for rotation and >> 19 for translation.

Delta is taken from the pose of this iteration and saturated to 16 bits:

* rotation: (0, sin, 0) - a, with a = ((R21 - R12) >> 1, (R02 - R20) >> 1,
  (R10 - R01) >> 1), in Q14,
* translation: (tx, ty, tz) - t, in 1/16 mm.

This is the cost 2^4 w (y - y_target)^2 with y_target = f C^-1 Delta, in the
same units as the image cost, which is the sum of w e^2 over the rows. In
true units the prior's information is w f^2 2^-42 per (1/16 mm)^2 and
w f^2 2^-16 per rad^2. For a residual noise of sigma_e (1/16 px at weight 1)
and a wheel noise of sigma_t (1/16 mm) the matching weight is

  w_translation = 2^42 sigma_e^2 / (f^2 sigma_t^2).

At the reset focal length and sigma_e = 2.4 (0.15 px), w_translation = 1
stands for about 25 mm and 65535 for about 0.1 mm. A rotation weight of 1
stands for about 2.7 degrees and 65535 for about 0.01 degrees.

Scaling
-------

H and g are turned into a 32-bit system whose diagonal lies in [2^28, 2^30)
by a power of two per unknown:

* n_i = bit length of H_ii (0 for 0), k_i = (n_i - 29) >> 1, from -15 to 3,
* A_ij = sat32(H_ij >> (k_i + k_j)), a left shift for a negative sum,
* b_i = sat32(g_i >> k_i).

Then A x' = b gives x' = 2^k y, so no scaling is undone inside the solve.

Factorization and pivot floor
-----------------------------

A is factored as L D L' with the right-hand side carried as a seventh row.
T holds L D column by column in place of A, and row 6 holds b and then y.
L is kept in Q23, z = D^-1 y and x' in Q16. For each column j from 0 to 5:

1. For rows i = j to 6 (j > 0): T_ij = sat32(((T_ij << s) - sum over k < j
   of L_ik T_jk) >> s), with s = 23, and s = 16 for row 6.
2. The pivot D_j = max(T_jj, 2^16). The floor lies 12 to 14 bits below a
   scaled diagonal, so a singular or empty system never divides by zero and
   an unobserved direction gets a step of 0.
3. With e_j = 31 - bit length(D_j) and m = D_j << e_j in [2^30, 2^31), the
   divider forms R_j = floor((2^54 - 1) / m), 24 bits.
4. For rows i = j + 1 to 5: L_ij = sat32((T_ij R_j) >> (31 - e_j)). For row
   6: z_j = sat32((T_6j R_j) >> (38 - e_j)).

Back substitution runs from x'_5 = z_5 down to i = 0:
x'_i = sat32(((z_i << 23) - sum over k > i of L_ki x'_k) >> 23).

Step and update
---------------

With f' = max(f, 1), e_f = 16 - bit length(f') and F = floor((2^39 - 1) /
(f' << e_f)), the step of unknown i is

* c_i = e_f - k_i - 15 for rotation and e_f - k_i - 24 for translation,
* u_i = min(max(c_i, 0), 7), v_i = max(-c_i, 0),
* step_i = sat32((x'_i (F << u_i)) >> v_i).

The rotation step W is in 2^-30 rad, the translation step in 1/256 of
1/16 mm. Note that c_i above 7 is clipped to 7. That needs k_i below
e_f - 22, so a focal length below 256 (16 px) together with an almost
empty diagonal, and no camera of the rover comes near it.

With [W]x the cross-product matrix of W, the pose is updated to

* R_ij = sat16(((R_ij << 30) + 2^29 + sum over k of [W]x_ik R_kj) >> 30),
* t_i = sat20(((t_i << 30) + 2^29 + sum over k of [W]x_ik t_k + (dt_i << 22))
  >> 30).

The update is first order, so R is not made orthonormal again. Each
iteration scales it by about ``1 + |w|^2 / 2``, which stays below one Q1.14 step
for rotations under 0.01 rad.

Solver sequence
---------------

The front end reads the six diagonals with the prior added (cycles 1 to 6)
and forms the exponents k_i one cycle later. It then walks the 27 entries
column by column, A then b, writing one scaled entry a cycle into the
register file (cycles 18 to 44). The sequencer starts at the same time and
issues, in program order:

.. list-table::
   :header-rows: 1

   * - step
     - terms
   * - prior: f Delta_i, then w_i (f Delta_i)
     - 12
   * - per column j: T ops for rows j to 6, then the reciprocal, then the
       L ops for rows j + 1 to 6
     - 91 and 6 divisions
   * - reciprocal of f
     - 1 division
   * - back substitution
     - 20
   * - step scaling
     - 6
   * - update of R and t
     - 39

Each operation issues one term a cycle into the 32 x 32 multiplier. The
first term of a sum brings its starting value (such as T_ij << 23) through
the multiplier. A 68-bit accumulator takes the product three cycles later,
and the result is shifted, saturated and written back one cycle after that.
A pending bit per register stalls any term whose operand is still in
flight, so a dependent term issues 6 cycles after the term it waits for. A
division takes 14 cycles and runs beside the multiplier. The chain through
the six pivots sets the length, 293 cycles against the 320 of
``SOLVE_CYCLES``.

The register file holds 33 words of 32 bits, with one read port per
multiplier operand and one write port. A word is reused once its first
value is dead:

.. list-table::
   :header-rows: 1

   * - words
     - first
     - then
   * - 0 to 14
     - A, then T, below the diagonal
     - L_31, L_42, L_52 and L_53 in the words of T_10, T_20, T_21 and T_30,
       and the updated R and t in words 0 to 11
   * - 15 to 20
     - the prior's right-hand side
     - b, y, z, x and the scaled step
   * - 21 to 26
     - diagonal j of A, then of T
     - L_j+1,j (j < 5)
   * - 27 to 32
     - f Delta_i
     - L_20, L_30, L_40, L_50, L_41 and L_51

Row j of T is last read by the T terms of column j and diagonal j by its
reciprocal, and both come before the L terms of column j. No term reads
y_j after z_j is formed, and the pose update comes after back substitution
has read L. The second operand reads only words 0 to 20, so its
multiplexer is 21 words wide.

The front end and the sequencer share the write port. A result is written
5 cycles after its term issues. The prior's 12 terms issue in cycles 1 to
12 and are written by cycle 17, before the walk's first write, and the walk
adds the prior's right-hand side from row 6 as it reaches b. No other term
that writes a register issues in cycles 13 to 39. That holds back the first
L term of column 0, which sets the 293 cycles.

The walk and the write-back saturate without a wide shifter. A value with
n bits below its sign, shifted right by s (left for a negative s), fits in
w bits exactly when n - s <= w - 1, so only the low 32 bits are shifted and
the sign picks the limit otherwise. The write-back does this for 32 bits,
and for 16 and 20 bits when it writes R and t.

The sequencer reads the latest reciprocal from the divider's result
registers, because every term that reads a pivot's reciprocal issues
before the next division starts, and the reciprocal of f comes last. The
divider does not shift the divisor. floor((2^54 - 1) / m) equals
floor((2^(54 - e) - 1) / D) for m = D << e, so we divide D itself,
starting from a remainder of all ones below the leading one of D.

With ``update_enable`` low the step terms of the update are multiplied by
zero, so the rounded update returns ``pose_in`` unchanged and ``pose_out``
is loaded from the register file in either case.

Clock gating
------------

The unit's root gate is open through every refinement pass and solve, but
the sums change only with a weighted row, which needs an inlier, the
solver's register file only during a solve, and the updated pose once a
solve. Each takes a leaf gate, a ``cvo_clock_gate`` in the RTL, whose test
enable the RTL ties low and the scan step joins to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_sum_gate``
     - the 26 sums
     - a weighted row (``valid``), the clear, or reset
   * - ``u_solver.u_registers_gate``
     - the register file
     - the write enable of its one write port
   * - ``u_solver.u_pose_gate``
     - ``pose_out``
     - the end of the drain (``finished``), or reset

The sums are cleared one cycle after ``pass_start``, from a register of the
unit. The gate's enable then comes from local registers alone. The delay
also keeps the clear in the unit bench, which drives ``pass_start`` at a
rising edge: Verilator runs a flop on a gated clock after the assignments
that a bench makes at the same edge, so a clear taken straight from the port
was missed there. The first row of a pass is summed in cycle 9 of its track,
so the later clear loses nothing. The gate of the sums is open in reset, as
the root gates are, because the sums have an asynchronous reset, and so is that of the pose.

The multipliers and the row unit's stages have no gate. In a pass the row
unit forms a row in every cycle, four rows a track, so their operands change
in every cycle of a track and none is held apart.

Results
-------

The unit bench (``scripts/unit_refine.sh``) generates its vectors from the
reference model and compares the 27 sums, one cycle after ``solve_start``,
and ``pose_out`` at ``solve_done`` bit for bit. Every pass raises
``solve_start`` exactly 12 cycles after its last track, which the bench
checks, so the sums are compared at the earliest moment the interface
allows. The residual memory model returns data only in the cycle it is due
and all ones otherwise, and the track inputs carry random values between
tracks.

.. list-table::
   :header-rows: 1

   * - passes
     - content
   * - 72
     - 24 synthetic scenes of 16 to 512 tracks, three iterations each, the
       pose carried from one iteration to the next
   * - 160
     - random tracks, poses and odometry, including focal lengths of 0, 1
       and 65535, full-scale coordinates and residuals, and ``update_enable``
       low in one pass of six
   * - 24
     - all weights zero with and without prior, one track repeated 40
       times, one to three tracks without prior, 512 full-scale tracks at
       weight 2, suppressed update, largest prior weights and a saturated
       pose, points on the optical axis

All 256 passes match at seeds 1, 2 and 3, and every solve takes 293
cycles. 40 of the passes at seed 1 clamp at least one pivot to the floor.
The bench was seen to fail on purpose-made faults, and the script then
exits with status 1:

* the model's offset 1024 changed to 1025 (2,645 mismatching sums and poses),
* the model's pivot floor halved (27 mismatching poses),
* the row pipeline one cycle later in the RTL,
* ``solve_start`` 11 cycles after the last track,
* the model's translation step halved, which the convergence check rejects
  with 5.2 mm of mean error after three iterations.

Two assertions in the solver check its fixed schedule: the front end and
the sequencer never write a register in the same cycle, and the prior's
right-hand side is written when the walk reaches it. The first fired with
the walk started 8 cycles early, the second with the hold on register terms
widened to cycles 5 to 39, which delays the prior's terms.

Outside the unit script we also simulated the synthesized netlist with the
kit's cell models on the first 40 passes of seed 1. Its poses and its solve
length of 281 cycles matched the RTL of that time, before the solver was
reduced to one write port. The netlist of the present solver has not been
simulated. The sums were not compared there, because the netlist has no
hierarchy to reach them.

Convergence was checked on 20 synthetic scenes of 200 tracks with 0.15 px
noise and 10% false matches, starting 1 degree and 40 mm from the true
motion, with the scene's odometry at weight 64:

.. list-table::
   :header-rows: 1

   * - iteration
     - rotation error, mean and largest
     - translation error, mean and largest
   * - start
     - 0.95, 1.47 degrees
     - 40.8, 52.0 mm
   * - 1
     - 0.026, 0.068 degrees
     - 1.50, 4.44 mm
   * - 2
     - 0.023, 0.072 degrees
     - 1.05, 3.61 mm
   * - 3
     - 0.023, 0.072 degrees
     - 1.04, 3.61 mm

The remaining error is the noise of the data. For comparison we ran, once
and outside the unit script, a double-precision Gauss-Newton on the same
tracks without prior for 10 iterations. It reaches 0.022 degree and 1.05 mm
on average, against 0.023 degree and 1.04 mm for the model without prior.
The unit script repeats the check above and fails when the largest rotation
error after three iterations exceeds 0.1 degree or the mean translation
error exceeds 2 mm.

Size and timing
---------------

A trial synthesis at slow_1p08V_125C gives:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - registers
   * - row unit
     - 6,133
     - 805
   * - 20 multipliers and 26 accumulators
     - about 22,350
     - about 2,670
   * - solver
     - 18,313
     - 2,066
   * - ``cvo_refine``
     - 46,714
     - 5,537

The solver's figures include its divider and come from a synthesis of
``cvo_refine`` that keeps the solver's hierarchy and every register.
``cvo_refine`` itself is synthesized flat.

Every path meets 7.8125 ns by the synthesis estimate. With a 6.0 ns clock
the unit misses by 0.24 ns, on the path from a row entry's offset and
saturation into the first partial products of the product multipliers. That
path has no register to spare, because the four rows must be summed within
12 cycles, so it keeps about 1.5 ns of margin and every other stage more.

The unit is 1.6 times the 30,000 cells of the plan. The 20 products and 26
sums a cycle take about 22,000 cells and the solver about 18,300, of which
the 32 x 32 multiplier alone takes about 4,600. A solver datapath of 24
instead of 32 bits would be smaller, but in the convergence check it moved
the refined poses by 0.19 mm and 0.006 degree on average, a fifth of the
noise, so we kept 32 bits.
