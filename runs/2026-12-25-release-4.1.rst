Release 4.1: resets at clock edges, read data held under the acknowledge, scan enable timed
==========================================================================================

Release 4.1 mends three faults of release 4.0 (commit ca23bfe) on its
outline and under the same limits, in one new layout run rather than an
ECO on the 4.0 database:

1. ``reg_rdata`` could change while ``reg_ack`` was high after a core reset,
   because the core performed a held read again and ``reg_rdata`` was its
   read data register with nothing between.
2. The assertion of either reset reached ``trk_ready``, ``odo_ready``,
   ``res_valid``, ``res_last``, ``reg_ack`` and the residual macro's pins
   between clock edges, through the asynchronous clear of the reset
   synchronizers.
3. No mode timed ``scan_en``: the shift constraints held it at 1 and the
   functional ones at 0, while the flow left its paths out as timed in
   shift.

Causes and mends
----------------

Each reset synchronizer (``cvo_reset_sync``) now samples its reset at clock
edges and has no asynchronous clear. A third register, ``clear_stage``,
drives the domain's clear, and ``run`` (``reset_stage2`` AND
``clear_stage``) gates the five handshake outputs and the residual memory's
enables. ``run`` falls one edge before the clear and rises with its
release, so the outputs and the macro's pins change only after an edge, and
no port takes a transfer while the logic behind it is cleared. The outputs
now fall at the second or third edge after the reset falls, where 4.0
lowered them at once.

The register port takes the core's read data into a hold register on
``hk_clk`` at the edge that raises ``reg_ack``. A read performed again after
a core reset reloads the core's register at least four core cycles after
the clear, longer than the 25 ns between the port's two synchronizer
stages, so the take is stable and ``reg_rdata`` keeps one value until
``reg_ack`` falls. The port now learns of a core reset from the ``rst_n``
pin through its own synchronizer, as fast as in 4.0.

The shift constraints leave ``scan_en`` free, and ``make
scan-enable-timing`` reports its paths against the shift clock.

All three are in commit 34c7b21, with the constraints and the crossings of
the read data path. The RTL's assertions were made to ignore the state
before the clear has acted in commit bc768be, which changes no gate.

Own tests
---------

``make unit-resets`` (Cherbourg-VO verification, section Reset bench) was
written from the issue's cases before the mend and run on the RTL of both
commits:

.. code-block:: text

   ca23bfe:
   BENCH FAIL test R, case 1 reset 13.7 ns after the rise for 2 hk_clk periods, at 855.414 ns: reg_rdata changed from 000010e5 to 00003200 while reg_ack has been high since 756.641 ns
   BENCH FAIL test R, case 2 reset 8.5 core cycles after reg_req, at 9120.510 ns: reg_rdata changed from 00001d32 to 00003200 while reg_ack has been high since 9106.641 ns
   BENCH FAIL test A, core reset 0 WHILE_TRACKS, at 62085.770 ns: odo_ready changed to 0 7.712 ns after the rising clk edge at 62078.058 ns (rst_n 0)
   BENCH FAIL test A, housekeeping reset 0 ACK_HIGH, at 623281.541 ns: reg_ack changed to 0 24.900 ns after the rising hk_clk edge at 623256.641 ns (hk_rst_n 0)
   BENCH FAIL test B, reset before edge 1507 of the frame, -0.100 ns, at 60906.158 ns: macro pin A_MEN changed 7.712 ns after the rising clk edge at 60898.446 ns (rst_n 0)
   34c7b21 and later: every run of tests R, A, B and L passes (BENCH PASS)

Test L, added with the mend, measures the wait of an access across a core
reset for the interface specification: ``reg_ack`` at the fourth or fifth
``hk_clk`` edge after ``rst_n`` rises for every access performed after the
release (300 accesses at each of three phases), and at the first or second
edge for an access the core had performed before a reset of 46.9 ns or
less. The unit bench of the input, register port and result units now
checks the synchronizers, the run gate and the hold register, 587,333
checks with no error at seeds 1 to 6.

Locked testbench
----------------

The locked bench asks for the stream outputs low at the first clock edge
after ``rst_n`` falls, and for ``reg_ack`` low one ``hk_clk`` cycle after
``hk_rst_n`` falls. The runs ``reset_core``, ``reset_hk``,
``window_resets`` and ``drops`` fail there, on the RTL and on both
netlists, and coverage and mutants cannot run, since they need every run to
pass. These are rows of ``tb/pending``. The other twelve runs pass, and the
other sixteen gate-level runs pass from three random starts and from all
ones.

