Metal-only ECO on the spare cells
=================================

Since release 2.0 the block carries groups of spare cells so that a
later fix can be made with new metal masks alone (the architecture,
sections Release 2.1 to Release 4.0). There are 154 groups on the outline of
2.0 to 3.0 and 146 on that of 4.0. The metal-only ECO maps a change onto
unused spares of the routed block of a release, 4.0 at present
(``METAL_RELEASE`` in ``flow/eco_metal.mk``). Release 2.1 was made this way
on 2.0. No cell is added, removed, moved or resized, the fill, decap and tap
cells stay, and only signal wiring on Metal1 to Metal5 and Via1 to Via4
changes. The functional-ECO stage of ``flow/eco.mk`` (see Functional ECO on
the routed block) stays as it is beside it.

The make rules are in ``flow/eco_metal.mk`` and the stages write into
``build/pnr/metal``. Each stage restarts by the hash of its scripts,
settings and inputs, as the other layout stages do.

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - what it does
     - result
   * - start
     - ``make eco-metal-check``
     - compares the SHA-256 of ``build/pnr/main/7_final.def`` with the
       released one in ``flow/release_4.0_final_def.sha256``, which is
       written at release
     - ``start.sha256``
   * - mapping
     - ``make eco-metal-map``
     - maps the patched copy's synthesized netlist (``make eco-synth``)
       onto the spare kinds against ``build/pnr/main/7_final.v``
       (``scripts/eco_metal_map.py``)
     - ``build/eco/metal_patch.txt``
   * - 2_patch
     - ``make eco-metal-patch``
     - assigns a spare to every gate and flop of the patch and makes the
       connections (``flow/eco_metal_patch.tcl`` with
       ``scripts/eco_metal_assign.py``)
     - ``2_patch.odb``, ``2_patch.def``, ``changed_nets.txt``,
       ``spares_used.txt``, ``scan_chains.txt``
   * - 3_route
     - ``make eco-metal-route``
     - routes the nets of ``changed_nets.txt`` (``flow/eco_metal_route.tcl``)
     - ``3_route.odb``, ``3_route.def``
   * - 4_final
     - ``make eco-metal-final``
     - final views (``flow/eco_metal_finish.tcl``)
     - ``4_final.def``, ``4_final.v``
   * - GDS
     - ``make eco-metal``
     - merges the cells' GDS as for the release (``scripts/gds_merge.py``)
     - ``cherbourg_vo.gds``

``METAL_STANDIN=FILE`` on the make line copies a hand-written patch in
place of the mapping. ``METAL_ROUTE_SCRIPT`` and ``METAL_FINISH_SCRIPT``
name other scripts for the last two stages.

Start check
-----------

Masks drawn on any other database would not fit the wafers of the release,
so the ECO starts only from a rebuild whose final DEF has exactly the
released SHA-256, which ``flow/release_METAL_RELEASE_final_def.sha256``
holds. The check runs on every call of a metal-only target. On a mismatch
it prints both sums, removes ``start.sha256`` and stops make before the
mapping. A DEF rebuilt with another tool version or thread count that
differs by one cell is refused in the same way, although it would pass
sign-off.

The SHA-256 of the 4.0 DEF is known only once 4.0 is signed off, so
``flow/release_4.0_final_def.sha256`` was written at release, from the
release run of commit 9b0b85c (9c451053..., run record Release 4.0: an
area derivative of 3.0 on a 3.85 mm2 outline). Before it was committed,
the check stopped every run with a patch and named it, as it did when we
ran ``scripts/eco_metal_start.py`` on that DEF with the head's settings::

    eco_metal: FAIL, no flow/release_4.0_final_def.sha256, which holds the SHA-256 of the final DEF of release 4.0.
    eco_metal: the metal-only ECO stops until release 4.0 is signed off and that file is written.

The files of the earlier releases stay as records.
``flow/release_3.0_final_def.sha256`` holds the 3.0 database, from the
release run of commit 9c6a53d (0c8ef58e..., run record Release 3.0: a
144 MHz speed grade on a new base layer), on which the stage started until
4.0. ``flow/release_2.0_final_def.sha256`` holds the database that release
2.1 was made on (de0f5751...). A build of the head has 4.0's outline, so it
can never match either of them. A metal-only fix for a chip that keeps the
3.0 slot must start from a rebuild of 3.0's own commit.

