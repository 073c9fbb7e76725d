Cherbourg-VO specification
==========================

Cherbourg-VO estimates the rover's motion between two stereo frames. Each
frame brings up to 512 matched tracks and one wheel odometry record. The block
triangulates the previous frame's points, scores random three-point motion
hypotheses against every track, refines the best one by Gauss-Newton with the
odometry as a prior, and sends the pose and the wheel slip out as eight 32-bit
words. It is one flat level, ``cherbourg_vo``, on IHP SG13G2 with the core
clock at 128 MHz (mode ``func``) or, from release 3.0, at 144 MHz (mode
``func_144``). The schedule counts core cycles and is the same at both
clocks; only the times it takes scale with the period.

The ports, the register map, the odometry beats and the result words are in
the interface specification, Cherbourg-VO interface. This document describes
how the block works inside, with every constant that the reference model and
the testbench need.

Number formats
--------------

Every quantity is an integer in a fixed unit. Shifts are arithmetic, so a
right shift rounds towards minus infinity. Saturation clips to the range of
the destination.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - unit
   * - image coordinate (u, v)
     - signed 16
     - 1/16 pixel, relative to the principal point of the rectified pair
   * - point coordinate (x, y, z), translation
     - signed 20
     - 1/16 mm, camera frame of the left camera (x right, y down, z forward)
   * - rotation matrix entry
     - signed 16
     - Q1.14 (16384 is 1.0)
   * - focal length ``focal``
     - unsigned 16
     - 1/16 pixel
   * - baseline ``baseline``
     - unsigned 16
     - 1/16 mm
   * - inverse depth ``inv_z``
     - unsigned 24
     - min(2^24 - 1, floor(2^34 / z)) for z in 1/16 mm
   * - residual
     - signed 16
     - 1/16 pixel, measured minus predicted

A pose or hypothesis is a rotation R and a translation t with q = R p + t,
where p is a point of the previous frame and q the same point in the current
frame. R is stored row by row, ``r[0]`` = R00 to ``r[8]`` = R22.

Memories
--------

Every array is built from the 512x32 single-port SRAM of the kit, each behind
the wrapper ``cvo_sram``. The design has eleven macros.

.. list-table::
   :header-rows: 1

   * - array
     - macros
     - word
   * - track memory, 2 banks of 512 x 128
     - 8, bank 0 and 1, slice 0 to 3
     - slice 0 previous left (u in bits 15:0, v in 31:16), slice 1 previous
       right, slice 2 current left, slice 3 current right
   * - point memory, 512 x 64
     - 2, slice 0 bits 31:0, slice 1 bits 63:32
     - x in bits 19:0, y in 39:20, z in 59:40, valid in bit 60, bits 63:61 zero
   * - residual memory, 512 x 32
     - 1
     - residual sum in bits 15:0, weight in 17:16, frame number in 25:18,
       inlier flag in 31, others zero

A track record from the stream is written at the track's index into the fill
bank. Index i is the i-th record of the frame, counted from 0.

Reads follow the broadcast register chain. The address register is edge 0,
the macro latches the address at edge 1, the capture register at each
macro's output takes the data at edge 2, the bank select and broadcast
registers at edge 3, and each consumer's operand register at edge 4. A
consumer that requests a read in cycle c (so that the address register takes
it at the end of c) sees the data at its input port in cycle c + 4, which is
``READ_LATENCY`` in ``cvo_pkg``.

Memory slots
^^^^^^^^^^^^

The cycles of each single-port macro are shared by a fixed plan, counted from
the start of each phase. Every phase and pass has an even length.

.. list-table::
   :header-rows: 1

   * - phase
     - track memory, run bank
     - point memory
     - residual memory
   * - triangulation
     - slices 0 and 1, one read a cycle
     - one write a cycle
     - idle
   * - first hypotheses
     - hypothesis unit, odd cycles
     - hypothesis unit, odd cycles
     - idle
   * - scoring pass
     - broadcast on even cycles, hypothesis unit on odd cycles
     - the same
     - idle
   * - final pass
     - broadcast on even cycles
     - the same
     - written by lane 0
   * - refinement pass
     - broadcast every fourth cycle
     - the same
     - read by the refinement

