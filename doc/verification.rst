Cherbourg-VO verification
=========================

We check the block against a bit-exact reference model written in Python. The
model runs whole frames built from synthetic stereo scenes and writes each
frame's track records, odometry record, expected result words and cycle count
into a library of test cases. The top-level testbench reads those cases,
sends them through the block's ports in several traffic patterns, and
compares every result word bit for bit and the length of every frame in
cycles.

Reference model
---------------

``model/frame.py`` runs one frame by composing the unit models
(``triangulate``, ``lane``, ``hypothesis``, ``refine`` and ``results``). It
follows the specification step by step:

#. The first 512 records of the frame are triangulated into points. Later
   records are ignored, so N is at most 512.
#. The LFSR is loaded from the working seed, and hypothesis h is built from
   draws 3h, 3h + 1 and 3h + 2 scaled to N. Hypotheses numbered H and above
   are empty and can never be the best, so the model does not build them.
#. Every hypothesis is scored on every track. An empty one scores zero.
#. The best hypothesis has the most inliers, and a tie goes to the lower
   number.
#. The final pass scores the best hypothesis again, and the weights come from
   its residual words.
#. Each of the G iterations scores every track at the current pose,
   accumulates the 27 sums and solves. The pose is updated only when the best
   count reaches max(3, ``min_inliers``).
#. The eight result words are packed as the interface specification gives.

``run_frame(records, odo, cfg)`` returns the eight words and the frame length
F, and ``schedule(n, h, g, lanes)`` gives F alone. ``clamp_config`` turns
staging values into the working set with the clamping of the register map.

The model also gives what the residual window shows. ``run_frame`` puts the
final pass's words into its trace as ``residual_words``, each with the
frame's number in bits 25:18. ``ResidualWindow`` holds the 512 words of the
memory and the ``WINDOW`` register: a final pass of N tracks overwrites
words 0 to N - 1 and leaves the rest as they were, sets N and counts the
pass, and a core reset clears the register but not the words. A word that
no final pass has written since power-up is undefined. ``phase_starts``
gives the cycle at which each phase of the frame schedule begins, counted
from the frame start, so that the testbench can aim a read at a phase.
None of this changes a result word.

``model/scene.py`` makes the scenes. Points lie 1.5 m to 8 m in front of the
left camera and project inside a 1200 x 800 pixel image in both frames. The
rover turns by up to 2 degrees and drives 80 mm to 250 mm between frames,
with small pitch, roll and sideways motion. Pixels get Gaussian noise of
0.15 pixel, and a chosen fraction of tracks get the current pixels of an
unrelated point. The wheel record reports the true translation with 2 mm of
noise and the true heading, with information weights of 4 (translation) and
16 (rotation). A slipping frame adds a forward distance that the images do
not show. With these weights the prior is weak next to a few hundred
inliers, so the refined pose follows the images.

A few scenes leave these ranges on purpose. A layered scene mixes a near
layer with a far one, and ``make_carry_tracks`` moves each track's previous
left v and disparity by at most 12/16 pixel so that the triangulation's y
product needs the carry out of its lowest 8-bit digit (the low 16 bits of
vL x quotient below 256 while bit 8 of vL x (quotient mod 256) is set).
About half of the tracks find such a move.

The model's own checks are in ``model/test_model.py``. They cover the frame
schedule (41,977 cycles at N = 512, H = 32, G = 3 and the block's one lane,
as the specification gives, and 17,977 cycles at four lanes, checked phase
by phase), the first LFSR states from seed 1, the clamping of the
configuration, the rule that only the first 512 records count, the odometry
pose for frames of 1 to 3 tracks, the best-hypothesis rule, convergence of
the refinement to within 1 mm and 0.001 of the true motion on a clean scene,
the slip of a slipping frame, the residual words of a frame (frame number,
zero bits 30:26, the flag equal to a non-zero weight), the window's memory
across passes of different N and a core reset, the phase starts of the
workload, and that the committed cases match their generator. They run with ``python3 -m pytest model/test_model.py``, or with
``python3 model/test_model.py`` where pytest is not installed.

Test cases
----------

Frames are independent, since a frame's result depends only on its records,
its odometry record and the working configuration. The cases in
``tests/cases`` are therefore a library of frames, and the testbench composes
its runs from them. ``python3 model/make_cases.py`` writes them again, which
is needed whenever a unit model changes. The last model check fails until
that has been done.

Each case is a folder of hex files that ``$readmemh`` reads. The first line
of each file names the generator.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - bits
   * - ``config.hex``
     - staging register write
     - 47:32 address, 31:0 data. A ``COMMIT`` write follows them.
   * - ``tracks.hex``
     - track record
     - 136 ``trk_last``, 135:128 frame number, 127:0 record
   * - ``odometry.hex``
     - odometry beat, in stream order
     - 64 ``odo_last``, 63:0 beat
   * - ``frames.hex``
     - track frame
     - 96 frame gives results, 95:64 F, 63:32 first line in ``tracks.hex``,
       31:16 record count, 7:0 frame number
   * - ``expected.hex``
     - result word, eight per frame that gives results
     - the word
   * - ``window.hex``
     - residual window cases only, 513 lines per frame
     - ``WINDOW`` once the frame's final pass has ended, then the 512 words
       that the window then shows, with bit 32 set for a defined word
   * - ``phases.hex``
     - residual window cases only, one line per frame
     - the start of each of the six phases and F, 32 bits each, the
       triangulation in the lowest bits

Status bit 1 of word 0 is written as set for the first frame of a case and
clear for the others. The testbench replaces it with its own record of which
frame start takes a commit.

