Floorplan, power grid and clock tree
====================================

Cherbourg-VO is laid out as one flat block with ten of its eleven SRAMs in
two rows along the north and south edges and the residual memory at the east
end. The track stream enters on the west edge, the data crosses the middle
band through the triangulation, the hypothesis unit and the lanes, and the
results leave on the east edge. This note gives the floorplan as the scripts
in ``flow/`` build it and derives its sizes. The figures are those of the run
record Layout of the one-lane netlist (111,989 cells).

Outline
-------

The core is sized from the synthesized netlist at 62% utilization by cells
and macros, with a width to height ratio of 3:2. The floorplan script adds up
the cell area and the macro area, divides by 0.62, and rounds the width up to
whole sites (0.48 um) and the height up to whole rows (3.78 um). A margin of
about 10 um between the core and the die lets the router reach the pins
beside macros that stand flush with the core edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cell area
     - synthesized netlist
     - 1,712,596 um2
   * - macro area
     - 11 x 416.64 x 191.34 um
     - 876,920 um2
   * - core area
     - (cells + macros) / 0.62
     - 4,176,640 um2
   * - core
     - height sqrt(area / 1.5), width 1.5 x height, rounded up
     - 2503.2 x 1670.8 um
   * - die
     - core + 10.08 um each side in x, 11.34 um in y
     - 2523.4 x 1693.4 um (4.27 mm2)

The floorplan script stops when the die would exceed 7 mm2. At four lanes the
netlist needed 7.45 mm2 and was stopped there. Scan flops, the clock tree and
the repairs add cells after the outline is fixed, so the placed design stands
at 69% and the routed one at 71%.

Macro rows
----------

Every macro is the 512x32 single-port SRAM (416.64 x 191.34 um). Its signal
pins are all on its bottom edge and its supply pins run upright on Metal4, so
no macro is turned by 90 degrees. The north row stands unrotated (R0) with
its pins facing south, and the south row is mirrored about the x axis (MX)
with its pins facing north. Both banks of a slice sit side by side, so the
bank select after the capture registers stays local.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - orientation
     - y of the pin edge
   * - north
     - bank 0 slice 0, bank 1 slice 0, bank 0 slice 1, bank 1 slice 1, point slice 0
     - R0
     - 1489.3 um
   * - south
     - bank 0 slice 2, bank 1 slice 2, bank 0 slice 3, bank 1 slice 3, point slice 1
     - MX
     - 202.7 um
   * - middle band, east edge
     - residual memory
     - R0
     - 752.2 um

The macros of a row stand 40 um apart, so a row is 5 x 416.64 + 4 x 40 =
2243.2 um long and starts at the west edge of the core. That leaves an east
pocket of 220 um over the full height, which the refinement, the solver and
the results share with the east end of the middle band. The residual memory
stands against the east edge of the core, halfway up the middle band, with
its pins facing south into the refinement.

Each macro keeps a halo of 40 um to the logic. The rows are cut under every
macro and its halo, and each halo is also a placement blockage, so the 40 um
channels between macros carry wires only. The middle band between the halos
of the two rows is 1206.6 um high (y from 242.7 to 1449.3 um).

The placement tool snaps each macro so that its pins meet the routing
tracks, which moves it up to 0.42 um east of the requested site. The
residual memory is therefore placed one site further west when the snap
would take it past the core edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span
   * - west
     - ``trk_*``
     - Metal3
     - the middle band, y 242.7 to 1449.3 um
   * - east
     - ``odo_*``, ``res_*``
     - Metal3
     - the east edge outside the residual memory and its halo
   * - north
     - ``reg_*``, ``hk_clk``, ``hk_rst_n``
     - Metal2
     - east of the north row, x 2293.5 to 2513.3 um
   * - south
     - ``rst_n``, ``scan_*``
     - Metal2
     - east of the south row, x 2293.5 to 2513.3 um
   * - south
     - ``clk``
     - Metal2
     - the channel between bank 0 slice 3 and bank 1 slice 3, x 1340.6 to 1380.4 um

