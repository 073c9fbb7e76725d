Functional ECO on the routed block
==================================

The functional-ECO stage carries a change of the sources into a signed-off
routed block without a new layout. Make applies the change to a copy of the
sources, synthesizes the copy as the release was synthesized, and the stage
copies the difference between the two netlists into the routed database.
Ports, pin shapes and order, the outline and the place of every unchanged
cell stay as they were. Release 1.1 was made this way, with the residual
window as a patch on the 1.0 layout.

From release 2.0 on, the window is part of the sources and the stage stays
in the flow for the next change. The change is the patches that ``eco/``
holds, applied in name order with ``patch -p1``. Today ``eco/`` holds none,
so the stage runs with no change and must add, remove and move nothing.
Release 2.0 also carries spare cells, which the stage leaves alone, as the
design review, row R6, asks. Mapping a change onto the spare cells, with
the base layers frozen, is the work of the first metal-only ECO and not of
this stage.

This note describes the stage as the make rules of ``flow/eco.mk`` run it.

Running it
----------

``make eco`` builds everything up to the ECO's GDS, and ``make eco-final``
stops after the final stage, which is where CI stops. Each stage restarts
from its input when the hash of its scripts, settings and inputs changes,
as the stages of the main layout do. The start is the main layout's
``build/pnr/main/7_final.odb``, with the stitch report beside it, and it is
built first if it is missing.

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - result
   * - sources
     - copies the project's sources to ``build/eco/src``, keeping the
       copy's own build folder, applies the patches of ``eco/``, and writes
       ``build/eco/design.json``, whose paths lead into the copy
     - ``build/eco/src``
   * - synthesis
     - the copy's own ``make synth``: the release's synthesis script and
       constraints on the copied sources
     - ``build/eco/src/build/syn/cherbourg_vo.v``
   * - cones
     - finds the changed endpoints and writes the patch of the routed block
       (``scripts/eco_cones.py``)
     - ``build/eco/endpoints.txt``, ``build/eco/patch.txt``
   * - 1_patch
     - new cells, new flops on clock leaves and scan chains, reconnected
       endpoints, and the sweep of logic that drives nothing
     - ``build/pnr/eco/1_patch.odb``
   * - 2_place
     - legalizes the new cells, repairs the touched nets, reports the new
       paths
     - ``2_place.odb``, ``2_place.def``, ``2_place.paths.rpt``
   * - 3_route
     - incremental global route and detailed route of the changed nets,
       antenna repair where needed
     - ``3_route.odb``, ``3_route.v``
   * - 4_final
     - fill, final views, the ECO's figures
     - ``4_final.def``, ``4_final.v``, ``eco.metrics``, the GDS

With no patch the cones step finds no changed endpoint and writes an empty
patch file, and the layout stages then only take the fill out and put it
back. The patch stage skips blank lines, because the cone tool used to
write a lone newline for an empty patch, which stopped the stage.

Changed endpoints
-----------------

A new synthesis of a slightly changed RTL does not give the same gates
elsewhere in the block. Gate and net names are drawn anew, the random logic
of unrelated units takes other forms, and on the residual window patch the
new netlist even gated the 120 bits of ``u_input.odo_record`` with 24 clock
gates that 1.0 had left out. A structural comparison would therefore call
most of the block changed. We compare functions instead.

Every endpoint of the new netlist is paired with the same endpoint of the
old one: the next state of each register, its reset pin, the enable of each
clock gate, each input pin of a macro and each output port. Registers and
macros pair by name, with the ``$_DFF...`` suffix dropped, and clock gates
pair where each holds most of the other's registers. The next state of a
register is its D input where the chain of clock gates above it is open and
its own output where it is closed, so a register that moves between a gate
and a hold multiplexer compares as unchanged. The leaves of each function
are register outputs, ports and macro outputs, named alike in both
netlists.