The fill bank is written by the input unit in any cycle. The register port
reads the residual memory in cycles that this plan leaves free, as
`Residual window`_ describes.

Frame schedule
--------------

A frame starts one cycle after the latest of three events: the last track
record of the frame is accepted, its paired odometry record is accepted, and
the previous frame's eighth result word is accepted. At that start the track
banks swap, the odometry records swap, the frame's track count N is taken,
and a pending configuration commit is copied into the working set.

The schedule depends only on N, the hypothesis count H, the Gauss-Newton
iteration count G and the lane count L. With P = ceil(H / L) passes and
S = max(2N, L x ``HYP_CYCLES``) cycles a pass, the phases are as below. The
last column is the workload at the block's one lane, where each of the 32
passes takes 2N = 1,024 cycles.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - N = 512, H = 32, G = 3, L = 1
   * - triangulation
     - N + ``TRI_DEPTH`` (40)
     - 552
   * - first hypotheses
     - L x ``HYP_CYCLES`` (192)
     - 192
   * - scoring passes
     - P x S + ``LANE_DEPTH`` (64)
     - 32,832
   * - best hypothesis and final pass
     - ``BEST_CYCLES`` (8) + 2N + ``LANE_DEPTH``
     - 1,096
   * - refinement
     - G x (4N + ``REFINE_DEPTH`` (64) + ``SOLVE_CYCLES`` (320))
     - 7,296
   * - results
     - ``RESULT_CYCLES`` (9)
     - 9
   * - frame
     - F, the sum
     - 41,977

F counts from the clock edge at which the frame starts to the edge at which
the eighth result word is accepted, with ``res_ready`` held high. Back
pressure on the result stream lengthens only the results phase. The
constants are in ``cvo_pkg`` and in the reference model, and a unit whose
pipeline is shorter than its constant waits out the difference.

Units
-----

Input unit
^^^^^^^^^^

The input unit writes each accepted track record into the fill bank at the
next index and counts the records. Records after the 512th of a frame are
accepted and discarded, so N is at most 512. The record with ``trk_last`` set
closes the frame, and its ``trk_frame`` is the frame's number.

An odometry record is two beats. Beat 0 carries the translation and the frame
number and beat 1 the rotation and the information weights, as the interface
specification gives. ``odo_last`` must be set on beat 1. A record that ends on
another beat is dropped and counted as a dropped odometry record.

Pairing by frame number
^^^^^^^^^^^^^^^^^^^^^^^

Frames are paired by number, not by order. When the fill bank holds a closed
track frame with number ft and the fill-side odometry buffer holds a record
with number fo, the input unit compares them in the next cycle:

* ft = fo: the pair is ready and starts as soon as the previous frame ends.
* (ft - fo) mod 256 in 1 to 127: the odometry record is older. It is dropped
  and counted, and ``odo_ready`` rises for the next record.
* (ft - fo) mod 256 in 128 to 255: the track frame is older. It is dropped
  and counted, and ``trk_ready`` rises for the next frame.

While the fill bank holds a closed frame, ``trk_ready`` is low. While the
fill-side odometry buffer holds a whole record, ``odo_ready`` is low.

Every drop, of a track frame, an older odometry record or a malformed one,
is counted in its field of ``DROPPED``, and ``STATUS`` bit 4 is set from the
next cycle on. The fields stop at 0xFFFF, and a write to ``DROPPED`` clears
the bit, as the interface specification gives in its section Drop counters.
Releases before 2.1 let the fields wrap and have no such bit.

Triangulation pipeline
^^^^^^^^^^^^^^^^^^^^^^

The pipeline reads one track a cycle from slices 0 and 1 of the run bank and
writes one point a cycle into the point memory. From the previous left pixel
(uL, vL) and the previous right pixel (uR, vR) with disparity d = uL - uR:

* the point is valid when d > 0 and no coordinate saturates,
* z = focal x baseline / d, x = uL x baseline / d, y = vL x baseline / d.

The exact integer steps are those of ``model/triangulate.py`` and are given
in `Arithmetic of the units`_.

Hypothesis unit
^^^^^^^^^^^^^^^