.. list-table::
   :header-rows: 1

   * - case
     - configuration
     - frames
   * - ``workload``
     - reset values (H = 32, G = 3)
     - three frames of 512 tracks with 10%, 20% and 30% false matches
   * - ``small``
     - H = 4, G = 2, ``min_inliers`` 4
     - twelve frames of 8 to 32 tracks with up to 15% false matches
   * - ``small_b``
     - H = 6, G = 0, threshold 80, ``min_inliers`` 5, another seed
     - the frames of ``small``, for the commit checks
   * - ``edges``
     - H = 8, G = 2
     - N = 1, 2, 3, 511, 512 and 520 records, 64 tracks of false matches
       only, a slipping frame (wheels 300 mm ahead of the images), 32 copies
       of one track (every triangle degenerate), 48 tracks of which ten
       have zero disparity, 64 tracks of objects 0.3 m to 1.2 m away, and a
       wheel record of 2 m on each axis with zero weights, whose slip
       saturates
   * - ``wide``
     - ``HYPOTHESES`` written as 100 and ``SEED`` as 0 (taken as 64 and 1),
       G = 3, threshold 48, ``min_inliers`` 10
     - two frames of 40 and 64 tracks
   * - ``ranges``
     - H = 16, G = 3, ``min_inliers`` 3
     - five frames of far points, long moves, an out-of-range heading and
       multiplier carries, given below
   * - ``pairing``
     - H = 2, G = 1, ``MIN_INLIERS`` written as 1 (taken as 3)
     - frames 0xFC to 0x02 across the wrap of the frame number. Frame 0xFD
       has no odometry record and 0xFF has no track frame. The first record
       of 0x01 ends on beat 0 and the first record of 0x02 has four beats.
       Frame 0xFE has three inliers and gives a visual estimate, 0x02 has
       two and does not.
   * - ``focal_long``, ``focal_edge``, ``focal_wrap``
     - ``FOCAL`` 0x9C40, 0x7FC0 and 0xFFC0, H = 8, G = 2, ``min_inliers`` 4
     - one frame of 40 tracks each, run by the top's smoke bench, given
       below
   * - ``baseline_long``, ``baseline_edge``, ``baseline_wrap``
     - ``BASELINE`` 0x9C40, 0x7FC0 and 0xFFC0, H = 8, G = 2,
       ``min_inliers`` 4
     - one frame of 40 tracks each, run by the top's smoke bench, given
       below

Each ``ranges`` frame reaches one value that the other cases leave out.

.. list-table::
   :header-rows: 1

   * - frame
     - scene
     - what it reaches
   * - 0x80
     - 64 tracks, 60% of them 17 m to 30 m away and the rest 3 m to 10 m
     - z at or above 2^18 (16.4 m) in the points that the hypothesis unit
       reads
   * - 0x81
     - a drive of 2.3 m forward, points 5 m to 15 m away
     - t_z of the refined pose below -2.048 m, saturated in word 2
   * - 0x82
     - a turn of 30 degrees seen by eight tracks, with a wheel record whose
       heading sine is 0x8000 (-2.0) and whose rotation weight is 0xFFFF
     - the prior's rotation gap below -2.0, saturated, and an update that
       runs away until rotation entries saturate at 0x7FFF and 0x8000
   * - 0x83
     - 64 tracks, about half of them moved as ``make_carry_tracks`` gives
     - the carry between the lowest digits of the y product
   * - 0x84
     - a climb of 2.3 m, points 5 m to 15 m away
     - t_y of the refined pose below -2.048 m, saturated in word 1

The lane multiplies by the focal length (the gain, focal x inv_z) and by
the baseline (baseline x gain) one signed 8-bit digit at a time: value =
low + 2^8 high + 2^16 carry, where low is bits 7:0 as a signed digit, high
is bits 15:8 plus bit 7 as a signed digit, and the carry digit is 1 when
bit 15 is set or bits 14:7 are all set. The other cases keep ``FOCAL`` at
0x3200 and ``BASELINE`` at 0x0780, where the carry digit is 0, so they reach
neither term of either carry. The high digit's bit-7 term is reached by
every case for the baseline (bit 7 of 0x0780 is set) and by ``focal_edge``
and ``focal_wrap`` for the focal length. Six cases reach the carry, each
with its own scene from the scene model, the other register at its reset
value:

.. list-table::
   :header-rows: 1

   * - case
     - value
     - what it reaches
     - word 0 (best hypothesis, inliers of 40)
   * - ``focal_long``
     - ``FOCAL`` 0x9C40, 2,500 pixels
     - a carry digit from bit 15, with bit 7 clear
     - 90031427 (5, 39)
   * - ``focal_edge``
     - ``FOCAL`` 0x7FC0, 2,044 pixels
     - a carry digit from bits 14:7 alone, which raise a high byte of 0x7F
       to 0x80
     - 98031c1f (7, 31)
   * - ``focal_wrap``
     - ``FOCAL`` 0xFFC0, 4,092 pixels
     - both terms, with the high digit wrapping to 0
     - a0030821 (2, 33)
   * - ``baseline_long``
     - ``BASELINE`` 0x9C40, 2,500 mm
     - a carry digit from bit 15, with bit 7 clear
     - a8031024 (4, 36)
   * - ``baseline_edge``
     - ``BASELINE`` 0x7FC0, 2,044 mm
     - a carry digit from bits 14:7 alone
     - b0030027 (0, 39)
   * - ``baseline_wrap``
     - ``BASELINE`` 0xFFC0, 4,092 mm
     - both terms, with the high digit wrapping to 0
     - b8030028 (0, 40)

Each frame gives a visual estimate. The focal cases also take the
refinement's focal reciprocal at shifts of 0 and 1 (the reset value takes
2).

The locked testbench cannot run these cases: its runs and their cases are
fixed in its source, and the limits allow it no more runs. ``make
carry-cases`` runs each in the top's smoke bench
(``tb/units/cvo_top_smoke_tb.sv``) from reset, at the RTL's lane count, and
compares the eight result words, ``FRAME_CYCLES``, ``FRAMES``, ``STATUS`` and
the residual macro's reads with the model. ``make carry-cases-selftest``
applies each bad case to its own copy of the RTL and fails unless both
cases named with it fail at word 0:
``tests/cases/checks/focal_carry_and.patch`` on ``focal_long`` and
``focal_edge``, and ``tests/cases/checks/baseline_carry_and.patch`` on
``baseline_long`` and ``baseline_edge``. Each patch takes its carry digit
only when bit 15 and bits 14:7 are all set. CI runs both.