Logical patch
-------------

The mapping writes one Tcl list a line, and lines starting with ``#`` are
comments. Names are the database's (``u_input.dropped_tracks\[0\]``).

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``net N``
     - a new net, numbered
   * - ``gate G KIND {PIN NET ...} {OUTPIN N}``
     - a gate of a spare kind, every input given. ``NET`` is
       ``{old:NAME}``, a net of the released layout, ``{new:N}``, ``{tie:0}``
       or ``{tie:1}``
   * - ``flop F REGISTER {D NET RESET_B NET} {Q N}``
     - a new register, named as in the new synthesized netlist, on a spare
       ``sg13g2_sdfrbpq_1``
   * - ``rewire {INSTANCE} PIN NET``
     - an input pin of a cell of the released layout moves to ``NET``
   * - ``free {INSTANCE}``
     - a cell of the released layout that drives nothing after the patch,
       whose inputs the stage ties

The stage stops on a line that it cannot read, a kind that no spare group
holds, a gate without all of its inputs, a new net with no driver or no
load, a rewired pin that is not an input, and a spare, a register or an
unknown cell in a ``rewire`` or ``free`` line.

Spare assignment
----------------

A spare is unused while every input is on a tie net and every output is
open. The new flops take their spares first, because the clock fixes them.
The gates then follow in the order of their inputs, so that every new net
that a gate reads already has its driver placed. Each gate takes the unused
spare of its kind that gives the smallest sum of half perimeters over the
nets it joins, counting the pins placed so far, the rewired pins and every
pin of the existing nets it names. A second pass moves each gate in turn to
a better spare while any move shortens its nets, up to ten passes.

A spare is in reach only where every net that the gate joins has a placed
pin within 250 um of the spare's pin (``metal_spare_reach`` in
``flow/eco_metal_settings.tcl``). With the groups about 150 um apart (148.32
x 143.64 um on 4.0) a cell has several groups in reach. When every spare of
the kind is taken or out of reach the stage stops and names the gate, the
kind, the count left and the nearest one, as on the small case::

    eco_metal: FAIL gate g3 (sg13g2_nand2_1) finds no unused spare of its kind within 250 um
    of every net it joins; 2 sg13g2_nand2_1 are unused, the nearest 286.0 um from its connections

New flops
---------

The drop-seen flop takes its set term from ``odo_valid`` and ``odo_last``
within a cycle, so it is a port register and must share the port
registers' clock (design review, row R12). The stage finds the port
registers with ``scripts/port_registers.tcl`` and their branch as the tree
stage does, going down from the clock pin into the buffer that holds 95% of
them. Below that buffer it follows buffers only, so every leaf that it
finds is ungated. A candidate leaf is a net of a clock buffer that feeds
sinks alone, clocks at least one port register and has fewer than eight
sinks, so that the fan-out limit of eight holds with the new flop on it.

For each candidate the unused spare flop nearest its buffer's output pin is
taken, and a pair farther apart than 60 um is dropped
(``metal_clock_reach``). Of the pairs left, the stage takes the one with the
least clock wire plus distance from the spare to the median of the drivers
of the existing nets that the flop's logic reads. It stops when no pair is
left.

The flop's other pins are chosen by the stage:

.. list-table::
   :header-rows: 1

   * - pin
     - net
   * - ``RESET_B``
     - the net of the reset tree of the patch's ``RESET_B`` net (the same
       root through buffers and inverters, with the same polarity) that
       feeds reset pins of the flop's own unit, has room under the fan-out
       limit and adds the least wire. The root is the test bypass
       multiplexer after ``u_core_reset.reset_stage2``, so ``scan_mode``
       bypasses the new flop as every other.
   * - ``SCE``
     - the net of the ``scan_en`` tree of the same polarity with room
       under the fan-out limit that adds the least wire
   * - ``SCD`` and ``Q``
     - the link of the chosen chain that adds the least wire: the flop's
       scan input takes the net that fed the next flop's scan input, and
       its ``Q`` drives that scan input
   * - ``CLK``
     - the chosen leaf