The hypothesis unit is a sequencer over a small shared datapath with a
pipelined multiplier, an adder, and a divider and square root unit. For
hypothesis h it draws three track indices from a 32-bit Galois LFSR, reads
the three points and the three current pixel pairs on odd cycles,
triangulates the current pairs, and solves the rigid motion that takes the
first triangle onto the second.

The LFSR is loaded from the working ``seed`` at each frame start (a seed of 0
is taken as 1). Each draw steps it once and takes index = (s[31:16] x N) >>
16, where s is the state after the step. The step shifts right and, when the
bit shifted out is 1, XORs the polynomial 0x80200003 into the state.
Hypothesis h uses draws 3h, 3h + 1 and 3h + 2.

A hypothesis is empty (``valid`` = 0) when two indices repeat, when a point
or current pair is invalid, or when the triangle is degenerate. An empty
hypothesis scores zero inliers. Every hypothesis takes exactly
``HYP_CYCLES`` cycles.

The first L hypotheses are computed before the first pass. During pass p the
unit computes hypotheses (p + 1) L to (p + 2) L - 1, which lane (h mod L)
takes into its second hypothesis buffer. A hypothesis number h >= H is
loaded as empty.

Scoring lanes
^^^^^^^^^^^^^

Each lane holds one hypothesis and takes the broadcast track stream, one
track every two cycles. For a track with stored point p and current pixels
(uL, vL, uR, vR), the lane transforms q = R p + t, forms ``inv_z`` from q_z,
projects q through the stereo model, and forms the residuals of the four
measured coordinates. The predicted right v equals the predicted left v. The
track is an inlier when the point and hypothesis are valid, q_z is at least
1024 (64 mm), and the sum of the absolute residuals is below ``threshold``.
The weight is 2 for a sum at most ``threshold`` / 2, 1 for other inliers and
0 for outliers.

A lane switches to its second hypothesis buffer at the first track of a
pass, marked in the stream, and reports its inlier count when the pass's
last track leaves its pipeline.

Best hypothesis and final pass
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The best hypothesis has the most inliers. A tie goes to the lower hypothesis
number. In the final pass lane 0 scores the best hypothesis again and writes
each track's residual word into the residual memory at the track's index.
The word is formed from the scoring of that track:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
     - read by
   * - 15:0
     - residual sum
     - abs(e_uL) + abs(e_vL) + abs(e_uR) + abs(e_vR), saturated to 65,535
     - the residual window
   * - 17:16
     - weight
     - 2, 1 or 0 as the scoring lanes give
     - the refinement, in every refinement pass, and the residual window
   * - 25:18
     - frame number
     - the running frame's number, as ``trk_frame`` gave it
     - the residual window
   * - 30:26
     - none
     - 0
     - nothing
   * - 31
     - inlier flag
     - 1 for an inlier, so always equal to (weight != 0)
     - the residual window

The inlier test and the weight use the sum before saturation. The lane
forms bits 31 and 17:0, and the top adds the frame number as the word goes
to the macro.

Refinement and solver
^^^^^^^^^^^^^^^^^^^^^

Each Gauss-Newton iteration makes one refinement pass and one solve. In the
pass lane 0 holds the current pose, starting from the best hypothesis, and
hands the refinement each track's transformed point, ``inv_z`` and four
residuals. The refinement reads the track's weight from the residual memory
and forms one Jacobian row a cycle (left u, left v, right u, right v) over the
six pose parameters (rotation w, translation dt). Each of the 27
accumulators (21 of the normal matrix, 6 of the right-hand side) adds one
weighted product into its 48-bit sum every cycle.

The solver adds the odometry prior, clamps any pivot below a floor, solves
the 6x6 system, and updates R to (I + [w]x) R and t to (I + [w]x) t + dt.
The exact steps are those of ``model/refine.py``.

When the best hypothesis has fewer inliers than the working ``min_inliers``
(taken as 3 when set lower), every phase still runs for its fixed length,
the update is suppressed, and the frame reports the odometry pose with
status bit 0 clear.

Results
^^^^^^^

Eight words leave per frame, as the interface specification gives. Slip is
the sum of the absolute differences between the best hypothesis's
translation, taken before refinement, and the wheel translation, saturated to
16 bits. It uses the images only, so a wheel prior in the refinement cannot
pull it towards the wheels.

Residual window
^^^^^^^^^^^^^^^