The two residual window cases are written by ``python3 model/make_cases.py
window window_resets``, which the first line of each of their files repeats.
They use H = 4, G = 1, a threshold of 240 so that about half of the tracks
are inliers, and frame numbers that step by 37, so that every bit of the
frame number field takes both values.

.. list-table::
   :header-rows: 1

   * - case
     - frames
   * - ``window``
     - 18 frames: two of 512 tracks, one of 40, eight of 9 to 30, six of 1 to
       100 tracks, and a last one of 512
   * - ``window_resets``
     - 512, 24, 512, 512 and 512 tracks. The fourth is cut in its final pass
       by a core reset and gives no results, and its line in ``window.hex``
       holds the words its pass would have left. The fifth runs after the
       reset, so its ``WINDOW`` counts one pass.
   * - ``window_flipped``
     - only ``window.hex``, the rows of frame 0 of ``window`` with bit 16 of
       word 7 inverted. It is the bad input of the window comparison.

Testbench
---------

``tb/cherbourg_vo_tb.sv`` drives the block from the cases. ``clk`` takes its
period from ``+period_ns``, and ``hk_clk`` runs at 25 ns from a 3.3 ns offset
so that its edges drift against ``clk``. Inputs on the core clock change a
fifth of a period after the rising edge, and the outputs are sampled at the
falling edge and judged at the next rising edge. We do it that way because
the simulator may otherwise let a flop of the block take an input that the
testbench changes at the same edge. The register port is driven and sampled
on the falling edge of ``hk_clk``.

Every release of ``rst_n``, the first one included, makes each stream discard
up to its next last marker. Each run therefore begins with a spare frame of
two records and a spare odometry record, numbered 0xF0.

Every run checks the following:

* Every result word equals the case's word, with status bit 1 as the commits
  of the run give it, and ``res_last`` marks word 7 only.
* A frame starts one clock edge after the latest of three edges: the one
  that accepts its last track record, the one that accepts beat 1 of its
  odometry record, and the one that accepts the previous frame's eighth
  word. The testbench counts from that edge to the edge that accepts the
  frame's eighth word, and the count must equal F plus the cycles in which
  ``res_valid`` was high and ``res_ready`` low.
* A result word held under back pressure stays on the port unchanged.
* While ``rst_n`` is low after a reset in mid-traffic, ``trk_ready``,
  ``odo_ready`` and ``res_valid`` are low, and ``reg_ack`` does not rise.
  The bench asks for this from the first rising edge after ``rst_n`` falls,
  and for ``reg_ack`` low one ``hk_clk`` cycle after ``hk_rst_n`` falls. The
  block samples its resets at clock edges and lowers these outputs at the
  second or third edge, so the runs ``reset_core``, ``reset_hk``,
  ``window_resets`` and ``drops`` fail at these two checks and are listed in
  ``tb/pending``.
* ``FRAMES`` and ``FRAME_CYCLES`` agree with the frames seen at the ports.
* A watchdog ends the run at 3 ms of simulated time, and every wait has its
  own cycle limit.

* ``reg_rdata`` stays unchanged for as long as ``reg_ack`` is high after a
  read.

A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
frame, the word and both values at the first mismatch.

For release 2.0 the testbench and the cases that it reads are locked at
their release 1.1 content, so the RTL of 2.0 is judged by the same bench as
1.1 (the architecture, section Release 2.0). Sign-off's lock check holds
them byte for byte, and the unit benches may still grow. The open items of
the bench and of the project are listed in ``tb/pending``.

Residual window
^^^^^^^^^^^^^^^

The window runs check every word they read against the model. The testbench
keeps a list of what the window can show, one entry for each final pass and
each core reset, and works out each entry's edges from the frame starts it
sees at the ports and the case's phase starts. A final pass occupies the
last 2N + 64 cycles of its phase, and its words can appear from the first
cycle after it on, since a window read is issued there at the earliest. For
a read whose ``reg_req`` rose at edge r and whose ``reg_ack`` was seen at edge
a, the word must be one that an entry could give: the last entry that had
surely taken effect by r, or any later one that could have by a. This is the
outcome that the interface specification states at the ports. A word at or
above an entry's N is compared with the word that an earlier frame left
there, and a word not written since power-up is not compared. A core reset
in a final pass leaves, at each index, either the cut frame's word or the
older one. ``WINDOW`` is checked the same way, and reads 0 after power-up and
after a core reset.

Three timing checks go with it. A request that reaches the core (at the
earliest two edges after ``reg_req`` rises) in a final pass or in the cycle
before it must not be acknowledged before the pass has ended. A read that
meets no final pass, core reset or housekeeping reset must be acknowledged
within 23 core cycles of ``reg_req``, which is the 4 cycles of the
specification plus the crossing both ways and one cycle of slack. A read
that meets a final pass must be acknowledged within 2N + 68 cycles plus 18
cycles for the crossing.

The wait that the specification bounds runs from the access cycle to the
first cycle with the acknowledge high, and the ports do not show the access
cycle. We derive it from the request's timing when the port has been quiet
for four ``hk_clk`` cycles and no housekeeping reset came in the last six:
the port raises its request level at the next rising edge of ``hk_clk``, and
the core's two-stage synchronizer gives the access cycle two core edges
later. Clock edges are taken as simulated, since the 3.90625 ns half period
is rounded to 1 ps. A read that met a final pass is issued in the first cycle
after it, so its wait is that cycle plus 3 less the access cycle, and must
not exceed 2N + 68. We checked the derivation against the release 1.0 RTL,
whose port and synchronizers are unchanged, with a temporary probe outside
the repository: it gave the access cycle exactly for every access from a
quiet port.