Each pair is first simulated on 2,048 random patterns, a quarter each at a
density of ones of 1/2, 1/8, 7/8 and 1/32, so that resets and address
decodes are exercised. Pairs that agree are handed to ABC as one miter with
an output per pair, swept with ``&fraig`` and then solved output by output
with ``&sat``. Only proved pairs count as unchanged. A pair that stays
undecided counts as changed, which copies more logic than needed but never
less. On the full block the two comparisons (the new netlist against the
old one, and against the routed netlist) take about a minute together.

Copying the cones
-----------------

The new logic of a changed endpoint is copied from the new netlist, gate by
gate from the endpoint backwards, until it reaches a net that the routed
block already carries. Such a net is either the same function by structure
(buffers are looked through) or one that simulates alike and is proved
equal by ABC. Register outputs, ports and macro outputs always end the
copy. Where several nets of the block carry the function, as on a buffer
tree, the patch stage connects the one whose driver lies nearest to the new
cell, with a penalty on nets that already have eight loads. Constants get a
tie cell for each pin, as in the main flow.

New flops become the scan twin that the main flow would choose, with their
names from the new netlist. The clock comes from the leaf net of a register
of the block on the same clock gate, preferring the registers whose names
share the longest start with the new one, and never a leaf that already
drives eight sinks. Where every such leaf is full, the nearest leaf buffer
is copied with the same input. Each new flop goes into one of the shortest
chains of its clock domain, just ahead of the nearest flop of that chain,
and takes that flop's scan enable, so the chains stay balanced and no chain
changes its first or last flop. The stage writes ``scan_chains.txt`` again,
traced from each scan output, for the scan check.

A register whose next state changed keeps its clock where the new D input
alone gives the new next state under the clock gates that it already has,
which was so for every register of the residual window patch. Otherwise
its clock pin moves to a leaf of the gate that clocks it in the new netlist,
chosen as for a new flop. The flow stops with a message where a register
would need a clock gate that the block lacks, where a register of the block
is gone from the new netlist, or where an output port has no port buffer to
take its new function.

After the reconnections the sweep removes, in rounds, the logic that the
patch left driving nothing but antenna diodes. Its first round takes the
cells on the nets that the patch touched, and each later round the cells
on the input nets of those just removed. Logic that already drove nothing
in the start block therefore stays as it was signed off. The layout of the
main flow at eb67b78 holds 451 such cells, tie cells whose only load is an
antenna diode, and the earlier sweep over every cell of the block removed
all of them in a run with no change. On the residual window patch the
sweep removes the same 262 cells as before. Registers, macros, clock gates, clock
tree cells, antenna diodes, tap and fill cells and spare cells are never
removed. Diodes left on a removed net are disconnected and stay where they
are.

Spare cells
-----------

Release 2.0 places groups of spare cells over the standard-cell rows
before global placement (the architecture, section Release 2.0). Their
instances are named ``spare_*``, their inputs go to shared tie-low cells,
the flop's reset goes to a tie-high cell, and their outputs are open. A
spare flop is on no scan chain.

Written for release 1.1, the stage met these cells three ways. The cone
tool traced the clock of a spare flop to its tie cell and stopped. Had it
gone on, it would have counted every spare flop as a register gone from the
new netlist, which stops the patch. The sweep would then have removed every
spare gate, because a spare gate drives nothing, and with them the tie cells
that fed only spare gates, and it would have written all of them into its
own list of frozen-placement exceptions. Starting the sweep from the
patch's nets does not protect the spares on its own, because a tie cell
may be shared by a gate of a changed cone and by spare gates. Once that
gate is removed, the sweep's next round reaches every spare gate on the
tie's net.

The stage now finds the spare cells by name and leaves them out of every
step, as the table shows.