The register port reads the residual memory at 0x1000 + 4i, as the
interface specification gives. The frame never waits for it, so F and the
slot plan above are unchanged. A window read is taken by the register unit
in its access cycle and then waits for an issue cycle, the first later cycle
in which both of these hold:

* the frame is not in its final pass, and
* the refinement does not drive its read enable (``res_rd_en``) to the
  macro.

In the issue cycle the macro gets the window's index and a read enable. The
frame's own requests keep their order in front of it: a write of the final
pass first, then a read of the refinement, then the window. The macro takes
the address at the edge that ends the issue cycle, the capture register at
its output takes the word at the next edge, and the register unit loads the
read data and raises its acknowledge at the edge after that. The memory
read clock gate is opened for the capture edge, because it is closed between
frames.

The whole final pass is excluded, although its writes use only every second
cycle, so that a read returns words of one final pass only, the latest one
that has ended. The refinement needs only its read cycle excluded. For a
track that lane 0 hands over in cycle t, ``cvo_refine_rows`` drives the read
enable in cycle t + 1, the macro output holds the word from cycle t + 2, the
capture register from cycle t + 3, and the row unit takes the weight at the
edge that ends cycle t + 3. A window read issued in cycle c changes the
capture register at the edge that ends cycle c + 1. For c <= t the
refinement's own read at the end of cycle t + 1 replaces the macro output
before its capture edge. For c >= t + 2 the change comes no earlier than the
edge that takes the weight, and that edge still takes the old value. Only
c = t + 1 would corrupt the weight, and that is the cycle in which the
refinement reads.

Counted from the access cycle to the first cycle with the acknowledge high,
a window read takes i - a + 3 cycles for an access in cycle a and an issue
in cycle i. With the memory free, i = a + 1 and the read takes 4 cycles. In
a refinement pass the refinement reads in one cycle of four, so the read
takes 4 or 5 cycles. The longest wait comes with the access in the last
cycle before the final pass. The pass lasts 2N + ``LANE_DEPTH`` cycles, so
i = a + 1 + 2N + 64 and the read takes 2N + 68 cycles. At N = 512 that is
1,092 core cycles, or 8.53 us at 7.8125 ns. The first cycle after the final
pass is always free, since the refinement's first read comes only after the
broadcast and lane 0's pipeline, about 40 cycles into its pass.

The handshake adds the crossing both ways, so ``reg_ack`` follows
``reg_req`` after about four ``hk_clk`` cycles plus the wait beyond the
register access's one cycle. At the worst that is about 100 ns plus 1,091
core cycles, about 8.6 us. The testbench prints the worst wait that it
measured, from the access cycle to the first cycle with the acknowledge high,
as ``FIGURE window_wait_cycles``. It must not exceed 2N + 68 for the largest
N of the run.

``WINDOW`` takes N and counts the pass at the edge that ends the first cycle
after each final pass, which is the earliest issue edge of a read that
returns words of that pass. A read of ``WINDOW`` performed after a window
read therefore counts the pass that the word came from.

Lane count
----------

The lane count ``LANES`` is the block's sizing parameter. The first
synthesis at full size gave 111,978 cells at one lane, 140,099 at two and
197,491 at four, so the block is built with one lane, the count nearest the
planned 105,000 cells. The frame schedule above is therefore given at one
lane. Four lanes would take the same workload in 17,977 cycles. The cell
counts are in the run record Synthesis at full size and the lane count,
section Lane count.

Floorplan and clocking
----------------------

The floorplan, the power grid and the clock tree as built, with their sizes
derived, are in Floorplan, power grid and clock tree. In short, the outline
is a 3:2 rectangle at 62% utilization, ten SRAMs stand in two rows along the
north and south edges with both banks of a slice side by side, the residual
memory stands at the east end of the middle band, and data flows west to
east.

The block's edge is that of release 1.1, which kept the edge of release 1.0,
so that the processor top can take a new release in place of 1.1 with new
timing views alone. The edge is the ports, the pin shapes and places, the
outline, and the macro places and orientations. ``flow/edge_release_1.1.txt``
holds it as read from release 1.1's routed DEF. The floorplan takes every
signal pin's layer, shape and place from that summary and stops on a port
that the netlist or the summary lacks, and ``make edge-check`` compares each
layout with it. A release that moves its edge on purpose needs a new summary.