Drop counters
^^^^^^^^^^^^^

Release 2.1 makes the fields of ``DROPPED`` stop at 0xFFFF and adds
``STATUS`` bit 4, which a drop sets and a write to ``DROPPED`` clears
(interface specification, section Drop counters). The ``drops`` run places
each kind of drop at a chosen core cycle against a register access. A
one-beat odometry record is a drop in the cycle in which it is accepted, and
an older track frame or odometry record is one in the cycle after its last
beat, when the input unit compares the two frame numbers. The access cycle
is derived as for the window reads, from a quiet port. For example, a
``STATUS`` read whose access cycle is the drop's cycle must return bit 4
clear, and one a cycle later must return it set. A write to ``DROPPED`` in
the same cycle as the drop must leave the bit set, since the drop comes
after the write. The reads of ``DROPPED`` at the same two offsets show that
the derived access cycle is exact, because the field changes at that edge.

The drop-seen flop sits on an ungated leaf of the port registers' clock
branch in the layout, next to the odometry state registers (design review,
R12). An assertion in the testbench, ``drop_seen_clock``, shows on the RTL
that the flop's clock rises at every core edge that counts a drop or
performs a ``DROPPED`` write. It samples the register unit's ``clk`` while
``clk`` is high after each such edge, so a flop on a gated branch, such as the
register unit's own, fails it on the first drop between accesses and frames.
The assertion names the RTL's hierarchy, which a netlist does not keep and
which sign-off's bench rules do not allow, so it is built only when
``CVO_RTL_HIERARCHY`` is defined. ``make simulate`` defines it, and sign-off's
runs on the RTL and on netlists leave it out. The ``drops`` run prints how
many edges the assertion checked and fails if it checked none.

Runs
----

Each run is selected by its plusargs. The numbers in the last column are
those of the design review table.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - traffic and checks
     - design review
   * - ``+test=workload``
     - The three workload frames back to back, with both streams sent as
       fast as the block takes them, so the odometry records run ahead of the
       tracks. An idle window of 2,200 cycles follows with the clock
       running. Prints the figures below.
     - 1, 2, 3, 11
   * - ``+test=edges``
     - The ``edges`` frames back to back, among them odd track counts, then
       the ``wide`` frames.
     - 4, 8
   * - ``+test=registers``
     - Reset value of every register (``ID`` 0x4356_4F02 from release
       2.1), writes of all ones and patterns,
       clamping of ``HYPOTHESES``, ``MIN_INLIERS`` and ``SEED``, two writes
       to one address, writes to read-only registers, to ``WINDOW`` (which
       reads 0 before any final pass) and to unknown addresses (0x0100,
       0x800C, the unaligned 0x000E), and reads of 0xFFFC. Then ``STATUS`` with a commit pending and during a frame,
       staging writes during a frame without a commit (that frame and the
       next keep the old set), and four commits raised 0 to 3 cycles before
       the last track record of a frame. For each of these, status bit 1 and
       the result words must agree on which frame took the new set, and
       ``STATUS`` bits 0 and 3 must follow.
     - 9
   * - ``+test=pairing``
     - The ``pairing`` frames with both streams running freely. The frames
       without a partner and the malformed records must be dropped, and
       ``DROPPED`` must read one track frame and three odometry records.
       From release 2.1 ``STATUS`` bit 4 must then be set, and a write to
       ``DROPPED`` must clear it and leave both fields.
     - 6
   * - ``+test=ranges``
     - The ``ranges`` frames back to back.
     -
   * - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - Six ``small`` frames with random gaps on both input streams (30% and
       40% of cycles) and ``res_ready`` low in 40% of cycles, then two more
       with the first one's results held off for 3,000 cycles.
       ``FRAME_CYCLES`` must include the stall.
     - 4
   * - ``+test=reset_core``
     - A core reset while frame 1 runs and frame 2 is half sent, with a
       register write raised during the reset. Both streams must take a beat
       within six cycles of the release, the held write must be performed
       after it, and the rest of frame 2 and a spare odometry record are
       discarded. A second core reset follows in mid-record on the odometry
       stream, while a frame holds its first result word under back
       pressure. After each reset the configuration is written again and the
       next frames must come out right.
     - 5, 6
   * - ``+test=reset_hk``
     - While frames run, a housekeeping reset cuts a write at three points:
       one and three cycles after the request, and after ``reg_ack`` rose.
       ``reg_ack`` must fall, the first access after the release (raised in
       its first cycle) must complete, and the cut write must be either
       performed or not, but performed in the last case. The frames must be
       unaffected. Then, six times, a write is held at the port through a
       core reset, and a housekeeping reset cuts it 1 ns before an
       ``hk_clk`` edge that comes 16 ns to 36 ns after the release of
       ``rst_n``, while the requester turns to another address and data.
       The held write must be performed or not, and the new address and
       data must never reach a register.
     - 5
   * - ``+test=window``
     - The ``window`` frames. After power-up ``WINDOW`` reads 0 and three
       window reads complete (their data are not compared). Reads run while
       frame 0's tracks arrive and while it runs. In idle all 512 words of
       frame 0 are read. Writes to four window words, to unaligned window
       addresses and to ``WINDOW`` must change nothing, and 0x0FFC, 0x1800,
       0x1001, 0x1002, 0x17FF, 0x9000, 0x3000 and 0x0038 read 0. Frame 1
       gets one read in each phase: triangulation, first hypotheses and
       scoring return frame 0's word, and the final pass (with the access
       cycle aimed at the last cycle before it), the refinement and the
       results phase, held under back pressure, return frame 1's. Frame 2
       gets a read in its best hypothesis cycles, performed at once, and
       reads at and above its N of 40 return frame 1's words. Frames 3 to 10
       each start from 2 cycles before to 5 cycles after a read's access
       cycle, one of them in the very cycle, which must be seen; each read
       returns the previous frame's word, and each frame's words are then
       swept. Frames 11 to 16 run back to back under random reads and sweeps
       bracketed by ``WINDOW``, whose counts, when equal, must hold words of
       one frame only. Frame 17 (N = 512) meets a sweep of all 512 words:
       ``WINDOW`` must count one pass more after the sweep, and the words
       must be of earlier frames up to one index and of frame 17 from there
       on. Every frame's results and length are checked as in the other
       runs. Prints ``window_wait_cycles``.
     - R1, R2, R5
   * - ``+test=window_resets``
     - The ``window_resets`` frames. A housekeeping reset cuts a read that
       waits in frame 2's final pass, and the first access after it, a write
       to ``THRESHOLD``, must be performed at once and read back; a window
       read of another index then returns that index's word. In frame 3 a
       second read is cut the same way, the read raised in the first cycle
       after the release waits in the final pass, and a core reset cuts the
       pass. The read must complete after the release with a word of frame 3
       or of the frame before, ``WINDOW`` reads 0, and a sweep must find
       frame 3's words below one index and older words above it. After
       frame 4, a read raised during a core reset and one raised in the
       first cycle after a housekeeping reset complete with the right word.
       Last, 24 core resets are asserted 0 to 23 core cycles after a read's
       request, so that some fall between the load of the read data and
       ``reg_ack``: whenever ``reg_ack`` is high, ``reg_rdata`` must be the
       word.
     - R4, R5
   * - ``+test=drops``
     - Release 2.1. ``ID`` reads 0x4356_4F02, and a write to ``DROPPED``
       with bit 4 clear changes nothing. A one-beat and a four-beat odometry
       record each set bit 4 and count in the odometry field, and writes of
       0, 0xA5A5_5A5A and all ones clear the bit and leave the fields.
       Writes to the 16 addresses one bit away from 0x002C (``FOCAL`` and
       ``SEED`` with the values they hold) and a read of ``DROPPED`` leave
       the bit set. For each kind of drop (one-beat
       record, track frame older than a held odometry record, odometry
       record older than frame 0), reads of ``STATUS`` and ``DROPPED`` with
       the drop in their access cycle and in the cycle before, and writes to
       ``DROPPED`` with the drop in the cycle before, the same cycle and the
       cycle after. Frame 0 then pairs and runs, and frame 1 runs with drops
       and a clear during it. Three housekeeping resets cut ``STATUS`` reads
       while one-beat records arrive: the read raised in the first cycle
       after each release must find bit 4 set and the odometry field still
       counting, and the field must count every record. A ``DROPPED`` write
       is cut at the three points of ``reset_hk``, and must be performed in
       the last. The odometry field is filled with 65,535 one-beat records
       at one a cycle and the track field with 65,535 older track frames at
       one every two cycles, each read at 0x7FFF, 0x8000, 0xFFFE and 0xFFFF.
       Further drops of every kind must leave 0xFFFF and set the bit, also in
       the cycle of a ``DROPPED`` write, and frame 2 runs with both fields
       full. A core reset while one-beat records arrive every cycle and frame
       3 is half sent clears both fields and the bit, and after the release
       the first one-beat record and the rest of frame 3 are discarded, not
       dropped. A read raised during a core reset and one raised in the first
       cycle after the release read 0. One-beat records from the first cycle
       after a release count from the second. A ``DROPPED`` write held
       through a core reset, with drops before and after its access, leaves
       the bit set and the field counting every drop. Frames 4 and 5 run
       after a new configuration.
     - R12

