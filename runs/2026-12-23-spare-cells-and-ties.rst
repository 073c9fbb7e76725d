Spare cells and shared tie cells, release 2.0
=============================================

Release 2.0 adds spare-cell groups to the floorplan and shares tie cells
again, as the architecture asks in section Release 2.0. Both layouts below
come from the same netlist of the 2.0 sources at commit eb67b78 (112,781
cells), laid out with ``make gds`` at eight threads. The first is the flow as
it stood, with a tie cell for each constant pin and no spare cells. The
second adds the spare groups at the end of the floorplan stage and the
shared ties in the detailed placement stage. Each ran from an empty layout
folder, and a second run of the new flow gave the same figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tie cells, placed
     - 15,695
     - 3,049
   * - tie cells, final
     - 16,146
     - 3,049
   * - spare groups and cells
     - none
     - 154 and 1,694
   * - farthest cell from a spare group
     -
     - 98.9 um
   * - utilization, placed
     - 71.4%
     - 69.8%
   * - utilization, final
     - 73.5%
     - 71.8%
   * - setup WNS at slow, placed
     - +0.344 ns
     - +0.346 ns
   * - setup WNS at slow, after the clock tree
     - +0.367 ns
     - +0.246 ns
   * - setup WNS at slow, global route
     - +0.181 ns
     - +0.273 ns
   * - setup WNS at slow, final
     - +0.275 ns
     - +0.270 ns
   * - hold WNS at slow, final
     - +0.389 ns
     - +0.377 ns
   * - hold WNS at fast, final
     - +0.118 ns
     - +0.131 ns
   * - global route overflow
     - 135
     - 34
   * - router violations, route and ECO stages
     - 0 and 0
     - 0 and 0
   * - run time of ``make gds``
     - 110 s
     - 104 s

The stages took 2, 1, 1, 3, 0, 17, 16, 12, 12, 10 and 6 s from the
floorplan to the final stage, and the GDS merge the rest. The detailed
placement stage logs the exchange and the tie nets' figures::

    ties: 19391 constant pins on 15697 tie cells, replaced by 3049 shared ones
    ties: 3049 tie cells, at most 8 loads, farthest load 34.4 um (SRAM pins 50.5 um), longest net 70.8 um, 0 nets over a limit

and ``make spare-check`` on the final DEF reads::

    spare groups: 154, 30 of them moved off a halo; cells: 1694 (154 sg13g2_a21oi_1, 154 sg13g2_buf_2, 308 sg13g2_inv_1, 154 sg13g2_mux2_1, 308 sg13g2_nand2_1, 308 sg13g2_nor2_1, 154 sg13g2_sdfrbpq_1, 154 sg13g2_xor2_1)
    spare pins: 3696 inputs, 0 problems; 1694 outputs; list in build/pnr/main/7_final_spares.txt
    reach: farthest cell _102091_ at 98.9 um from a group (limit 100 um)
    ties: 3049 tie cells, at most 8 loads, farthest load 34.8 um (SRAM pins 57.9 um), longest net 74.4 um by half perimeter
    ties: longest routed tie net tie_low_2974_net with 132.4 um of wire, 918 of 3049 with over 80 um (diode branches included)

The 19,391 constant pins include the 3,696 inputs of the spare cells, which
stay on the two synthesized ties until the sharing, so 15,697 tie cells
stood before it. The spare cells add 23,700 um2 and the shared ties take
about 95,000 um2 less than 1.0's rule, which accounts for most of the fall
in utilization. The farthest cell from a group lies 1.1 um inside the
100 um limit.

Tie nets in the timing-driven placement
---------------------------------------

The first tries shared the ties before the timing-driven placement. Setup at
the slow corner then read +0.256 ns placed, -0.267 ns at global route and
-0.282 ns final, on a path of the refinement's accumulators
(``u_refine.g_row[4].g_column[4].g_square.u_sum.total[34]``), and the
placement had moved some loads about 900 um from their shared tie. A tie net
of eight register resets adds a pull between registers that have nothing
else in common. The stage now runs the timing-driven placement with a tie
for each pin, as 1.0 did, and shares them afterwards. Three runs in that
order, which differed only in how the SRAM pins were clustered and whether
the spare inputs had ties of their own during the placement, read +0.349,
+0.266 and +0.270 ns final, so differences of 0.08 ns come from such small
changes. One run of each order does not show that the order alone made the
difference.

The first tries also left 129 tie nets over 80 um after the re-clustering,
all on SRAM pins, whose tie stands beyond the 40 um halo. With SRAM pins
clustered along 30 um of the macro's edge, two nets still read 80.3 um on the
final layout. Along 20 um (the 60 um target less the halo) the longest reads
74.4 um, and no net was over a limit at the stage's first measure.

What was and was not checked
----------------------------

On the final layout ``make flow-check``, ``make floorplan-check``, ``make
spare-check`` (placed and final DEF), ``make check-scan`` (16 chains of
16,495 flops shift as traced, 1,694 spare cells tied as required) and
``make equivalence-layout`` (equivalent) passed. Sign-off's structure check
passed with no entry for the spare cells' open outputs or tied clocks
(``--only structure``, 6 of 6 items), and its constrained and clocks checks
passed with the spare flops in place (``--only constrained,clocks``, 19 of 19
and 16 of 16 items). ``make early`` on the placed DEF passed its lock,
constrained, exceptions and sdc checks. ``make check`` and ``make
checks-selftest`` passed, each spare case failing for its expected reason.

``make eco-unchanged`` fails on the 2.0 database in the cone tool, as the
design review's row R6 foresaw::

    eco_cones: build/pnr/main/7_final.v: clock net tie_low_18_net comes from tie_low_18 (sg13g2_tielo)

The ECO stage's register pairing and sweep do not yet leave ``spare_*``
alone, so CI's ECO steps fail on this layout until they do. The whole
sign-off, the hand-off views and the abstract check, and the power and drop
figures were not run on this layout. The routed length of the tie nets is
longer than their half perimeter, and 918 of them carry more than 80 um of
wire (118 um at most without the SRAMs' antenna diodes). The limits hold the
half perimeter.
