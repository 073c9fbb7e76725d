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
the slip of a slipping frame, and that the committed cases match their
generator. They run with ``python3 -m pytest model/test_model.py``, or with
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
* ``FRAMES`` and ``FRAME_CYCLES`` agree with the frames seen at the ports.
* A watchdog ends the run at 3 ms of simulated time, and every wait has its
  own cycle limit.

A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
frame, the word and both values at the first mismatch.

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
     - Reset value of every register, writes of all ones and patterns,
       clamping of ``HYPOTHESES``, ``MIN_INLIERS`` and ``SEED``, two writes
       to one address, writes to read-only registers and to unknown
       addresses (0x0034, 0x0100, 0x800C, the unaligned 0x000E), and reads
       of 0xFFFC. Then ``STATUS`` with a commit pending and during a frame,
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

Mutation check
--------------

Three of the mutants that the sign-off check draws change no output of the
block, so no test of the block can catch them:

* Inverting bit 4 of the best hypothesis number at its register output also
  inverts the value that the register holds between updates, so the bit
  toggles every cycle. At one lane every count is judged at the same point
  of its pass, and the passes and every later phase have even lengths, so a
  best-hypothesis update and the capture of word 0 are always an even number
  of cycles apart and word 0 still carries the right number. With more
  lanes the counts of a pass are judged in consecutive cycles and this
  mutant would show.
* With the residual saturation of a lane forced off, only the residual sum
  (bits 15:0) of the residual word changes, since the inlier test and the
  weight use the sum before saturation. Nothing in the block reads that
  field (Cherbourg-VO specification, section Limitations). The lane's unit
  bench compares the whole word, but the sign-off mutant run uses only the
  top-level testbench.
* When step 67 of the hypothesis program matches no case item, its ALU
  operation code is 0 in place of 6. Both codes select the shifter, and the
  check flag decodes only the code of ``subchk``, so the result is the same.

Not covered
-----------

The testbench cannot place a register access at a chosen core cycle across
the crossing, so the case of a staging write in the same cycle as a frame
start that copies is not aimed at. Both resets at once are applied only at
power-up. Scan is not exercised here.