Figures
-------

The workload run prints these lines for the sign-off reports:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``frame_cycles``
     - the longest frame of the run in cycles, measured at the ports
       without stall cycles (41,977 in the model at one lane)
   * - ``busy_start_ns``, ``busy_end_ns``
     - from the start edge of the first frame to the acceptance of the last
       frame's eighth word
   * - ``idle_start_ns``, ``idle_end_ns``
     - 2,200 cycles with the clock running and no frame, starting 16 cycles
       after the busy window

The window run prints ``window_wait_cycles``, the longest wait of a window
read that met a final pass, from the access cycle to the first cycle with
the acknowledge high, derived as described above. Frame 1's read in the final
pass has its access cycle in the last cycle before the pass, so the figure is
the specification's 2N + 68 at N = 512, 1,092 cycles. In release 1.1 that
read took 1,105 core cycles at the port, from ``reg_req`` to ``reg_ack``. We
print the figure from the window run rather than the workload run, which has
no window reads, so that the workload's activity and idle window stay as
they were.

Mutation check
--------------

The draws and coverage figures below are those of release 1.1 (run record
Release 1.1: the residual window as a functional ECO). With the sign-off
check's own draw, coverage,mutants caught 28 of 30 mutants over all modules
and 20 of 20 in control logic, and coverage reached 99.7% of lines and 97.9%
of branches, with every line and branch of the window logic covered. Two of
the drawn mutants change no output of the block, so no test of the block can
catch them:

* Inverting bit 4 of the best hypothesis number at its register output also
  inverts the value that the register holds between updates, so the bit
  toggles every cycle. At one lane every count is judged at the same point
  of its pass, and the passes and every later phase have even lengths, so a
  best-hypothesis update and the capture of word 0 are always an even number
  of cycles apart and word 0 still carries the right number. With more
  lanes the counts of a pass are judged in consecutive cycles and this
  mutant would show.
* When step 67 of the hypothesis program matches no case item, its ALU
  operation code is 0 in place of 6. Both codes select the shifter, and the
  check flag decodes only the code of ``subchk``, so the result is the same.

Before the window, a third one survived: with a lane's residual saturation
forced off, only the residual sum of the residual word changes, and nothing
read it. The window now shows it, but only one case frame has saturated sums
(frame 9 of ``window``, eight of 27 words), and the first window run never
read them. The run now sweeps each of the frames 3 to 10 after it ends, and
the window run catches the mutant.

