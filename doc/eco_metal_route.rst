Metal-only ECO: routing, final views and masks
===============================================

A metal-only ECO changes the wiring of the signed-off 2.0 block and nothing
else. Every cell, fill and tap cell keeps its place, and the power grid,
TopMetal1 and TopVia1 stay as they are, so that wafers of 2.0 can take the
change with new metal masks alone (the architecture, section Release 2.1).
The patch stage connects the spare cells and leaves the patched database in
``build/pnr/metal`` with the wires of every changed net removed. The stages
of this note route those nets, write the final views, time the new paths
and compare the masks with the release's.

Running it
----------

The rules are in ``flow/eco_metal_route.mk``. Each stage restarts when the
hash of its inputs changes, as in the functional-ECO stage.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - result in ``build/pnr/metal``
   * - ``make eco-metal-route``
     - routes the changed nets against the held wiring of all other nets,
       splices their wiring into the patched DEF and checks the result
     - ``3_route.odb``, ``3_route.def``, ``3_route.metrics``,
       ``3_route_moved_nets.txt``, ``rerouted_nets.txt``
   * - ``make eco-metal-final``
     - final views, extraction, and the timing of the rerouted nets in the
       modes ``func``, ``func_144`` and ``shift``
     - ``4_final.def``, ``4_final.v``, ``4_final.spef``, and
       ``4_final_MODE.paths.txt`` for each mode
   * - ``make eco-metal-gds``
     - the GDS, merged as the release's
     - ``cherbourg_vo.gds``
   * - ``make eco-metal-masks``
     - XOR of the release's GDS and the ECO's, layer by layer
     - ``masks.txt``

The stage reads ``2_patch.def`` and ``changed_nets.txt`` from the patch
stage. A changed net that still has wiring in the patched database, or
that is missing from it, stops the stage.

Holding the other wires
-----------------------

The router makes room for new wiring by moving the wires of neighbouring
nets, clock trunks included. The sign-off command's notes on closing (part
ECOs) report that marking those wires FIXED stalls the router and that
dont_touch does not hold them. The routing therefore runs in a scratch
session (``flow/eco_metal_route.tcl``). It reads the patched DEF, since the
same notes report a crash of this work on a database read from the .odb, and
turns every routed net outside the change into a special net whose wire
shapes and vias become special wiring of the same net. The router takes special
wiring as fixed and keeps its spacing to it. Global routing is limited to
the changed nets, and detailed routing follows on their guides.

Only the changed nets' entries are taken from the scratch session.
``scripts/eco_metal_splice.py`` puts them into the patched DEF, so the
wiring of every other net comes from the patched DEF unchanged. The splice
stops if the scratch session changed a cell or a net's connections, or
left a changed net with two or more pins unrouted. The routed database is
then read from the spliced DEF in a new session
(``flow/eco_metal_route_check.tcl``), which writes ``3_route.odb`` and
``3_route.def`` and checks them.

Pins under other wires
----------------------

The release was routed while the spare cells' outputs were open, so the
router ran other nets' wires over them. On a trial patch, the output of
``spare_15_1_inv_1_1`` lay under a Metal2 wire of
``g_lane[0].u_lane.point_q[2][13]`` along its whole length, and with
every neighbour held the router stopped because it found no way into the
pin. The scratch session therefore leaves free every net whose wiring on
Metal1, Via1 or Metal2 comes within 0.5 um of a pin of a changed net.
The router loads their wires as they are and moves only those that block
it. On that patch, 3 of the 127 free nets moved.
Clock nets are never free, since the clock tree is frozen.

The splice takes the free nets from the scratch session too and writes
those that moved to ``3_route_moved_nets.txt``. The nets routed again are
the changed nets and the moved ones, and both count towards the ECO's
sign-off goal of 500.

Antennas
--------

The router cures an antenna violation on a changed net with metal bridges
that take the wire up a layer near the gate. Its own cure could also add a
repeater, so the metal-only stage allows bridges alone (an option of the
router, set in ``tools/eco_metal_hooks.tcl``). Where ``check_antennas``
still finds a changed net, up to three rounds of bridge repair and detailed
routing follow. A diode is a base-layer cell and is never used. A net
that still breaks the rule after that is listed in
``3_route_antenna_nets.txt`` and stops the stage, because only a spare
buffer from the patch stage can mend it. The scratch session also stops if
the cell count changed.

Checks of the routed database
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - router design rules over the whole block (``drt::check_drc``)
     - 0 violations
   * - opens (``design_is_routed``) and nets of two or more pins without
       wiring
     - none
   * - opens, dead ends and rings by metal alone (the router's own check,
       named in ``tools/eco_metal_hooks.tcl``)
     - 0 faults
   * - ``check_antennas`` over the block, with each changed and moved net
       named
     - 0 nets
   * - ``scripts/check_rerouted.py``: the DEF of the ECO against the
       release's ``7_final.def``, section by section and net by net
     - every part outside NETS (cells, pins, supply wiring, vias, rows,
       tracks) equal, and every net that differs listed as changed or moved,
       500 at most