.. list-table::
   :header-rows: 1

   * - step
     - what it does with ``spare_*`` cells
   * - cone tool
     - no register, no endpoint and no clock to trace, and no net that a
       copied cone may reuse. ``endpoints.txt`` counts them (``layout: 6
       spare cells left alone, 1 of them flops`` on the self-test). A
       synthesized netlist that holds such a name is refused, since the
       prefix is kept for the layout.
   * - patch stage
     - refuses a patch line that reconnects a spare cell, takes none as a
       clock peer of a new or moved flop, and puts no new flop beside one
       in a scan chain
   * - sweep
     - skips them, so their tie cells keep their loads and stay too
   * - placement stage
     - never moves one to another clock leaf. They are fixed, so the
       legalizer does not move them either.

The procedures ``eco_is_spare`` and ``eco_without_spares`` in
``flow/eco_common.tcl`` hold the name pattern for the layout scripts. The
sweep is the procedure ``eco_sweep`` there, so that the self-test runs the
same code as the patch stage.

Placement, repair and route
---------------------------

The start block's cells are locked for the whole placement stage, and
marked dont_touch during the repair, so only new cells move and only nets
that the patch touched are buffered or sized. The lock is needed beside
dont_touch, because the repair otherwise shifts neighbours of the buffers
it inserts by a site. New cells start at the mean place of their placed
neighbours, where a macro pin counts at its own place and four times over.

The patch stage chooses each new flop's clock leaf before legalization, and
the placer can take a flop far from it. On the first whole sign-off of the
1.1 ECO this broke the clock slew limit at 19 clock pins (410.58 ps against
150 ps at typical, ``u_memories.residual_capture[9]``). The placement stage
therefore looks at each new flop again after legalization. One farther than
120 um from its leaf buffer joins the nearest leaf of the same tree that has
room under the fan-out of eight, or a copy of its own leaf buffer, fed from
the nearest net with room at the level that feeds the leaves, so that its
flops keep their latency and no clock net goes over the fan-out limit. On
the residual window patch all 55 new flops moved and 19 leaf buffers were
copied.

The rows beside the residual memory were full in 1.1, so the detailed
placer took some new capture flops up to 490 um from their macro pins. The
routed slack of such a path read up to 0.55 ns below its estimate at
placement, so the touched paths are repaired at placement to 0.8 ns in
hand. Hold is repaired to the main flow's margin (flow/settings.tcl, 0.06 ns from release 3.0).

The route stage starts an incremental global route, takes every changed net
off its pins and puts it back, so that the router sees it as changed,
removes its wires, and routes. Nets of new, moved or resized cells and of
reconnected pins are routed again. Antenna repair and a new detailed route
follow where ``check_antennas`` finds a net, up to three times.

No change
---------

With no patch the stage must leave the block as it found it. ``make
eco-unchanged`` runs the stage with ``ECO_RUN=unchanged``, which takes no
patch whatever ``eco/`` holds and works in folders of its own,
``build/eco_unchanged`` for the cones and ``build/pnr/eco_unchanged`` for
the layout. Its new netlist is the head's ``build/syn/cherbourg_vo.v``,
because a copy without a patch holds the head's sources and is synthesized
by the same script. The run therefore stands beside a patch in ``eco/``,
such as the one of release 2.1, and leaves ``build/pnr/eco`` to it.