To draw more mutants from the window logic we also ran the mutant check with
seeds 2, 3 and 4. Counting the default draw, 11 mutants fell on lines that
the window added to ``cvo_registers`` and the top, and 10 of them were
caught, by ``window_resets``, ``pairing`` and ``reset_hk``. The one that survived holds the
window's read request at 1 in the residual memory's read enable, so the
macro reads at the window's index in every cycle in which neither a final
pass write nor the refinement uses it. No output uses those reads: the
refinement's word has left the macro output for the capture register at the
edge where such a read changes it (Cherbourg-VO specification, section
Residual window), and a real window read finds the same word at the
output. Seed 3 failed the bar over all modules, 23 of 30, with its other six
survivors in logic that release 1.0 already had (solver, saturation, SRAM
wrapper, port and clock gate). Seeds 2 and 4 passed both bars, with 27 of 30
and 15 and 16 of 20, and their survivors too lie in logic of release 1.0.

Neither the top-level testbench nor the register unit's bench can catch
this mutant. It sits in the top's read enable of the residual macro
(``residual_port_read``), which the unit bench replaces with its own model
of that wiring, and
the top-level testbench sees only the ports, where the extra reads change
nothing. The smoke bench of the top (``tb/units/cvo_top_smoke_tb.sv``)
can, because it sees the macro. It now counts the residual macro's reads
and fails unless each is a refinement read or a window read. On a copy of
the RTL with the window's read request held at 1 in the macro's read
enable, both smoke cases still returned the model's eight words and both
failed on the count, with 2,731 macro reads for 24 requests. The record
of the draw that found the mutant was not at hand, so the copy follows the
description above. Sign-off's mutant check runs the top-level testbench, so
it would still report this mutant as a survivor.

Two more mutants, outside sign-off's draws, passed every CI test before
the carry cases: in ``cvo_lane``, the OR of the focal carry (``focal_carry``)
or of the baseline carry (``baseline_carry``) made an AND, so that the carry
digit is taken only when bit 15 and bits 14:7 are all set. No case then set
``FOCAL`` or ``BASELINE`` to a value whose carry differs under it, and the
lane's unit bench (``scripts/unit_lane.sh``, not part of CI) uses focal
lengths 0x3200, 0x1F40, 0x0400 and 0xFFFF and baselines 0x0780, 0x0C80,
0xFFFF and 0x0010, for which both forms give the same carry. On the patched
copies, in the top's smoke bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - case
     - result
   * - focal carry AND
     - ``focal_long``
     - ``BENCH FAIL word 0 is 90020000, model 90031427`` and seven more
       failed checks
   * - focal carry AND
     - ``focal_edge``
     - ``BENCH FAIL word 0 is 98020000, model 98031c1f``
   * - baseline carry AND
     - ``baseline_long``
     - ``BENCH FAIL word 0 is a8020000, model a8031024``
   * - baseline carry AND
     - ``baseline_edge``
     - ``BENCH FAIL word 0 is b0020000, model b0030027``

``focal_wrap`` and ``baseline_wrap`` pass on their copies, since both terms
hold at 0xFFC0. ``make carry-cases-selftest`` repeats the four runs of the
table. Sign-off's mutant check runs only the locked testbench, so it would
still report either mutant as a survivor.

Unit bench and four-state check
-------------------------------

The unit bench of the input, register port and result units
(``tb/units/cvo_io_tb.sv``, run by ``scripts/unit_io.sh``) connects the
register unit's window ports to a model of the residual macro and its
capture register as the top connects them: a final pass write first, then
the refinement's read, then the window's, with the capture register clocked
in frame phases and on the window's capture edge. It checks that a window
read is never issued in a final pass or in a cycle in which the refinement
reads, that each read returns the word the memory held when it was issued,
and that the refinement still takes its own word two edges after its read.
Between frames the capture register runs only on the window's capture edge,
which is the case of R1. Reads come at random points of 16 frames of 1 to
512 tracks at random ``hk_clk`` periods, with ``WINDOW`` read during and
after each. A housekeeping reset drops a read waiting in a final pass, after
which the memory must see no read for it and a write to ``THRESHOLD`` must be
performed at once. A core reset during a waiting read makes it complete after
the release, and ``WINDOW`` counts from the reset. In release 1.1 the run
made 784 window reads and checked 5,974 refinement words, with no error.

From release 2.1 the unit bench connects the input unit's drop output to
the register unit. The last segment sends a one-beat odometry record after
the last core reset, and the register tests begin by reading ``STATUS`` bit 4,
which must then be set, and clearing it with a write to ``DROPPED``. With this
the run made 86,170 checks with no error.

The bench then takes the pass count through its wrap at 65,536 with final
passes of one cycle, as Input, register port and results describes in its
section Unit testbench. ``WINDOW`` must read 32,767, 32,768 and 65,535
passes, then 0, then 1 after a whole frame and 5 after four more passes.
With the wrap the run made 88,995 checks with no error.

The four-state check's bench (``tb/checks/cvo_xprop_tb.sv``) reads window
words 0 and 15 after its frame of 16 tracks. ``reg_rdata`` must be known at
every edge of either clock at which ``reg_ack`` is high, and each word must
carry the frame's number. ``scripts/check_xprop.py`` fails when fewer than
two window reads were made or any was bad. In the RTL of release 1.1 it
passed with 6,021 edges checked and both window reads known.

Reset bench
-----------

``tb/units/cvo_reset_tb.sv``, run by ``scripts/unit_resets.sh`` (``make
unit-resets``), drives the whole top with ``clk`` at 128 MHz and at
144 MHz (``+clk_half_ps``) and ``hk_clk`` at 40 MHz from phases that are odd
numbers of ps, so no edges of the two clocks meet. The model writes a
12-track case at run time. There are five tests, each run at both core
rates and at two or three phases.

* R reads ``FOCAL`` while a core reset comes during the read. In the first
  case the requester holds ``reg_req`` for 12 ``hk_clk`` cycles after
  ``reg_ack`` rises, and a reset of 2 to 5 ``hk_clk`` periods starts after
  the rise. In the second it lowers ``reg_req`` at once, and a reset of three
  core periods starts 6.5 to 11.5 core cycles after ``reg_req`` rises. While
  ``reg_ack`` is high ``reg_rdata`` must not change, and its value must be
  the written one or the reset value.