The chain is the core chain with the fewest flops (``metal_scan_chain
shortest``), a chain number, or ``nearest``. A link connection longer than
100 um (``metal_scan_buffer_span``) is driven through the nearest unused
spare ``buf_2``, so that neither the functional net of the flop before the
link nor the new flop's ``Q`` carries the long wire. Those buffers are
listed among the used spares.

Ties and freed cells
--------------------

Tie nets keep the 2.0 rule: at most eight loads, none farther than 40 um
from the tie cell, and at most 80 um of half perimeter. A used spare's
inputs leave their tie nets, and the tie cells stay with fewer loads. A
``{tie:0}`` input keeps the tie net that the spare already has. Every other
tied pin takes a tie net of its value with room, preferring one that
changes anyway, because each extra net counts against the bound of 500
rerouted nets. A freed cell's inputs take a tie-low net, or a tie-high one
where no tie-low net with room is in reach. The freed cell of the stand-in
below, beside ``u_registers.rdata``, had no tie-low net within 40 um, and
its inputs went to two tie-high nets of the read data registers.

Results
-------

After the connections the stage checks that every cell keeps the master,
place and orientation of the released layout, that no changed net has gone
over eight loads, that every new net has one driver and a load, and that
every freed cell drives nothing. Each changed net then loses its wires
(``odb::dbWire_destroy``).

.. list-table::
   :header-rows: 1

   * - file in ``build/pnr/metal``
     - contents
   * - ``changed_nets.txt``
     - the nets whose connections changed, one a line, which the routing
       stage routes
   * - ``spares_used.txt``
     - each used spare with its master, what it serves (``gate:G``,
       ``flop:F``, ``scan_in:F`` or ``scan_out:F``), the largest Manhattan
       distance from one of its inputs to that net's driver, and for a
       flop its register name
   * - ``scan_chains.txt``
     - the chains traced again from each scan output, in the stitch
       report's format
   * - ``assignment.txt``
     - the choices: spares with their half perimeters, the flop's leaf
       with the other candidates, its reset, scan enable and link, and the
       tied pins
   * - ``connections.txt``, ``facts.txt``
     - the connections that the stage made, and the facts of the layout
       that the assignment read

The log also gives the leaf's clock arrival on the released layout's
parasitics against the port registers' mean, and the slews on the changed
nets by the placement estimate.

Checks
------

``make eco-metal-selftest`` first runs the start check against a SHA-256
file that does not exist and expects it to stop. It then writes the current
build's SHA-256 into a file of its own, where the build's DEF passes and a
copy with one byte changed stops. It then runs the patch stage on the
hand-written block of ``tests/cases/eco_metal_place/small.def``, two spare
groups 320 um apart with logic cells, ties and fill. ``small_patch.txt``
must give the used spares and changed nets of the expected files there,
and the wire of ``n_c`` must be gone. ``few_spares_patch.txt`` needs a third
NAND2 where reach holds two, and ``missing_kind_patch.txt`` an AND2. Both
must stop with their message.

No change
---------

``make eco-metal-unchanged`` runs every stage with ``METAL_RUN=unchanged``,
in ``build/eco_metal_unchanged`` and ``build/pnr/metal_unchanged``, whatever
``eco/`` holds. The mapping takes the head's synthesized netlist in place of
the patched copy's, as ``make eco-unchanged`` does, and the start check
records the current build's SHA-256 without holding it to a release. With
no changed net the routing stage routes nothing. It hands the patched DEF to
the checks of the routed database, which allow no net to differ from the
build, and the final stage times no mode. The target then runs
``scripts/check_metal_unchanged.py``, which fails unless the patch holds no
line, the list of used spares is empty, no net changed, and every part of
the final DEF equals the build's, section by section and net by net.
``make eco-metal-unchanged-selftest`` shows it failing on a patch with a
gate, a used spare, a changed net, changed wiring and a moved cell, on the
small DEFs of ``tests/cases/metal``.

The release run of commit 9b0b85c ran it on the 4.0 layout as a release
check, from the final DEF with SHA-256 9c451053... Before that it ran at
four threads on a build of the 3.0 sources that was timed against ``func``
(7.8125 ns), because the head's build at 144 MHz then stopped in the sizing
stage at -0.345 ns of setup slack. That final DEF has the SHA-256
ccc25801...