The target then runs ``scripts/check_eco_unchanged.py`` on the final
stage's ``eco.metrics`` and on the components of the main layout's
``7_final.def`` and the run's ``4_final.def``. It fails when a cell was
added, removed or resized, or when a placed cell, spare cells included,
stands elsewhere or in another orientation. Fill is left out, because the
last stage takes it out and puts it back. The other ECO targets take
``ECO_RUN=unchanged`` as well, for example ``make eco-flow-check
ECO_RUN=unchanged``, and then read the no-change run's folders.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make eco-selftest``
     - the cone tool on the small netlists of ``tests/cases/eco``: three
       changed endpoints of ``new.v`` against ``layout.v`` and the same
       three against ``layout_spares.v``, with no spare cell in the
       endpoints or the patch. ``new_gated.v`` is refused for its new clock
       gate, and ``new_spare.v`` for a synthesized cell named like a spare.
       In ``sweep_spares.v``, once ``r1/D`` is taken off its net as a
       patch line would, the sweep removes ``g1``, ``g2`` and ``g3``, and
       neither the spare cells that share ``tie_0`` with ``g2`` nor
       ``idle_tie``, which drove nothing from the start. The no-change
       check passes on equal layouts and fails on a removed and on a moved
       spare flop.
   * - ``make eco-unchanged``
     - the stage with no patch in its own folders, and the no-change check
       above
   * - ``make eco-flow-check``
     - the main flow's result check on the ECO's metrics and netlist
   * - ``make eco-check-scan``
     - the scan flush through all sixteen chains of the ECO's netlist
   * - ``make eco-equivalence``
     - the ECO's layout netlist against its synthesized netlist, register
       by register, with library clock gates taken as enables, because the
       layout keeps the block's enables where the new synthesis gated them
   * - ``make eco-checks``
     - the scan, size, 512x64, floorplan, flow-result and no-change checks
       on the ECO's final layout

The stage still writes the sweep's removals to
``build/pnr/eco/frozen_except.toml``, for a sign-off of a future change
against the frozen placement. The ECO's own sign-off configuration was
retired with the residual window patch.

Runs
----

These runs were made on 2026-12-23 with the scripts of this note.
``make eco-selftest`` passed. Run once against the cone tool of release
1.1, the spare case stopped where the design review says::

    eco_cones: tests/cases/eco/layout_spares.v: clock net spare_low_1 comes from tie_1 (sg13g2_tielo)

With the spare test taken out of ``eco_sweep``, the sweep case removed
``g1`` to ``g3``, the five spare gates and ``tie_0``, and the self-test
failed on that list.

.. list-table::
   :header-rows: 1

   * - start
     - patch
     - result
   * - the main flow's layout at eb67b78, built in a build folder of our
       own (``make eco-unchanged THREADS=4``), no spare cells
     - none
     - 0 endpoints changed, 11,924 pairs proved against the layout. Nothing
       added, removed, resized or moved among 141,712 placed cells, so
       ``make eco-unchanged`` passes, and ``make eco-flow-check`` passes.
   * - release 1.1's routed database (the ECO's result at 36225e2), the
       four layout stages by hand at four threads
     - none
     - 1, 12, 10 and 8 s for the stages, nothing added, removed, resized or
       moved among 141,583 placed cells
   * - release 1.0's routed database, the patch stage alone by hand
     - the residual window patch of release 1.1
     - 372 logic cells and 55 flops added and 262 cells swept. The swept
       list, the frozen exceptions, the touched nets and the stitch report
       are byte for byte those of the 1.1 ECO.
   * - release 2.0's routed database (final DEF SHA-256 de0f5751...),
       ``make eco-unchanged THREADS=8`` with a one-line bench patch in
       ``eco/``
     - none, by ``ECO_RUN=unchanged``
     - 0 endpoints changed, 1,694 spare cells left alone, nothing added,
       removed, resized or moved among 126,349 placed cells, in 1 min 35 s.
       Run again with the patch still there, the target found every stage
       up to date and passed in 11 s.

Before the sweep was started from the patch's nets, the first of these runs
swept the 451 idle tie cells and ``make eco-unchanged`` failed with
``cells_removed 451``. Before the blank-line fix the patch stage had
stopped on the empty patch (``eco: cannot apply '' lines``).

The stage with its spare rules has not yet run on a database with spare
cells. The sweep's spare rule is shown on the small case only, and the
other spare rules of the patch and placement stages (no reconnection, no
clock peer, no place in a scan chain, no leaf move) have not run on a spare
cell at all. On the first 2.0 layout with spare cells, ``make
eco-unchanged`` ran with a stage that did not yet leave them alone, and the
cone tool stopped on a spare flop's tied clock (run record Spare cells and
shared tie cells, release 2.0). ``make eco-unchanged`` is a CI step and a
release check (Cherbourg-VO project checks, section Release checks). The
figures of the residual window patch itself (732 cells added, 262 removed,
1,754 nets routed again) are in the run record Release 1.1: the residual
window as a functional ECO.