A net differs when it is new, is gone, or has other connections or other
wiring. ``rerouted_nets.txt`` lists the nets that differ, and the final
stage times exactly these.

Final views and timing
----------------------

No cell moves, so ``flow/eco_metal_finish.tcl`` places no fill. It writes
the database, the DEF and the netlists ahead of extraction, as the main
flow does, and make checks that ``4_final.def`` equals ``3_route.def``.
``flow/eco_metal_timing.tcl`` then reads the final database and its
extraction once for each mode, with the mode's constraints as written, and
reports the worst setup slack at the slow corner and the worst hold slack
at the fast corner of the paths through each rerouted net. A hold slack
under the flow's margin (0.08 ns in release 2.1, 0.06 ns from 3.0) is listed with the net. It is mended by
the patch stage with a spare buffer or by a longer route, and this stage
adds nothing. The ``func_144`` run reads the functional constraints with
the flow's clock variables (``FLOW_CLOCK_VARS`` in the Makefile), as
synthesis and layout do. The script was run by hand in the three modes on a
copy of a no-change run's final database (a build of the 3.0 sources timed
against ``func``), with three data nets listed as rerouted. Their worst
setup slack at slow went from 0.851 ns in ``func`` to 0.009 ns in
``func_144``, the 0.842 ns that the shorter period takes, and the hold
slack at fast stayed 0.424 ns.

Masks
-----

``scripts/check_masks.py`` reads both GDS files, computes the XOR of each
layer over the whole hierarchy and lists every layer with its name from the
kit's layer properties, the count of shapes in the XOR and their area.
Texts take part as small boxes, so a label that moves or appears is found,
but their strings are not compared. Only layers of Metal1 to Metal5 and
Via1 to Via4 may differ. Any other layer fails the check. These are
the base layers drawn below Metal1 (Activ, GatPoly, Cont, pSD, NWell and
the cells' marker layers) and the grid layers TopMetal1 and TopVia1.
The layers are compared eight at a time and take about two minutes on the
full block.

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - target
     - cases
   * - ``make eco-metal-route-selftest``
     - the small DEFs of ``tests/cases/metal``. The splice of
       ``scratch.def`` gives ``eco_neighbour.def``, with the free neighbour
       ``y`` found as moved, and ``scratch_added.def``, with a diode that
       the router added, stops the splice. The rerouted-net check passes on
       ``eco.def``, and on ``eco_neighbour.def`` with ``y`` listed. It
       fails on ``eco_neighbour.def`` without it, on ``eco_moved.def``
       (a cell moved) and on ``eco_grid.def`` (a supply wire changed).
   * - ``make masks-selftest``
     - GDS files written at test time by ``tests/cases/masks/make_masks.py``.
       A change on Metal2 and Via1 passes, one on GatPoly and one on
       TopMetal1 each fail.

Runs
----

The 2.1 patch was not ready when these stages were written. They were run
on patches made by hand on a copy of the 2.0 database, outside the
project, at 8 threads. Each patch reconnected spare cells to nets nearby
and removed the wires of the touched nets, as the patch stage does.

.. list-table::
   :header-rows: 1

   * - patch
     - changed nets
     - moved neighbours
     - router violations
     - antenna nets
     - route stage
   * - two spare inverters before the D pin of one flop
     - 4
     - 0 of 3
     - 0
     - 0
     - 32 s
   * - 30 such pairs, one of them 1.2 mm from its flop
     - 120
     - 3 of 127
     - 0
     - 0
     - 35 s
   * - every spare of 10 groups in a chain that reads three nearby flops,
       the flop on a nearby clock leaf
     - 160
     - 6 of 220
     - 0
     - 0
     - 41 s
   * - a spare inverter 1.2 mm from the port ``trk_data[5]`` joined to it
     - 2
     - 0 of 2
     - 0
     - 0, after the router's bridges
     - 40 s

In every run the router's rule check, the opens and wiring checks and the
rerouted-net check passed, with the changed and moved nets alone differing
from the release, and the final DEF equalled the routed one. The first
three patches were each routed two or three times and gave the same DEF
each time, and the 30 pairs gave the same DEF at 4 threads as at 8. The final stage took 22 to 30 s, the GDS about 45 s and
the mask XOR about 110 s. On the port net the router found one antenna
violation and cured it with 38 bridges and no diode. The rounds of bridge
repair after the detailed route never ran, and no run ended with a net
that needed a spare buffer, so that stop has not been seen. The mask XOR
was run on the first three patches. The single pair changed Metal2 to
Metal4 and Via1 to Via3, the 30 pairs and the 10 groups changed Metal2 to
Metal5 and Via1 to Via4, and every base and grid layer was empty in each.
No path through a rerouted net missed the flow's hold margin of 0.08 ns at
fast in either mode.