.. list-table::
   :header-rows: 1

   * - stage
     - 4.0 release run
     - 3.0 sources at ``func``
   * - mapping
     - 0 endpoints, an empty patch, 27 s
     - 0 endpoints changed, 9,692 pairs proved equal, an empty patch, 29 s
   * - 2_patch
     - 1,606 spare cells, all unused; 2,986 tie nets and 16 chains read;
       0 nets changed, no cell added, removed, moved or resized
     - 1,694 spare cells, all unused; 3,056 tie nets and 16 chains read;
       0 nets changed, no cell added, removed, moved or resized
   * - 3_route
     - nothing routed; 0 router violations, 0 nets over the antenna rule
     - nothing routed; 0 router violations, 0 unrouted nets, 0 nets over
       the antenna rule; 0 nets differ from the build
   * - 4_final
     - ``4_final.def`` and ``2_patch.def`` equal the build's
       ``7_final.def`` byte for byte
     - ``PASS metal unchanged``; ``4_final.def`` and ``2_patch.def`` equal
       ``build/pnr/main/7_final.def`` byte for byte

The 4.0 figures are read from the logs and files that the target left in
that build, and we compared the DEFs with ``cmp``. On the 3.0 sources the
whole target took 59 s, and 10 s when called again with nothing changed.
Without ``METAL_RUN=unchanged`` that build, made before the release,
stopped at the start check, since ``flow/release_3.0_final_def.sha256`` was
not yet written.

Runs
----

These runs were made on the 2.0 build at 8 threads, before the start check
named its release. ``make eco-metal-selftest`` passed in 7 to 9 s, and each of its three
failures ended with the message it looks for. The patch stage ran on the
2.0 build in 15 to 20 s (21 to 27 s for the make call with the start
check), with the
hand-written stand-in ``tests/cases/eco_metal_place/standin_patch.txt``.
The stand-in has the shape of the 2.1 change on real 2.0 nets, not its
logic: six gates and a flop on the drop counters' enables and the read path
of ``rdata[4]``, two rewired pins and a freed cell.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in run
   * - spares used
     - 1 ``sdfrbpq_1``, 4 ``nand2_1``, 1 ``nor2_1``, 1 ``inv_1`` in groups
       10,7 and 10,8, and 2 ``buf_2`` on the scan link
   * - gates' largest fan-in distance
     - 86 to 194 um
   * - flop's leaf
     - ``clknet_leaf_39_clk`` (``clkbuf_leaf_39_clk``, ``buf_4``), 6 sinks
       of which 5 port registers, 7 with the flop
   * - added clock route
     - 48.5 um, buffer pin to ``CLK`` pin
   * - leaf's arrival on the 2.0 parasitics
     - 1.7179 to 1.7181 ns late against the port registers' mean of
       1.7180 ns, 0.6665 to 0.6667 ns early against 0.6755 ns
   * - nets changed, of them new
     - 30, 9
   * - cells added, removed, moved, resized
     - 0 (the stage's own check); the components, pins and special nets of
       ``2_patch.def`` are those of the 2.0 DEF byte for byte

The core chain with the fewest flops is chain 0, the westmost stripe of
the stitch (x up to 334 um), while the spares in reach of the port
registers' leaves stand near x = 1,580 um. The nearest link of chain 0 is
1,236 um from the flop's scan input and 1,309 um from its output, so the
link takes two spare buffers and about 2.5 mm of new wire. The placement
estimate gives 0.91 ns of slew at the far end, against the library's
limit of 2.51 ns. The nearest link of any core chain was 34 um away, on
chain 9, which would make that chain 1,097 flops long against 1,096 for the
others. The choice stays with the plan until it is decided otherwise.

The mapping, the routing stage and the final stage did not exist when
these runs were made. Their make rules were run with stand-in scripts that
only copy the database, which showed the chain down to the GDS and
nothing about routing. The figures of the real 2.1 layout, which came
later, are in the release 2.1 record: there the flop took
``clknet_leaf_42_clk``, 14.9 um from its buffer, since the mapped logic
lies nearer that leaf than the stand-in's.