Each unit has its own root clock gate in the top, driven by the frame
control's phase enables. The frame control itself and the register logic
have gates too, so between frames only the clock trunk, the input unit's
stream logic, the register port's request synchronizer, acknowledge and
window control, the reset synchronizers and the macros' clock pins are
clocked. A window read between frames opens the register unit's gate for
its four cycles and the memory read gate for one edge.

Below the root gates, every group of eight or more registers that holds in
most cycles of its unit has a leaf gate, as Top level, frame control and
memories lists in its section Leaf gates. The layout takes only the top's
own gates as root gates and keeps them near the clock pin, and it places
each leaf gate at the centre of its registers.

Spare cells
^^^^^^^^^^^

Groups of spare cells stand on a regular grid over the standard-cell rows,
so that a later fix can be made in the metal layers alone. The grid pitch is
312 sites by 40 rows (149.76 x 151.2 um), and its points lie half a pitch in
from the core's lower left corner. A group whose place falls in a macro halo
or off the rows moves along its row or column by at most 75 um, half a
pitch, and a point with no free place within that gets no group. Every cell
of the block must have a group within 100 um, as Floorplan, power grid and
clock tree derives in its section Spare cells.

Each group holds eleven cells in two rows, listed from west to east.

.. list-table::
   :header-rows: 1

   * - row
     - cells
   * - lower
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``
   * - upper
     - two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``

A spare cell is named ``spare_<column>_<row>_<kind>_<n>``. The column and
row count grid points from the south-west corner, the kind is the cell's
name without ``sg13g2_``, and n counts the cells of one kind in the group
from 0. For example, ``spare_3_5_nand2_1_1`` is the second NAND2 of the
group at column 3, row 5. The flow and the checks find the spare cells by
the prefix ``spare_``, which no other instance may carry.

Every input of a spare cell is tied low, the flop's clock, data, scan data
and scan enable included, and the flop's ``RESET_B`` is tied high. The tie
cells of the spare inputs are shared among spare cells only, so a fix that
takes a spare never rewires a net of the working logic. Every output is
left open.

The floorplan stage places the groups and fixes them, before the scan swap
and global placement, and marks them dont_touch so that no repair removes a
cell with an open output. The scan swap and the stitch leave the spare flops
out, so no spare flop stands on a scan chain. The scan and floorplan checks
hold the spare cells to their tied pins instead, and the functional-ECO
stage leaves them alone.

Arithmetic of the units
-----------------------

The reference model in model/ is the exact definition of every unit's
arithmetic. Each unit's steps, widths, shifts and timing are in its own
note: Hypothesis unit; Scoring lane and triangulation pipeline; Refinement
and solver; Input, register port and results; and Top level, frame control
and memories.

Front ends
^^^^^^^^^^

The Yosys front end of the sign-off checks sign-extends a bit-select or
part-select of an element of a packed array of a signed type, or of a signed
struct member, where the standard takes it as unsigned. The RTL widens such
selects only through a concatenation or an explicit cast, so that every
front end reads it alike.

Limitations
-----------

The residual window shows only the latest final pass that has ended. The
words of frame k can be read from the end of its final pass until the next
frame's final pass begins, which with frames back to back is
F - (2N + 64) cycles, about 319 us on the workload. A sweep of N words takes
N register reads of about eight ``hk_clk`` cycles each, about 100 us at
N = 512, so it fits when it starts soon after ``WINDOW`` changes. The
processor must compare ``WINDOW`` before and after the sweep, or the frame
number in each word, to see a sweep that met a final pass. A core reset
clears the count in ``WINDOW``, so equal counts prove nothing for a sweep
that a core reset may have met, and such a sweep is repeated.

A window read that meets a final pass holds the register port for up to
2N + 68 core cycles, and every access behind it waits as long.

Each field of ``DROPPED`` counts at most 65,535 drops since the core reset.
Beyond that it stays at 0xFFFF, and only ``STATUS`` bit 4 shows that more
drops came.

Nothing clears the residual memory. Its words are undefined after power-up
until the first final pass, and a frame of N tracks leaves the words at
index N and above as an earlier frame wrote them. Bits 30:26 are written 0
and read as 0 without being captured.