Metal-only mapping
------------------

Release 2.1 is made on the 2.0 routed database with the base layers frozen
(the architecture, section Release 2.1), so its new logic must be built
from the spare cells that 2.0 carries. The first step of the metal-only
mode maps the changed cones onto the spare kinds and writes a logical
patch. The layout stage then assigns each gate of that patch to a spare
instance. ``make eco-metal-map`` runs ``scripts/eco_metal_map.py`` on the
synthesized netlist of the patched sources and on the routed netlist
``build/pnr/main/7_final.v``. It writes ``build/eco/metal_patch.txt``, the
report ``build/eco/metal_map.txt`` and the patched layout netlist
``build/eco/metal_patched.v``, which its final proof reads.
``ECO_METAL_NEW`` names another synthesized netlist for a trial.

Copying each changed cone, as the functional stage does, does not fit the
spares. On the trial change below the cone tool copies 119 logic cells of
any kind in the library, while a spare group holds ten gates of seven kinds
and one flop. We therefore rectify the old logic at as few nets as we can
and keep the rest of it.

Rectification points
~~~~~~~~~~~~~~~~~~~~

The changed endpoints come from the functional stage's comparison (section
Changed endpoints above). A candidate point is a net of the layout in the
fan-in of an endpoint that is still wrong, with a set of its sinks: all of
them, or only those whose fan-out reaches nothing but changed endpoints. A
net and the copies that buffers make of it count as one net, so that a
rebuffered enable is rectified as a whole. The fan-out of the sinks is
simulated with the net forced to 0 and to 1. On each pattern the
rectified value r' must make every endpoint of that fan-out equal to the
new netlist's function, which for an unchanged endpoint is its old one. The
candidate is valid when 0 or 1 does so on every pattern. r' is then known
on a care set and free elsewhere.

The points are chosen one at a time. A valid candidate scores the
endpoints that it puts right, divided by the cost of its cheapest
implementation plus a tenth for each sink and two for the point itself.
One point for sixteen counter bits therefore wins over several cheaper
points for a few bits each. Between equal scores the point with the
smaller fan-out wins, because it leaves more of the old logic intact for
later points to reuse.

A point whose sinks all move frees the cell that drove them. Where that
cell is stronger than the strongest spare (``buf_2``), the new gate, of
drive 1, would take over wiring that was sized for it. Such a point is
charged the spare buffers that would restore the drive, one ``buf_2``
(1.5) for each doubling above drive 2, added to its cost. The charge
entered after the first 2.1 layout: the odometry enable ``net22059`` was
driven by a repair inverter ``rebuffer22059`` (``inv_4``, five sinks,
0.070 pF), and the point there put an AOI21 of drive 1 on that net, 0.84 ns
on a port path that had 0.76 ns to spare (release 2.1 record). With the
charge the point moves to the inverter's input ``_053796_``, whose single
sink is the inverter, and the inverter stays as the net's driver.

Implementations
~~~~~~~~~~~~~~~

r' is built over a pool of nets whose leaves all belong to the point's
fan-out. The nets of that fan-out itself are left out, since they would
close a loop, and the gates of earlier points are in the pool. A kind that
a spare group holds twice (inverter, NAND2, NOR2) costs 1, and a kind that
it holds once (AOI21, MUX2, XOR2, buffer) costs 1.5. The tool tries, in
this order:

- a constant (a tie net), a net of the pool, or its complement through one
  inverter
- one gate over pool nets, found by signatures masked to the care set
- two gates: one gate with an inverter on its output or inputs, or a
  2-input gate over a net and a one-gate implementation of its other input
