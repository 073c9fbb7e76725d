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
hand. Hold is repaired to the main flow's 0.08 ns.

The route stage starts an incremental global route, takes every changed net
off its pins and puts it back, so that the router sees it as changed,
removes its wires, and routes. Nets of new, moved or resized cells and of
reconnected pins are routed again. Antenna repair and a new detailed route
follow where ``check_antennas`` finds a net, up to three times.

No change
---------

With no patch in ``eco/`` the stage must leave the block as it found it.
``make eco-unchanged`` runs ``scripts/check_eco_unchanged.py`` on the
final stage's ``eco.metrics`` and on the components of the main layout's
``7_final.def`` and the ECO's ``4_final.def``. It fails when a cell was
added, removed or resized, or when a placed cell, spare cells included,
stands elsewhere or in another orientation. Fill is left out, because the
last stage takes it out and puts it back. The target fails at once when
``eco/`` holds a patch, since a change is then expected.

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
     - the no-change check above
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
