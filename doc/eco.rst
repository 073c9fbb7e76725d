Functional ECO on the routed block
==================================

Release 1.1 changes the function of a signed-off block, so the change is
made on the routed database of release 1.0 rather than by a new layout. The
sources of 1.0 stay as they are. The change to the RTL and the benches is a
patch in ``eco/``, which make applies to a copy of the sources, and the ECO
stage carries the difference between the two synthesized netlists into the
routed block. Ports, pin shapes and order, the outline and the place of
every unchanged cell stay as in 1.0. This note describes the stage as the
make rules of ``flow/eco.mk`` run it, and gives the figures of its run on
the residual window patch.

Running it
----------

``make eco`` builds everything up to the ECO's GDS, and ``make eco-route``
stops after the detailed route, which is where CI stops. Each stage restarts
from its input when the hash of its scripts, settings and inputs changes,
as the stages of the main layout do. The 1.0 layout is built first if it is
missing, and it must reproduce the signed-off DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - result
   * - sources
     - copies the project's sources to ``build/eco/src``, keeping the
       copy's own build folder, applies ``eco/residual_window.patch`` with
       ``patch -p1``, and writes ``build/eco/design.json``, whose paths lead
       into the copy
     - ``build/eco/src``
   * - synthesis
     - the copy's own ``make synth``: the release's synthesis script and
       constraints on the patched sources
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
1.0 netlist, and against the routed netlist of 1.0) take about a minute
together.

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
share the longest start with the new one (the new capture flops take the
leaves of ``u_memories.residual_capture*`` first), and never a leaf that
already drives eight sinks. Where every such leaf is full, the nearest leaf
buffer is copied with the same input. Each new flop goes into one of the
shortest chains of its clock domain, just ahead of the nearest flop of that
chain, and takes that flop's scan enable, so the chains stay balanced and
no chain changes its first or last flop. The stage writes
``scan_chains.txt`` again, traced from each scan output, for the scan
check.

A register whose next state changed keeps its clock where the new D input
alone gives the new next state under the clock gates that it already has,
which was so for every register of the residual window patch. Otherwise
its clock pin moves to a leaf of the gate that clocks it in the new netlist,
chosen as for a new flop. The flow stops with a message where a register
would need a clock gate that the block lacks, where a register of 1.0 is
gone from the new netlist, or where an output port has no port buffer to
take its new function.

After the reconnections the sweep removes, in rounds, every logic cell of
1.0 whose outputs drive nothing but antenna diodes. Registers, macros, clock
gates, clock tree cells, antenna diodes, tap and fill cells are never
removed. Diodes left on a removed net are disconnected and stay where they
are.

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
ECO this broke the clock slew limit at 19 clock pins (410.58 ps against
150 ps at typical, ``u_memories.residual_capture[9]``). The placement stage
therefore looks at each new flop again after legalization. One farther than
120 um from its leaf buffer joins the nearest leaf of the same tree that has
room under the fan-out of eight, or a copy of its own leaf buffer, fed from
the same net and placed beside it. On the residual window patch all 55 new
flops moved and 19 leaf buffers were copied. Each copy is fed from the
nearest net with room at the level that feeds the leaves, so that its flops
keep their latency and no clock net goes over the fan-out limit.

The rows beside the residual memory are full, so the detailed placer took
some new capture flops up to 490 um from their macro pins. The routed slack
of such a path read up to 0.55 ns below its estimate at placement, so the
touched paths are repaired at placement to 0.8 ns in hand. Hold is repaired
to the main flow's 0.08 ns.

The route stage starts an incremental global route, takes every changed net
off its pins and puts it back, so that the router sees it as changed,
removes its wires, and routes. Nets of new, moved or resized cells and of
reconnected pins are routed again. Antenna repair and a new detailed route
follow where ``check_antennas`` finds a net, up to three times.

Checks and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make eco-selftest``
     - the cone tool on the small netlists of ``tests/cases/eco``: three
       changed endpoints of ``new.v``, and ``new_gated.v`` refused for its
       new clock gate
   * - ``make eco-flow-check``
     - the main flow's result check on the ECO's metrics and netlist
   * - ``make eco-early``
     - sign-off's early run on the placed DEF
   * - ``make eco-check-scan``
     - the scan flush through all sixteen chains of the ECO's netlist
   * - ``make eco-equivalence``
     - the ECO's layout netlist against its synthesized netlist, register
       by register, with library clock gates taken as enables because the
       layout keeps the enables of 1.0 where the new synthesis gated them
   * - ``make eco-function``
     - sign-off's bench, coverage and mutants on the patched sources
   * - ``make eco-checks``
     - the project's own checks on the ECO's final layout (Cherbourg-VO
       project checks)
   * - ``make eco-views``, ``make eco-abstract-check``
     - the hand-off views of release 1.1 from the ECO's database, and their
       check against it
   * - ``make eco-signoff``
     - sign-off with ``signoff/cherbourg_vo_eco.toml``, then the three
       targets above

The sign-off configuration has the same locked limits and shared settings
as 1.0 (``signoff/cherbourg_vo.common.toml``), the patched copy's design
description (``build/eco/design.json``) and netlist, and a ``[frozen]`` table on the 1.0 DEF
that keeps ports, pins, pin order, outline and placement. The cells that the
sweep removed are its only exceptions, written by the patch stage into
``build/pnr/eco/frozen_except.toml``, which the configuration includes.
Cells added, removed, resized and moved and the nets routed again are
recorded as goals without a bound.

Run on the residual window patch
--------------------------------

``make eco`` takes about a minute from the 1.0 layout at eight threads once
the copy is synthesized, and about two and a half from an empty ECO folder.
The run record of release 1.1 gives its figures: the endpoints and cells
that changed, the nets routed again, the new paths at placement and after
the route, and the whole block's timing before and after.