The core clock enters through the channel in the middle of the south row, so
that its source lies near the middle of the die's width. No pin stands in
front of a macro.

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 straps and
vertical TopMetal1 straps. The TopMetal1 straps are the block's supply pins,
and nothing of the block is drawn on TopMetal2, which belongs to the chip
grid. Over each SRAM a macro grid of Metal5 straps crosses the macro's
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and the TopMetal1
straps of the core grid join those straps where they cross.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of one net
     - offset
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 7.56 um
     - on the row edges
   * - Metal5
     - core straps, joined to TopMetal1
     - 2.0 um
     - 52.92 um
     - 13.23 um from the core edge
   * - Metal5
     - SRAM grid, joined to the Metal4 pins and TopMetal1
     - 2.0 um
     - 20.16 um
     - 10.08 um from the macro edge
   * - TopMetal1
     - block supply pins, joined to Metal1 by via stacks
     - 4.0 um
     - 75.6 um
     - 18.9 um from the core edge

The Metal5 straps of the core grid are centred between two rails. A strap
over a rail would stop the via stacks from the other supply's rails to
TopMetal1 in that row, and the grid generator then leaves those rail
segments unconnected.

The drop budget is 3% of the supply on each rail (32 mV at 1.08 V). The cells
draw their current from the rails, and each rail meets a TopMetal1 strap of
its own net every 75.6 um. The flow's default activity gives 0.28 W at the
slow corner, about 0.26 A over some 3 mm2 of cells. A rail segment between
two via stacks then carries about 50 uA, which drops about 0.15 mV in the
rail (0.135 ohm per square) and 0.45 mV in a via stack of four 10-cut levels
(about 9 ohm). What the analysis finds beyond that comes from clusters of busy
cells. The flow's own analysis at an early layout read 12.7 mV (1.2%) on VDD
and 17.8 mV (1.7%) on VSS, but it used the estimation resistances that the
flow keeps in its database, three to ten times the kit's on Metal1 to
Metal3. With the kit's resistances and the workload's activity, ``make
supply-drop`` reads at most 0.684 mV on VDD and 1.293 mV on VSS (fast
corner), as the integration notes give in their section Supply.

Clock tree
----------

Each unit has a root clock gate (the ``cvo_clock_gate`` instances). The
placement script moves every root gate to the clock pin, 10 um north of the
south row's halo, so the trunk that stays ungated between frames is short
and each unit's subtree is built below its own gate.

The cells' fanout limit of 8 holds on clock nets too, so the tree builder
clusters at most 8 sinks within 100 um and uses only ``sg13g2_buf_8`` and
``sg13g2_buf_16``. It chooses its own buffer spacing. With a fixed spacing of
100 um it repeated every trunk about every 150 um and built a tree of 37
levels, as the run record First full-size layout shows.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - depth
     - latency at the slow corner
     - skew
   * - ``clk``
     - 16,393
     - 2,868
     - 6 to 11
     - 1.03 to 1.85 ns
     - 0.82 ns
   * - ``hk_clk``
     - 57
     - 11
     - 3
     - 0.38 ns
     - 2 ps

Most of the skew lies between gated and free branches, which the builder
balances only coarsely. Each SRAM's read data goes straight into its capture
registers, which sit below the capture gate. The tree script reports each
macro's clock pin against its capture registers. On every macro the clock
pin arrives 0.08 to 0.80 ns before its capture registers, so the read paths
gain rather than lose, and after the tree their slack at the slow corner is
0.42 ns or more.

The SRAMs need more hold margin at their inputs than the registers do, so
the flow adds 0.1 ns of hold uncertainty at their clock pins before it
repairs hold at the fast corner.

Scan
----

The scan flops replace the plain flops after the floorplan and before the
power grid. After the first global placement the chains are stitched by
location. The ``hk_clk`` flops form chain 15 (57 flops), and the core flops
are cut into 15 stripes of equal count by x (1,092 or 1,093 flops), each
walked in bands of 20 um from south to north. No chain ends on a
synchronizer's first stage. Every clock gate's test enable is tied to
``scan_en``, which the repair then drives through a tree of 2,818 buffers
with a fanout of 8 at most.
