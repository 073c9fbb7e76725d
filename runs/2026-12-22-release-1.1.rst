Release 1.1: the residual window as a functional ECO
=====================================================

Release 1.1 makes the residual memory readable through the register port
(0x1000 to 0x17FC, and ``WINDOW`` at 0x0034), as the interface
specification's section Residual window gives. The block was signed off as
release 1.0, so the change is a functional ECO on the routed database of
1.0 rather than a new layout. The 1.0 sources stay as they are, the change
is ``eco/residual_window.patch``, and ``make eco`` carries it into the
routed block (Functional ECO on the routed block).

Sign-off from a clean checkout
------------------------------

A fresh clone of c555d38 with an empty build folder ran::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt 1.0 byte for byte (routed DEF SHA-256 572ef846...) and signed
it off with every own check passing::

    SIGNOFF PASS cherbourg_vo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ECO then failed one check, clock slew. The same checkout was brought to
b979409, whose placement stage fixes it, and ran ``make eco-signoff
SIGNOFF_FLAGS=--record``. That ended ``SIGNOFF PASS cherbourg_vo_eco: 30
passed`` (setup +0.123 ns), but the floorplan check among the own checks
failed the chains' balance. The next section gives both failures and their
fixes. Brought to 36225e2, whose patch stage fixes the balance, the same
checkout ran ``make eco-signoff SIGNOFF_FLAGS=--record`` again. The ECO
stages restarted at the patch, and the sign-off of the ECO, its own
checks, its views and their check followed::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 262 changes
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        2 of 2 items passed
            note: cells_added = 732, with no bound
            note: cells_removed = 262, with no bound
            note: cells_resized = 0, with no bound
            note: cells_moved = 0, with no bound
            note: nets_rerouted = 1754, with no bound
    SIGNOFF PASS cherbourg_vo_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS layout: 6021 clock edges, no unknown control output, 8 result words, 2 window reads with known data
    PASS build/pnr/eco/4_final.v: 16 chains, 16495 flops, every chain shifts as traced
    idle / busy standard-cell power: 3.5% (limit 15%)
    PASS idle power
    check_no_512x64: PASS, 200 files
    check_floorplan: all targets held
    PASS flow result
    check_abstract: PASS lef
    check_abstract: PASS sdc
    check_abstract: PASS timing

The timing views of the ECO's database lie within 8.6 ps (slow), 7.0 ps
(typical) and 5.6 ps (fast) of flat timing of the routed block, and no
bound of the hand-off SDC is looser than sign-off's at any corner.

The ECO's routed DEF (SHA-256 ae3519b4...) was the same as in the
development checkout. The recorded figures of both configurations are in
runs/signoff.csv; the record check compares them from the next run on. CI
(``.ci/run`` from a fresh clone of 36225e2 with an empty HOME) passed 25
steps and failed none in 19 minutes.

The RTL and the benches
-----------------------

The patch changes the register unit and the top: a window read waits in
the register unit until the memory is free, goes to the memory through a
multiplexer behind the frame's own write and read, is captured by the
existing capture register one edge later, and loads the read data and
raises the acknowledge at the same edge (review rows R1 to R5). The issue
condition blocks the whole final pass and the one cycle in each refinement
track in which the refinement reads. A copy of the RTL in which the window
won that cycle failed the pose comparison at frame 0x20, which confirmed
that the cycle must be excluded.

Synthesis of the patched copy gives 112,781 cells against 112,203, and
16,495 registers against 16,440. About 420 of the 578 cells are the new
logic (register unit +296, memories +69, top +54, from synthesis with the
units kept); the rest is synthesis drawing unrelated logic anew, which the
ECO does not take.

With the patch the bench has 11 runs and passes in the sign-off's build
(runs ``test=window`` and ``test=window_resets`` are new). The workload
still prints ``FIGURE frame_cycles 41977``, and the window run prints
``FIGURE window_wait_cycles 1092``, which is 2N + 68 at N = 512, the worst
wait that the specification derives. Coverage reached 99.7% of lines and
97.9% of branches, and mutants 28 of 30 and 20 of 20 in control logic in
the default draw. A mutant in the residual saturation survived the first
run, because no test read a saturated word; the window run now reads every
word after frames 3 to 10 and catches it. In three more draws, 10 of the 11
mutants that fell in the new logic were caught. The survivor holds the
window's read request high at the memory's read enable, which only adds
reads that no output uses.

The ECO stage
-------------

