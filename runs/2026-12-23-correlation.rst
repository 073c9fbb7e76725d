Flow to sign-off correlation
============================

Release 3.0 asks the flow's post-route timing to read the extraction that
sign-off reads, so that the routed repair and the sizing stage work against
sign-off's figures (architecture, section Release 3.0, Correlation; design
review, row R14). This record gives how sign-off extracts, what the flow
now does, and the two layouts on which we compared them.

Cause
-----

A sign-off run leaves its extraction script and command line in its
``parasitics`` folder. It reads the layout in OpenROAD and sets the kit's
resistance on each cut layer (22 ohm on ``Cont``, 20 on ``Via1`` to
``Via4``, 4.0 on ``TopVia1`` and 2.2 on ``TopVia2``). It then extracts once,
with model 0 of the kit's ``IHP_rcx_patterns.rules``, to which the
platform's ``rcx_patterns.rules`` links. The rules are nominal only, so the
slow corner's SPEF carries the same values with a capacitance unit of
1.12 pF and the fast corner's with 0.88 pF, and resistance is not scaled.
Each mode and corner is then timed in a session of its own with that
corner's SPEF.

The flow's routed stages extracted with the layout tool's own extractor at
nominal and read the one file at both corners. On layout A below that
extraction holds 958.2 pF of wire against sign-off's 928.8 pF at nominal and
1,040.3 pF at slow. It also runs on a database whose cut layers still hold
the 2 ohm estimation values of ``setRC.tcl``. Only the sizing stage read a
slow file extracted as sign-off does.

Fix
---

Every routed stage (``6_2_route``, ``6_3_eco``, ``6_4_size`` after each of
its rounds, and ``7_final``) writes its DEF and runs the hand-off views'
extraction script on it in an OpenROAD session of its own. The script reads
the LEF and DEF afresh, so the cut layers keep the kit's values, and scales
the capacitance by 1.12 and 0.88 as sign-off does. The stage reads the slow
file at the slow corner and the fast one at the fast corner, and keeps the
nominal one as its own SPEF for the reports at typical. Each extraction
takes 60 to 76 s, against about 4 s for the layout tool's, so a build takes
about five minutes longer. On both layouts the flow's three files equal
sign-off's in every net's total capacitance and in the sum of every
resistor (931.0, 1,042.7 and 819.3 pF of wire at nominal, slow and fast on
layout B).

``make correlation`` takes sign-off's ten worst setup endpoints at slow and
ten worst hold endpoints at fast in ``func_144`` from its timing tables
(``timing/func_144/CORNER/sta.tsv`` of the run), times them in the flow's
timer on the final database and the final stage's parasitics, and fails if
any pair is more than 20 ps apart. Its self-test fails on a pair 25 ps
apart, on an endpoint that the flow did not time and on a table that was
cut short.

Layouts and runs
----------------

Both layouts are the netlist of commit e9b9c6f, the 3.0 sources before any
change for 144 MHz, laid out with ``make final THREADS=4`` in this change.
The block misses ``func_144`` by about 0.35 ns at slow on the memory read
paths, which the clock tree and RTL work of release 3.0 is to recover, so
the sizing stage stopped the build below its floor each time. We read that
stage's DEF into a database and ran the final stage's own script on it by
hand, then ran ``signoff run signoff/cherbourg_vo.toml --only timing --out
build/signoff/corr_timing`` on each final DEF.

.. list-table::
   :header-rows: 1

   * - layout
     - scripts
     - final DEF SHA-256
   * - A
     - this change, with the sizing floor and recovery margin of 2.1
       (0.1 and 0.16 ns)
     - ae215be1...
   * - B
     - this change as it stands (0.02 and 0.08 ns)
     - cd394013...

Results
-------

On layout B, ``make correlation`` passed (``func_144``, slack in ns,
difference in ps)::

    check  corner  sign-off      flow  flow-so  endpoint
    setup  slow     -0.3546   -0.3560     -1.4  u_memories.g_bank[1].g_slice[1].capture[10]$_DFF_P_/D
    setup  slow     -0.3511   -0.3528     -1.7  u_memories.g_bank[1].g_slice[1].capture[5]$_DFF_P_/D
    hold   fast      0.1207    0.1207      0.0  g_lane[0].u_lane.g_divide[2].result[7]$_DFFE_PP_/SCD
    hold   fast      0.1280    0.1282      0.2  g_lane[0].u_lane.pair_pipe[13][21]$_DFFE_PP_/SCD
    PASS correlation: 20 endpoints within 20 ps; largest difference setup at slow 1.7 ps, hold at fast 0.2 ps