* A asserts and releases each reset 0.1 ns before an edge, 0.3 of a period
  after one, and at other times, 12 core resets and 8 housekeeping resets
  while the streams, the results and register accesses run. ``trk_ready``,
  ``odo_ready``, ``res_valid`` and ``res_last`` may change only in the time
  step of a rising ``clk`` edge, and ``reg_ack`` only in that of a rising
  ``hk_clk`` edge. They must be low once the reset has been low for four
  edges, and the block must run a whole frame and register accesses after
  the last release.
* L measures the wait of a register access across a core reset, over 21
  reset lengths from 2 to 36 core periods. An access that the core performs
  after the release must raise ``reg_ack`` at edge floor(10T/25) + 3 to
  floor(11T/25) + 4 of ``hk_clk`` after ``rst_n`` rises (T the core period
  in ns), 6 to 7 at 128 MHz and 5 to 7 at 144 MHz, and a read performed
  after the release must return the reset value. An access that the core
  had performed before the reset may raise it in the first two cycles of
  the reset, or after the release at edge 1 only after a reset shorter than
  two ``hk_clk`` periods, edge 2 shorter than one, and edge 3 shorter than
  three core periods. The runs saw edges 6 and 7 (128 MHz) and 5 to 7
  (144 MHz) after the release, and early acknowledges at edge 1 after
  resets of up to 46.9 ns (128 MHz) and 48.6 ns (144 MHz), edge 2 up to
  24.3 ns and edge 3 up to 19.5 ns. The bench reads the core's acknowledge
  and clear by their hierarchical names to tell which accesses the core
  had performed.
* T checks the take of the read data into the port's hold register against
  the loads of the core's read data register, which it reads by
  hierarchical name. It reads ``FOCAL``, written away from its reset value,
  and residual window words, with a core reset of 2 to 3 core periods in
  quarter steps whose fall moves in eighth-period steps from 3 core periods
  before the request to 5 ``hk_clk`` periods after it, at five ``clk``
  phases against ``hk_clk``: 7,650 reads at 128 MHz and 8,450 at 144 MHz in
  each run. No load may come within one core period of a take on either
  side, a load that writes the same word again included. The number of
  takes must equal the rises of ``reg_ack``, and the read data may change
  only at a load. Tests R and L make the same take check.
* B asserts a core reset 0.1 ns before each edge of a final pass, and 0.3 of
  a period after some, in 32 runs. The residual macro's ``A_MEN``,
  ``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN`` may change only in the time
  step of a rising ``clk`` edge. A clean frame after the resets must match
  the model and write its 12 words.

On the RTL of commit ca23bfe every run of tests R, A and B failed (R with
``reg_rdata`` changing from 0x0000_10E5 to 0x0000_3200 under ``reg_ack``,
A and B with the outputs and pins changing when the reset fell). On the RTL
of commit 34c7b21 every run of the four tests then in the bench passed. On
the RTL of commit 1335077 every run of tests T and L fails, T with
``rdata_hold took 00003200 5.813 ns after the load of u_registers.rdata``
(128 MHz) or 0.281 ns after it (144 MHz), and L with ``reg_ack`` at edge 4
or 5, and R, A and B pass. On the RTL of commit 646e738, which holds off
the core's request after a reset, every run passes, with the closest load
50.0 ns before a take and 19.5 ns (144 MHz) and 28.2 ns (128 MHz) after
one. Each check of test L was seen to fail on a copy of the RTL with a
fault put in (an acknowledge kept through the reset, a one-stage port
synchronizer, a port that ignores the core reset, a read data register that
the reset clears, a register that the reset does not clear, and a
three-stage acknowledge synchronizer), and the take checks on a read data
register that the reset clears and on a port that takes at every edge of a
held request. The checks that every run did perform a read twice and see a
take and a load have not been seen to fail. The script takes about a
minute and a half.

The simulation has no delays, so the tests say in which time step a change
falls, and nothing of glitches or metastability. B checks the pins only
from the end of the configuration, because between frames ``A_ADDR``
follows the held window index, which changes on ``hk_clk`` edges while
``A_MEN`` is low. Only one lane is run, and both resets at once are not
applied. Window reads across a core reset are aimed at by test T only,
outside frames.

Checks seen to fail
-------------------

The checks of the residual window, added in release 1.1, and the wrap and
macro read checks added in release 2.0 were each run once on a bad input, as
listed below. The window RTL is the RTL with the residual window, and its
variants were copies outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - window runs of the testbench
     - the release 1.0 RTL, taken from the first commit with ``git archive``
     - both runs fail at the first ``WINDOW`` read after a final pass:
       ``WINDOW read 0x00000000, expected one of: 0x00010200``
   * - window word comparison
     - ``+window_words=window_flipped`` with the window RTL
     - ``window word 7 read 0x804100cc (frame 0x10), expected one of:
       0x804000cc`` in the idle sweep
   * - waiting in the final pass
     - the window RTL with ``final_pass`` left out of the issue condition
     - ``+test=window`` fails with ``read in phase 3 returned frame 0x10``,
       and ``+test=window_resets`` with ``window read acknowledged at once in
       the final pass``
   * - unit bench, final pass
     - the same variant
     - 479 errors, first ``window read issued with final_pass 1``, and
       words that the final pass had already overwritten
   * - unit bench, refinement read
     - the window RTL with the refinement's read left out of the issue
       condition
     - 262 errors: window reads issued with ``residual_read`` high,
       words of the wrong index and a refinement word corrupted
   * - four-state check, window data
     - ``tests/cases/checks/xprop_window_unknown.v``, a stand-in top whose
       read data register has no reset and no read loads it
     - fails with ``reg_rdata unknown`` on eight edges, both window words
       unknown (besides the missing result frame)
   * - four-state check, window data
     - the release 1.0 RTL
     - fails with ``window word 0 read 00000000, not a word of frame 05``
   * - unit bench, ``WINDOW`` wrap
     - the window RTL with a 15-bit pass counter
     - 2 errors, ``register 0034 read 0000012d, expected 8000012d`` at
       32,768 passes and ``7fff012e`` for ``ffff012e`` at 65,535
   * - unit bench, ``WINDOW`` wrap
     - the window RTL with the pass count held at 65,535
     - 3 errors, first ``register 0034 read ffff012f, expected 0000012f``
       after the 65,536th pass
   * - smoke bench, residual macro reads
     - the window RTL with the window's read request held at 1 in
       ``residual_port_read``
     - both cases ``BENCH FAIL residual macro read 2731 times for 24
       requests``, with every result word right