- an AND and OR decomposition over pool nets, mapped onto the kinds by
  ABC. Each step of the decomposition takes the nets that the wanted value
  implies and that rule out most of the remaining patterns.
- the node of the new netlist that gives r' on the care set, cut at nodes
  that ABC proves equal to pool nets, and mapped onto the kinds by ABC

An inverter of an inverted signal is folded away, and every implementation
is simulated against r' once more before it is used.

Patterns
~~~~~~~~

The tool simulates 4,096 random patterns in eight slices, two at a
density of ones of 1/2 and one each at 1/8, 7/8, 1/32, 31/32, 1/128 and
127/128. Random patterns alone miss two cases that matter here. A read of
``STATUS`` needs all sixteen address bits to match, together with a
request and an open clock gate, and none of the random patterns gives one,
so ``u_registers.rdata[4]`` looked unchanged. A full-field detect that
leaves out one counter bit also passes every random pattern, since a
counter one short of full with a drop in the same cycle is as rare. The
tool therefore adds up to 6,144 patterns from ABC's SAT solver:

- for each changed endpoint that fewer than 16 patterns tell apart from its
  new function, a counterexample and its neighbours at a distance of one
  leaf
- for each set of changed endpoints with the same leaves, and for the new
  register, one pattern for each leaf in which that leaf decides the value,
  and the same pattern with the leaf flipped
- for each endpoint that the final proof refutes, the counterexample and
  its neighbours, after which the mapping starts again, up to five times

The new register
~~~~~~~~~~~~~~~~

A register of the new netlist that the layout lacks becomes a ``flop``
line. Its D input implements the register's next state, clock gates
included, so the flop can take an ungated leaf of its clock. Its reset is
the reset net of the ungated layout register on the same clock whose name
shares most with it, where the two are the same function. For the drop-seen
flag this is the reset of ``u_registers.ack_level``. Its Q is a new net,
which the other points may read.

Final proof
~~~~~~~~~~~

The patched layout netlist is written as Verilog, with the gates and the
flop as new instances, and read back. Every changed endpoint and every
endpoint in the fan-out of a rewired pin is compared with the new netlist,
register by register with the new flop matched by name, and ABC proves
the pairs as in the functional stage. An endpoint that is not proved equal,
whether unequal or undecided, stops the tool with exit status 1 once the
repeats are used up. The tool also stops on a change that no implementation
over the allowed kinds computes, on a new register where no spare flop kind
is allowed, and on more gates of a kind than the layout holds. Whether
enough spares lie within reach of each gate is left to the layout stage,
which knows their places.

The patch
~~~~~~~~~

The patch is a text of Tcl lists, one a line, with names as the database
spells them. ``#`` starts a comment line. A net is ``{old:NAME}`` for a
net of the layout, ``{new:N}`` for a new net, or ``{tie:0}`` and
``{tie:1}`` for a constant.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``net N``
     - a new net
   * - ``gate G KIND {PIN NET ...} {OUTPIN N}``
     - a gate of a spare kind, its output on new net N
   * - ``flop F REGISTER {D NET RESET_B NET} {Q N}``
     - a new register, named as in the new netlist, for a spare flop
   * - ``rewire {INSTANCE} PIN NET``
     - an input pin of a layout cell moves to NET
   * - ``free {INSTANCE}``
     - a layout cell whose outputs drive nothing once the patch is in; the
       layout stage ties its inputs

Check
~~~~~

``make eco-metal-map-selftest`` runs the tool on the small netlists of
``tests/cases/eco_metal``. The layout there holds a 4-bit counter that
wraps, a read multiplexer over a 2-bit address and three spare groups. The
new netlist's counter stops at full, a new flag is set by a drop and
cleared by a write to address 0, bit 3 reads the flag at address 0, and
the constant bits 0 and 1 of address 0 swap. The patch must equal
``expected_patch.txt`` and its final proof must pass. The same case must
then fail twice: with ``--kinds sg13g2_buf_2,sg13g2_sdfrbpq_1`` no
implementation exists (``needs a cell kind that no spare has``), and
without the flop kind the new register cannot be mapped.