The ten worst setup endpoints are all read paths of one memory, which carry
little wire, so we also timed sign-off's 200 worst setup and 200 worst hold
endpoints, once on the flow's parasitics as they are now and once on the
layout tool's own nominal extraction as the stages made it before (the same
timer and constraints, on the same final database). The difference is the
flow's slack less sign-off's.

.. list-table::
   :header-rows: 1

   * - endpoints, layout B
     - flow before
     - flow now
   * - 10 worst setup at slow
     - +6.8 to +9.4 ps
     - -1.7 to -0.3 ps
   * - 10 worst hold at fast
     - -1.9 to +16.1 ps
     - -0.1 to +0.2 ps
   * - 200 worst setup at slow
     - -24.3 to +249.2 ps, mean +22.5, 146 over 20 ps
     - -2.7 to +0.3 ps, mean -0.7
   * - 200 worst hold at fast
     - -5.2 to +28.0 ps, mean +8.2, 18 over 20 ps
     - -1.2 to +6.1 ps, mean 0.0

The largest gap before was on ``u_refine.u_solver.issue_b[0]``, where the
flow read +0.343 ns and sign-off +0.094 ns, with the solver's multiplier
rows close behind. On layout A the figures were alike: 20 endpoints within
1.7 ps, and on the 200 worst before -23.9 to +443.4 ps at setup and -5.2 to
+27.9 ps at hold, now -2.6 to +0.5 ps and -1.2 to +5.0 ps.

The flow's figures of the whole block now stand beside sign-off's in both
functional modes. The flow's ``func`` figures come from the final block
timed again at 7.8125 ns (``7_final_func.metrics``).

.. list-table::
   :header-rows: 1

   * - layout B, ns
     - flow
     - sign-off
   * - setup at slow, ``func_144``
     - -0.356
     - -0.3546
   * - setup at slow, ``func``
     - +0.486
     - +0.4874
   * - hold at slow, both modes
     - +0.322
     - +0.3222
   * - hold at fast, both modes
     - +0.121
     - +0.1207
   * - total negative setup slack at slow, ``func_144``
     - -29.28
     - -29.17

``make flow-check`` on layout B passes every item but ``func_144`` setup at
slow. On layout A the flow read -0.351 and +0.491 ns at setup, and sign-off
-0.3494 and +0.4927 ns.

Sizing margin
-------------

With the flow reading sign-off's extraction, the 0.1 ns that the sizing
stage kept for the old gap is no longer needed. On the 200 worst setup
endpoints the flow read at most 0.5 ps more than sign-off. We set the
floor to the 20 ps that ``make correlation`` allows, because a block that
keeps that floor in the flow keeps its setup slack at sign-off's slow
corner as long as the flow stays within the bound. Recovery stops 60 ps
above the floor (0.08 ns), as before, for the slack that the rerouted nets
take.
The hold margin stays at 0.08 ns, which is now room for an ECO alone.

On layout B the lower margin let power recovery resize 1,214 cells
(30 on layout A), and setup at slow moved from -0.353 to -0.356 ns. Hold
buffers went from 2,050 after the routed repair to 2,236 after sizing
(2,227 on layout A), against the review's bound of 2,282. We did not
measure power on either layout.

Not checked
-----------

- Neither layout meets ``func_144`` (-0.355 ns at slow on the memory read
  paths), so the sizing stage stopped the build both times, and the final
  stage was run by hand on that stage's DEF. The sizing floor and recovery
  margin have not been seen on a block with positive slack.
- No build of this netlist with the old extraction was made, so the hold
  buffers that hold repair on sign-off's fast extraction costs are not known
  for it.
- Sign-off ran with ``--only timing`` alone. ``make views`` and the
  constraints part of the abstract check ran on layout B, the rest of
  ``make abstract-check`` did not. The idle power check and the drop
  figures still read ``func`` only.
- ``make check`` stops at its last line, ``signoff validate
  signoff/cherbourg_vo_eco.toml``, since that file was retired at e9b9c6f.
  Its other lines, the flow result cases included, passed.