The stage compares the functions of every endpoint of the two synthesized
netlists by simulation and proof, since a structural comparison called
most of the block changed: the new synthesis redrew unrelated logic and
even gated the 120 bits of ``u_input.odo_record`` with 24 clock gates that
1.0 had left out. 108 endpoints changed: 53 functions (32 read data bits,
9 address and 8 write data pins of the residual memory, its chip and read
enables, the read gate's enable and the acknowledge) and 55 new registers
(25 capture bits, 16 pass count, 10 track count and 4 control). The 24
unpartnered clock gates keep their registers' next state, which the
equivalence proofs confirm.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 732 (372 logic cells copied from the new netlist, 55 flops, 25 tie
       cells, 19 clock leaf buffers, and repair and hold buffers)
   * - cells removed
     - 262, the old logic of the changed endpoints
   * - cells resized, cells moved
     - 0, 0
   * - nets routed again
     - 1,219 by the stage; sign-off counts 1,754, with the neighbours
       that the router rewired
   * - router violations, antenna nets, unrouted nets
     - 0, 0, 0
   * - run time from an empty ECO folder, eight threads
     - about 2.5 minutes

The new flops are scan flops on the chain and the clock leaf of a flop of
the same gate: the 25 capture bits on the leaves of
``u_memories.residual_capture``, the rest in the register unit. The scan
check shifts all 16 chains, now 16,495 flops.

Timing
------

The new paths, at the slow corner unless marked, from the stage's reports
at the ECO's placement and after its route (``2_place.paths.rpt``,
``4_final.paths.rpt``):

.. list-table::
   :header-rows: 1

   * - path
     - slack at placement
     - slack routed
   * - register port's held address to the memory's address
       (``set_max_delay`` of the crossing)
     - 5.764 ns
     - 5.957 ns
   * - register unit to the memory's chip enable
     - 2.541 ns
     - 2.695 ns
   * - memory output to the capture register
     - 0.287 ns
     - 0.389 ns
   * - capture register to the read data register
     - 2.194 ns
     - 3.151 ns
   * - memory output to the capture register, hold at fast
     - 1.819 ns
     - 1.892 ns
   * - capture register to the read data register, hold at fast
     - 0.463 ns
     - 0.474 ns

The worst path into the memory's address stays the refinement's read
(1.814 ns routed). The capture flops stand up to 490 um from the memory's pins, since the
rows beside it are full, and they are clocked by leaf copies beside them. At placement the block's worst setup slack read -0.061 ns, on
a path that the route then closed. The whole block, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sign-off setup slack at slow
     - +0.391 ns
     - +0.320 ns
   * - sign-off hold slack at fast
     - +0.107 ns
     - +0.100 ns
   * - flow's setup slack after route, slow
     - +0.442 ns
     - +0.389 ns (4_final)
   * - flow's hold slack after route, fast
     - +0.127 ns
     - +0.071 ns (4_final)
   * - workload power
     - 94.0 mW
     - 95.0 mW
   * - static drop (sign-off, typical)
     - 1.15 mV
     - 1.116 mV

What failed on the way
----------------------

- The sign-off of b979409 passed, but the floorplan check failed the
  chains' balance::

      FAIL scan: core chains hold 1092 to 1117 flops, not balanced

  The patch stage had put each new flop into the chain of its nearest scan
  flop, so the 55 flops fell on a few chains, where the check allows a
  spread of 1% of the longest chain (11 flops). Each new flop now goes
  ahead of the nearest flop of one of the shortest chains of its domain,
  and the core chains hold 1,095 to 1,096 flops. The longer scan wires took
  hold buffers (732 cells added, against 640), and sign-off's setup slack
  rose from +0.123 ns to +0.320 ns, since the placement changed with them.
- The first whole sign-off of the ECO (clean checkout of c555d38) failed
  one check, clock slew at 19 pins::

      FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 410.58 ps (at most 150),
          u_memories.residual_capture[9]$_DFF_P_/CLK; 19 of 16495 pins over

  The patch stage had chosen each new flop's clock leaf before
  legalization, and the placer then took the flops up to 490 um away. The
  placement stage now moves each new flop farther than 120 um from its
  leaf buffer to the nearest leaf of the same tree with room, or to a copy
  of its leaf buffer beside it. The first version fed the copies from the
  leaves' own feed net, which broke the fan-out limit on three clock nets
  (13 loads against 8). The second fed them from the nearest trunk net with
  room, at any level, which clocked ``residual_capture[31]`` early and
  missed setup by 0.31 ns in the flow. The third feeds them from the level
  that feeds the leaves (19 copies), and sign-off's clocks, slack and
  electrical checks pass, with setup at +0.123 ns against +0.391 ns in 1.0.
- The first comparison of the netlists was structural, and it called most
  of the block changed. It now compares functions, proved by ABC, and
  counts an undecided pair as changed.
- The rows beside the residual memory are full, so the detailed placer put
  some new capture flops up to 490 um from the memory's pins. Their routed
  slack came out up to 0.55 ns below the placement estimate, and the first
  routes missed setup by up to 0.26 ns. The stage now repairs the paths
  that it touched to 0.8 ns in hand at placement.