The checks of release 2.1 were run on the release 2.0 RTL, and on copies of
a stand-in 2.1 RTL, each with one fault. We wrote the stand-in outside the
repository to try the bench before the design's RTL was ready, and it passed
every run.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``registers``, ``pairing`` and ``drops``
     - the release 2.0 RTL
     - ``register 0x0000 reset value: read 0x43564f01, expected
       0x43564f02``, and for ``pairing`` ``register 0x0004 after the drops of
       the case: read 0x00000008, expected 0x00000018``
   * - ``drops``, priority
     - the clear of bit 4 taking precedence over a drop in its cycle
     - fails at the write in the cycle of a one-beat record
   * - ``drops``, saturation
     - either field wrapping, and the odometry field stopping at 0xFFFE
     - fails at the read after a drop into the full field, or at 0xFFFF
   * - ``drops``, set terms
     - each kind of drop left out of the set term, and drops into a full
       field left out
     - fails at the first drop of that kind, or into the full field
   * - ``drops``, clear term
     - the clear taken on a read of ``DROPPED``, and on a write to any
       address with the low byte 0x2C
     - fails at the first read of ``STATUS`` after the wrong access
   * - ``drops``, clear term
     - the mutant that survived sign-off's draw on the 2.1 RTL, bit 4 of the
       address stuck at 0 in the ``DROPPED`` decode, so that a write to
       0x003C clears the bit
     - caught once the run wrote every address one bit away from 0x002C
   * - ``drops``, reset
     - bit 4 without a reset
     - fails at the first ``STATUS`` read, unknown in the simulator's four
       states
   * - ``drops``, flop on a gated clock
     - bit 4 clocked by the register unit's gated clock
     - fails at the first ``STATUS`` read after an idle drop
   * - ``drop_seen_clock`` (``make drop-clock-selftest``, in the ECO's copy)
     - ``tests/cases/checks/drop_seen_gated_clock.patch``, which gates the
       register unit's clock off between accesses and frames while the port
       still works
     - ``the drop-seen flop's clock did not run at an edge that counts a drop
       or a DROPPED write`` at the first idle drop

The bad input ``xprop_unreset_valid.v`` still fails with ``res_valid``
unknown. ``make checks-selftest`` runs both four-state bad inputs.

Release checks
--------------

``make signoff`` runs the sign-off command and then the project's own
checks on the release's layout, every one even when one before it fails.
Cherbourg-VO project checks lists them in its section Release checks, with
the bad input of each and the rule that runs it. These checks came with
release 2.0, each with the bad input that it must fail on:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - rule
   * - edge against release 1.1 (``make edge-check``)
     - ``tests/cases/floorplan/edge_pin_moved.def``, one pin a track higher
     - ``make check``
   * - spare groups and tie nets (``make spare-check``)
     - ``tests/cases/floorplan/spare_loose_pin.def`` and
       ``spare_groups_bad.def``
     - ``make check``
   * - spare cells in the floorplan check
     - ``tests/cases/floorplan/spare_loose_pin.def``, a spare flop's ``SCE``
       on no net
     - ``make check``
   * - spare cells in the scan check
     - ``tests/cases/checks/scan_small_spare_loose.v``, the same fault
     - ``make checks-selftest``
   * - abstract pins against release 1.1 (``make abstract-check``)
     - ``tests/cases/views/small_pin_moved.lef``, one pin a track east
     - ``make abstract-selftest``
   * - clock arrival against release 1.1 (``make abstract-check``)
     - ``tests/cases/views/clocks_fewer_levels.txt``, 160 ps early at slow,
       and ``clocks_all_only.txt``, without port rows
     - ``make abstract-selftest``
   * - flow's own drop (``make flow-drop``)
     - a missing activity file and ``tests/cases/flow/activity_few_pins.saif``
     - ``make flow-drop-selftest``
   * - ECO with no change (``make eco-unchanged``)
     - ``tests/cases/eco/unchanged_removed.metrics`` and
       ``unchanged_moved.def``
     - ``make eco-selftest``
   * - power breakdown (``make power-breakdown``)
     - ``tests/cases/checks/power_split_bad.txt`` and
       ``power_instances_short.txt``
     - ``make checks-selftest``

``make power-breakdown`` is not one of the release checks. It breaks down
the power of any routed netlist for the choice of power changes.

Not covered
-----------

The focal-length and baseline cases run in the smoke bench, not in the
locked testbench.

The testbench cannot place a register access at a chosen core cycle across
the crossing, so the case of a staging write in the same cycle as a frame
start that copies is not aimed at. Both resets at once are applied only at
power-up. Scan is not exercised here.

A drop in the very cycle in which a core reset is asserted is not aimed
at. The drop-seen clock
assertion runs only in ``make simulate``, not in sign-off's runs.

The wrap of the ``WINDOW`` pass count at 65,536 is reached only in the unit
bench, with final passes of one cycle. A window read
whose issue cycle falls next to the refinement's read cycle is aimed at only
in the unit bench; at the top the refinement reads are checked through the
result words. The access cycle is derived only for reads from a quiet port,
so the figure covers the aimed read and those like it, not every read.