``make eco-metal-drive-selftest`` checks the charge for a freed strong
driver on ``tests/cases/eco_metal_drive``. There an ``inv_4``
(``rebuffer_en``) drives the enable of five registers from ``en_q``, and the
new netlist clears the enable while ``hold_q`` is set. Two points are valid.
The enable itself takes one NOR2 (cost 1) over its five sinks and frees the
inverter, which scores 5 / (1 + 0.5 + 2) = 1.43 without the charge and
5 / (1 + 1.5 + 0.5 + 2) = 1.00 with it. The inverter's input takes one MUX2
(cost 1.5) over its single sink and scores 5 / (1.5 + 0.1 + 2) = 1.39. With
the charge the patch must equal ``expected_patch.txt``, in which the
inverter is rewired and stays. The target then maps the case again with
``--no-drive-charge``, which scores points without the charge, and the
patch must differ, with ``free {rebuffer_en}`` among the differences.

Runs
~~~~

These runs were made on 2026-12-23. ``make eco-metal-map-selftest``
passed: the counter takes one point of four gates, the constant bit a
rewire to an existing net with its old OR gate freed, and the flag four
gates that reuse the old address decode. The case gives 10 gates, one flop
and six rewired pins in all, and the same patch under four hash seeds.

On the full block, ``eco/`` did not yet hold the release 2.1 patch. The run
therefore used a trial change of ``cvo_input.sv``, ``cvo_registers.sv`` and
the top, written only to drive the tool: saturating counters, a drop
output from the input unit, the flag on ``clk`` with the core reset, set by
a drop and cleared by a ``DROPPED`` write, ``STATUS`` bit 4 and ``ID``
0x4356_4F02. It was synthesized with the release's script (105,649 cells).
``make eco-metal-map ECO_METAL_NEW=...`` against the 2.0 layout netlist
found the 35 changed endpoints and the new register that the change
implies and gave:

.. list-table::
   :header-rows: 1

   * - point
     - sinks
     - endpoints
     - r'
     - gates
   * - the odometry counter's enable (``net22059``)
     - 5
     - 16
     - the enable and not full, over three old terms that cover bits 0 to
       12
     - 7
   * - the track counter's enable (``_039826_`` with its buffered copy)
     - 6
     - 16
     - the enable and not full, over the old term of bits 0 to 10
     - 7
   * - a read term of ``rdata[1]``
     - 1
     - 1
     - an existing address decode term
     - 0
   * - a read term of ``rdata[0]``
     - 1
     - 1
     - tie high, which removes the ``ID`` term
     - 0
   * - a read term of ``rdata[4]``
     - 1
     - 1
     - the old term, or the flag at the ``STATUS`` decode outside a window
       load
     - 3
   * - the flag's D input
     - 
     - 
     - a drop of either kind, or the flag outside a ``DROPPED`` write
     - 5
   * - the flag's reset
     - 
     - 
     - ``net32068``, the reset of ``u_registers.ack_level``
     - 0

That is 22 gates (8 NAND2, 7 NOR2, 5 inverters and 2 AOI21), one spare
flop, 14 rewired pins and 3 freed cells, against the 60 gates that the
architecture expects. The final proof passed on all 37 endpoints at the
first attempt. The run took 192 s: 17 s to read the netlists, 40 s to
compare them, 40 s for the SAT patterns, and the rest for the points and
the final proof. Before the
SAT patterns were added, the same run stopped with ``rdata[4]`` alike on
every pattern, and one with counterexamples alone needed three attempts
and still left ``rdata[4]`` unproved. The layout stage has not yet applied
this patch, so neither the spares' places nor the timing of the new paths
is known.