- The repair moved six unchanged cells by one site, which the frozen check
  would fail. The start block's cells are now locked for the whole
  placement stage.
- The layout-against-synthesis proof of 1.0 failed on the ECO, whose block
  keeps 1.0's enable multiplexers where the new synthesis gated the clock.
  The ECO's job takes library clock gates as enables.

Findings on release 1.0
-----------------------

Hand-off bound of ``scan_out``. The 84 ps that the abstract check reported
as looser at slow in shift came from the layout tool's timer, which the
check used to read both constraint files. It credits the clock path that a
budget's reference register shares with the launching register, and the
hand-off's reference register shares the triangulation gate with chain 7's
last flop (124.8 ps of credit, against 40.9 ps for the register that the
project's file resolves to). Sign-off's timer reads ``scan_out[7]`` at
+24.5096 ns with either file. The generator still took one reference
register over all three corners, which left some bounds up to 0.75 ps
looser than sign-off at one corner. It now tightens each kind of bound by
its largest gap over the corners, plus 1 ps, and the abstract check reads
every port's four bounds at each corner in sign-off's timer and fails on
any looser bound. It fails on tests/cases/views/shift_before_tree.sdc
(338 findings).

Supply drop. The flow's final stage read 24.4 mV (2.26%) on VDD at the slow
corner with the timer's default activity, and sign-off 1.15 mV (0.10%) at
the typical corner on the workload. Both were run again on the 1.0 layout
(routed DEF SHA-256 572ef846...), with ``signoff run ... --only power,ir``
for the workload's activity and the new ``make supply-drop`` for sign-off's
analysis at each corner. Two causes account for the gap. The flow's
database holds the estimation resistances of ``set_layer_rc`` (Metal1
1.37 ohm per square against the kit's 0.135, a via cut 2 ohm against 20),
and its drop analysis reads them, so the worst spot, a Metal1 rail end
beyond the outermost strap, reads far too high. The default activity draws
four to five times the workload's power. With the kit's resistances and
the workload's activity the layout's OpenROAD gives sign-off's figures at
the typical corner:

.. list-table::
   :header-rows: 1

   * - analysis, slow corner unless marked
     - resistances
     - activity
     - power
     - VDD
     - VSS
   * - flow's final stage
     - flow database
     - default
     - 262 mW
     - 24.4 mV
     - 10.2 mV
   * - layout tool on the DEF
     - kit
     - default
     - 260 mW
     - 5.64 mV
     - 2.96 mV
   * - OpenROAD on the DEF
     - kit
     - default
     - 350 mW
     - 7.89 mV
     - 3.39 mV
   * - ``make supply-drop``
     - kit
     - workload
     - 76.8 mW
     - 0.540 mV
     - 1.018 mV
   * - ``make supply-drop``, typical
     - kit
     - workload
     - 93.8 mW
     - 0.611 mV
     - 1.151 mV
   * - ``make supply-drop``, fast
     - kit
     - workload
     - 115 mW
     - 0.684 mV
     - 1.293 mV
   * - sign-off's ir check, typical
     - kit
     - workload
     - 94.0 mW
     - 0.611 mV
     - 1.15 mV

The chip grid must budget the block's drop as 0.1% of the supply on each
rail (0.098% on VSS at the fast corner, rounded up), which leaves 2.9%
(31.3 mV at 1.08 V) to the chip's grid. The integration notes say so in
their section Supply. The flow's final stage was not changed, since the
1.0 scripts stay as they are, so its drop figure still reads the estimation
resistances. Dynamic drop was not analysed.

Run table. The row ``standin`` was a layout of a stand-in netlist from
outside the repository, run before the RTL existed. It decided nothing, and
the table now says so.

Release names. The README names each release by its commit.

Tie cells. The 15,678 tie cells and their 1.8 points of utilization are a
cost of the library, which the integration notes now state. The ECO keeps
the rule and ties each new constant pin by a cell of its own.

Not checked
-----------

- DRC ran without the kit's extra rules, as for 1.0.
- The block has not been placed in the processor's top.
- The window's pass count wrapping at 65,536 is not tested, and a window
  read in the cycle after a refinement read is aimed at only in the unit
  bench of the register port.
- One mutant in the new logic survives in extra draws (the window's read
  request held high at the memory's read enable, adding reads that no
  output uses).
- The ECO's sign-off setup slack is +0.320 ns, against +0.391 ns in 1.0,
  and its hold slack +0.100 ns against +0.107 ns.
- The ECO stage's final-stage script repeats most of the main flow's, since
  the 1.0 scripts stay as they are.