As a diagnostic only, a copy of the bench outside the repository, with
just those two checks moved three edges (three ``hk_clk`` cycles) later,
ran under sign-off's ``--only design,bench,coverage,mutants`` on the RTL
of 34c7b21:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (99.7% of lines, 97.0% of branches)
   PASS  mutants      2 of 2 items passed      (93.3%, control 100%)

Layout
------

The first layout of 34c7b21 stopped at the sizing stage's floor: setup at
slow was -0.096 ns after sizing, on the residual macro's read of bit 14.
The timing-driven placement had pulled ``residual_capture[14]`` 750 um from
the macro toward its loads, behind two inverters that it had put in, while
its 25 siblings stood at the pins. The macro's clock-to-output takes about
6.8 ns of the 6.94 ns period at slow, so the wire did not fit. Commit
f15dcdb puts each register that a read data pin drives alone, with such
buffers or inverters, just outside the pin edge's halo at the pin's x,
after the timing-driven placement (312 registers).

.. list-table::
   :header-rows: 1

   * - figure (``func_144``, slow)
     - first layout of 34c7b21
     - f15dcdb
   * - setup after detailed placement
     - -0.546 ns
     - -0.333 ns
   * - residual macro's read slack at the clock tree
     - -0.058 ns
     - +0.259 ns
   * - global-route overflow (flow's figure)
     - 429
     - 234
   * - setup after sizing
     - -0.096 ns (stopped)
     - +0.050 ns
   * - hold buffers
     - 1,602
     - 1,095

The layout of f15dcdb, and that of bc768be, wrote the same DEF (SHA-256
b981b4bc...), since the assertions change no gate.

Release run
-----------

A clean clone of commit bc768be, with ``build/`` a link to an empty
folder, ran ``make final THREADS=8``. Its routed DEF has SHA-256
b981b4bc2242bf183d5c5eea1a0c0f7bf7912a63be2f56e4dfe1a9fb1102c983, equal to
the layout of f15dcdb. The checkout then took commit 83712e7, which adds
only the gate-level rows of ``tb/pending``, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
   OPEN  bench        12 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  slack        57 of 57 items passed
   PASS  crossings    12 of 12 items passed
   PASS  clocks       24 of 24 items passed
   OPEN  gatesim      16 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN cherbourg_vo (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.051 ns in ``func_144`` and +0.893 ns in ``func`` at slow,
+18.937 ns in ``shift``; hold +0.104 ns at fast in every mode; die
3,849,431 um2; placed cell area 2,075,427 um2; power 59.12 mW;
``clock_skew_ns`` 0.173; drop 0.045%; 107,115 synthesized cells. Every own
check of ``make signoff`` passed, and it ended with status 0. Among them:

.. code-block:: text

   corner slow: paths from scan_en in the shift mode, ns
   setup  slack   21.406  endpoint u_reg_port.rdata_hold[16]$_DFFE_PP_/SCE
   corner fast: paths from scan_en in the shift mode, ns
   hold   slack    0.324  endpoint u_hypothesis.program_table.alu_a[2]$_DFF_P_/SCE
   PASS build/pnr/main/7_final.v: 16 chains, 16531 flops, every chain shifts as traced
   PASS correlation: 20 endpoints within 20 ps; largest difference setup at slow 1.7 ps, hold at fast 0.1 ps
   PASS layout: 6038 clock edges, no unknown control output, 8 result words, 2 window reads with known data
   11 macros, least lead required at slow 0.45 ns (leads 0.705 to 0.831 ns)
   check_abstract: PASS timing (largest single port 7.7 ps, trk_ready at slow)

CI on fresh clones of eca445c and 472aab2, with an empty HOME, passed all
29 steps and wrote the same DEF.

What was not checked
--------------------

- The tests run in zero-delay simulation. They show in which time step a
  change falls, not glitches or metastability.
- Test B checks the residual macro's pins from the end of the
  configuration. Between frames ``A_ADDR`` follows the held window index,
  which changes at ``hk_clk`` edges while ``A_MEN`` is low, as in 4.0.
- Only one lane is simulated in the reset bench, and both resets at once
  are applied only at power-up.
- The safe take of the read data rests on the clocks of the interface
  specification: four core periods must be longer than one ``hk_clk``
  period, which holds for ``hk_clk`` at 40 MHz and ``clk`` below 160 MHz.
  No check measures it on silicon timing. This reasoning counted one
  ``hk_clk`` period from the first synchronizer stage to the take, where
  there are two, and the take could meet a reload; release 4.2 mends it
  (runs/2026-12-25-release-4.2.rst).
