Floorplan, power grid and clock tree
====================================

Cherbourg-VO is laid out as one flat block with ten of its eleven SRAMs in
two rows along the north and south edges and the residual memory at the east
end. The track stream enters on the west edge, the data crosses the middle
band through the triangulation, the hypothesis unit and the lanes, and the
results leave on the east edge. This note gives the floorplan of release 4.0
as the scripts in ``flow/`` build it and derives its sizes. Releases 1.0 to
3.0 share a larger outline, which their own commits build. Figures marked
3.0 come from the 3.0 release layout (routed DEF SHA-256 0c8ef58e...); the
spare cells, tie cells, clock tree and sizing sections name their runs.

Outline
-------

Release 4.0 fits a slot of at most 3.85 mm2 in the 144 MHz processor's
floorplan, so its outline is derived from the locked goal on
``die_area_um2`` rather than from a utilization. The core is the largest 3:2
core in whole sites (0.48 um) and rows (3.78 um) whose die, with the margins
of 1.0 to 3.0 (10.08 um in x, 11.34 um in y), stays within 3,850,000 um2.
For each row count R the width is the whole number of sites nearest to 1.5
times the height, and the die is checked against the goal.

.. list-table::
   :header-rows: 1

   * - rows
     - sites
     - core (um)
     - die (um)
     - die area (um2)
   * - 419
     - 4,949
     - 2375.52 x 1583.82
     - 2395.68 x 1606.50
     - 3,848,660
   * - 419
     - 4,950
     - 2376.00 x 1583.82
     - 2396.16 x 1606.50
     - 3,849,431
   * - 419
     - 4,951
     - 2376.48 x 1583.82
     - 2396.64 x 1606.50
     - 3,850,202, over the goal
   * - 420
     - 4,961
     - 2381.28 x 1587.60
     - 2401.44 x 1610.28
     - 3,866,991, over the goal

The core of 4,950 sites by 419 rows (aspect 1.5002) is frozen in
``flow/settings.tcl`` (``frozen_core_width``, ``frozen_core_height`` and
``die_area_goal``), and the floorplan stage stops on a die over the goal.
A derivation from a utilization would not land here. At 69% the 3.0 rule
rounds the core up to 2380.80 x 1587.60 um, whose die of 3,866,218 um2
misses the goal, and only a utilization of 69.3% or more keeps the die
within it.

On the 3.0 netlist (1,668,451 um2 of cells at synthesis and 876,919 um2 of
macros) this core starts at 67.6% utilization, against 62% in 3.0. Scan
flops, the clock tree and the repairs bring the placed design to about 78%
of the core. ``make floorplan-check`` holds every layout to the frozen core,
to the locked die goal and to a utilization of at most 80%, and
``tests/cases/floorplan/die_over_goal.def`` shows it failing on a die over
the goal.

Macro rows
----------

Every macro is the 512x32 single-port SRAM (416.64 x 191.34 um). Its signal
pins are all on its bottom edge and its supply pins run upright on Metal4, so
no macro is turned by 90 degrees. The north row stands unrotated (R0) with
its pins facing south, and the south row is mirrored about the x axis (MX)
with its pins facing north. Both banks of a slice sit side by side, so the
bank select after the capture registers stays local. The order is that of
1.0 to 3.0.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - orientation
     - y of the pin edge
   * - north
     - bank 0 slice 0, bank 1 slice 0, bank 0 slice 1, bank 1 slice 1, point slice 0
     - R0
     - 1402.38 um
   * - south
     - bank 0 slice 2, bank 1 slice 2, bank 0 slice 3, bank 1 slice 3, point slice 1
     - MX
     - 202.68 um
   * - middle band, east edge
     - residual memory
     - R0
     - 706.86 um

The halo on a pin edge stays at 40 um, for the pin escape and the bank
select. The channels between the macros of a row and the halos on the
macros' side edges were set from the wires that crossed them on the 3.0
layout, counted on its routed DEF by ``scripts/channel_wires.py``
(``make channel-wires``):

.. list-table::
   :header-rows: 1

   * - place on the 3.0 layout (40 um wide)
     - signal nets
     - supply straps
   * - each of the eight channels between the macros of a row
     - none in five, two in each of the others (the clock's channel among
       them)
     - one TopMetal1 strap, which also runs over the macros
   * - east of point slice 0
     - 5
     - Metal5 straps across it
   * - east of point slice 1
     - 32, to the south pins
     - Metal5 straps across it
   * - north of the residual memory
     - 143, to the east pins
     - Metal5 straps along it, TopMetal1 across it
   * - west of the residual memory
     - 160
     - Metal5 straps across it

The channels and the side halos therefore take 10.08 um (21 sites), room
for the clock's trunk in its channel, and the residual memory keeps 40 um on
its north edge, where the wires to the east pins pass. A row is then
5 x 416.64 + 4 x 10.08 = 2123.52 um long and starts at the west edge of the
core, which leaves an east pocket of 242.5 um beside each row for the
refinement, the solver, the results and the register port, against 92.8 um
with 3.0's channels on this core. The rows are cut under every macro and its
halos, and each halo is also a placement blockage, so the channels carry
wires only. The middle band between the pin-edge halos of the two rows is
1119.7 um high (y from 242.68 to 1362.38 um), against 1206.6 um in 3.0.

The placement tool snaps each macro so that its pins meet the routing
tracks, which moves it up to 0.42 um east of the requested site. The
residual memory is therefore placed one site further west when the snap
would take it past the core edge.

Pins
----

The 362 signal ports keep the sides, order, layers and shapes that they have
had since release 1.0 (0.2 x 0.72 um on Metal2 on the north and south edges,
0.72 x 0.2 um on Metal3 on the west and east edges). Their places come from
4.0's macro places, because the macro rows do not shrink with the outline
and a pin scaled along its edge would stand in front of a macro. The
floorplan reads each port's side, order, layer and shape from
``flow/edge_release_1.1.txt``, the summary of release 1.1's routed DEF, and
measures each pin from the feature that bounds its group:

- A west or east pin keeps its distance from the nearer end of the middle
  band, so the lower cluster of the track stream keeps its places and the
  upper one moves down with the band's top by 86.94 um.
- A north or south pin keeps its distance from the core's east edge, which
  leaves each group east of its point macro's halo.
- ``clk`` keeps its distance from the east edge of its channel.

Each place is put on its layer's track, and the stage stops on a pin off its
free span or on two pins of a side closer than two tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span
     - nearest pair
   * - west
     - ``trk_*`` (139)
     - Metal3
     - the middle band, y 243.18 to 1361.64 um
     - 0.84 um
   * - east
     - ``odo_*``, ``res_*`` (102)
     - Metal3
     - north of the residual memory's halo, y 950.88 to 1323.84 um
     - 0.84 um
   * - north
     - ``reg_*``, ``hk_clk``, ``hk_rst_n`` (85)
     - Metal2
     - east of point slice 0, x 2166.72 to 2269.44 um
     - 0.96 um
   * - south
     - ``rst_n``, ``scan_*`` (35)
     - Metal2
     - east of point slice 1, x 2166.72 to 2385.60 um
     - 0.96 um
   * - south
     - ``clk``
     - Metal2
     - x 1290.24 um, in the channel between bank 0 slice 3 and bank 1 slice 3
       (x 1280.58 to 1290.66 um)
     - 

The core clock enters through the channel in the middle of the south row, so
that its source lies near the middle of the die's width. The supply pins are
the TopMetal1 straps of the grid below (31 of ``VDD`` and 32 of ``VSS``, 4
um wide and 1584.3 to 1584.7 um long). ``flow/edge_release_4.0.txt``,
written by ``scripts/check_edge.py`` from the 4.0 layout (``make
edge-summary``), is the pin summary of release 4.0. ``make edge-check`` and
the abstract check compare the routed block and its abstract with it, and
``make edge-check`` also fails on a signal pin in front of a macro or two
pins closer than two tracks (``tests/cases/floorplan/edge_pin_front.def``).

Spare cells
-----------

Since release 2.0 the block carries groups of spare cells for metal-only
fixes. Each group holds eleven cells in two rows, which take 21.6 x
7.56 um.

.. list-table::
   :header-rows: 1

   * - row
     - cells, west to east
     - width
   * - lower
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``
     - 21.6 um
   * - upper
     - two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``
     - 19.2 um

The groups stand on a grid of 309 sites by 38 rows (148.32 x 143.64 um).
Its points lie half a pitch in from the core's lower left corner, so the
4.0 core holds 16 columns and 11 rows of them, with about half a pitch left
to each edge. A cell halfway between four groups is then 74.2 - 10.8 =
63.4 um from the nearest group in x and 71.8 - 3.8 = 68.0 um in y, 93.0 um
in all. Release 4.0 must keep every cell as close to a group as 3.0 did,
and ``make spare-check`` holds the farthest cell to 96.84 um, the figure of
3.0's final DEF. Releases 2.0 to 3.0 used a pitch of 312 sites by 40 rows
(149.76 x 151.2 um), 17 by 11 points on their core. On the 4.0 core that
pitch left the top 147 um without a group and a cell 155 um from one.

A grid point whose group would lie in a halo or off the rows moves to the
nearest free place along its row or column, by at most 75 um
(``spare_shift_limit``), about half a pitch. Points with no free place
within reach are left out. On the release run of commit 9b0b85c the
floorplan stage placed the groups as follows.

.. list-table::
   :header-rows: 1

   * - grid points
     - 4.0 (16 x 11)
     - 2.0 to 3.0 (17 x 11)
   * - on free rows
     - 117
     - 124
   * - moved out of a halo
     - 29
     - 30
   * - left out
     - 30 (28 under the macro rows, 2 at the residual memory)
     - 33
   * - groups, cells
     - 146, 1,606
     - 154, 1,694
   * - cell area, share of the core
     - 22,500 um2, 0.60%
     - 23,700 um2, 0.57%

The 2.0 plan estimated about 120 groups from the free points alone. Dropping
the blocked ones left cells at the halo edges up to about 160 um from a
group in a model of the 2.0 grid, so they are moved rather than dropped.
On the DEFs of the release run of commit 9b0b85c, ``scripts/check_spares.py``
reads the farthest cell 94.04 um from a group after placement and 94.36 um
(``input1``) on the final layout.

The floorplan script places the groups as its last step and fixes them, so
the scan swap, the power grid and every placement step after it find them in
place. A cell is named ``spare_<column>_<row>_<kind>_<n>``, for example
``spare_3_5_nand2_1_1`` for the second NAND2 of the group at column 3, row 5,
counted from the south-west. Every input is tied low and the flop's
``RESET_B`` high, and every output is left open. The cells are marked
dont_touch, because buffer removal and repair would otherwise take away cells
whose outputs drive nothing. The scan swap and the stitch leave them out, so
no spare flop stands on a chain.

``make spare-check`` reads the placed DEF and reports the groups, the cells
by master, each cell's tied pins (in ``4_3_place_detail_spares.txt`` beside
the DEF) and the distance from the farthest cell to its nearest group. It
fails on a group that is incomplete, spread out or off its grid point while
that point is free, on a loose spare pin, on a cell more than 96.84 um
from every group, and on a tie net over the limits below.
``tests/cases/floorplan/spare_groups_bad.def`` and ``spare_loose_pin.def``
show it failing, and ``make picture`` marks the groups in blue on the
picture of the placed block.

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
Metal3. On the layout of release 1.0, with the kit's resistances and the
workload's activity, ``make supply-drop`` read at most 0.684 mV on VDD and
1.293 mV on VSS (fast corner). The integration notes give these figures in
their section Supply, beside those of ``make flow-drop``, which sets the
kit's resistances in the flow's own database.

Release 4.0 keeps the grid of 3.0 on the smaller core, with 31 ``VDD`` and
32 ``VSS`` straps on TopMetal1 where 3.0 had 33 of each, so the denser band
draws more current through each strap. The strap pitch is therefore checked
before routing. ``make flow-drop-placed`` runs the flow's drop analysis on
the tree stage's database, timed on the placement estimate, with the
activity of the last release's power check. The names of that activity miss
the new layout's buffers, so the run takes 90% of the pins annotated in
place of 95%, and the timer's default on the rest only raises the drop. On
the 4.0 trial it read 0.049% of the supply on ``VDD`` and 0.050% on
``VSS``, and the straps stay at 75.6 um. On the routed layout of the
release run of commit 9b0b85c, ``make supply-drop`` read at most 0.598 mV
on ``VDD`` and 0.644 mV on ``VSS`` (fast corner, 0.049% at most).

Clock tree
----------

Each unit has a root clock gate, a ``cvo_clock_gate`` of the top
(``u_<unit>_gate``, and ``g_lane_gate[k]`` for each lane). The layout finds
them by ``root_clock_gate_pattern`` in ``flow/settings.tcl``, which matches
only the top's own gates. The leaf gates in the units' RTL and those that
synthesis infers do not match it. The placement script moves every root gate
to the clock pin, 10 um north of the south row's halo, so the trunk that
stays ungated between frames is short and each unit's subtree is built below
its own gate. The tree builder pulls every clock gate toward its registers,
and in release 1.1 it had taken the root gates up to 1,300 um away, so the
ungated trunk crossed the die. The tree script now holds the root gates in
place while the tree is built. It also moves every leaf gate to the centre
of the registers it drives before the tree is built.

The cells' fanout limit of 8 holds on clock nets too, so the builder
clusters at most 8 sinks, here within 160 um. It may use ``sg13g2_buf_2``,
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with a
``sg13g2_buf_16`` at the root, and its leaves aim at a slew of 120 ps at the
slow corner. Sign-off allows 150 ps at the registers at the typical corner,
and this aim gives at most 81 ps there on the routed block. Most leaves are
then ``sg13g2_buf_2``, where release 1.1 used ``sg13g2_buf_8``. The builder
repeats long trunks no closer than every 800 um. At 100 um it repeated every
trunk about every 150 um and built a tree of 37 levels, as the run record
First full-size layout shows.

The table compares the tree of a 2.0 trial netlist built with the settings
of release 1.1 and with those above, on the same placement (commit
67e6544). Levels count the buffers and gates between the clock pin and each
register. Power is the
flow's own figure at the typical corner with the timer's default activity,
which compares trees but is not the workload's power.

.. list-table::
   :header-rows: 1

   * - routed block
     - settings of 1.1
     - settings of 2.0
   * - buffers in the ``clk`` tree
     - 2,888 (313 ``buf_16``, 2,575 ``buf_8``)
     - 3,297 (103 ``buf_16``, 316 ``buf_8``, 467 ``buf_4``, 2,411 ``buf_2``)
   * - levels, least, mean and most
     - 8, 11.0, 13
     - 5, 9.4, 10
   * - clock power, typical, default activity
     - 43.4 mW
     - 28.4 mW
   * - mean latency at the registers, slow
     - 1.770 ns
     - 1.610 ns
   * - skew of the register means, slow and fast
     - 197 ps, 87 ps
     - 223 ps, 99 ps
   * - largest slew at a register, typical
     - 38 ps
     - 81 ps
   * - setup slack at slow, hold slack at fast (flow)
     - +0.275 ns, +0.118 ns
     - +0.205 ns, +0.131 ns

For release 2.0 (3.0 drops the aim, see below): fewer levels make the tree
earlier, but the processor top is balanced to the
mean ``clk`` arrival of release 1.1 at the registers on port paths (the
architecture, section Release 2.0). The hand-off views must hold it within
20 ps at each corner (the design review, row R9), as the integration notes
give in their section Clocks. With the root gates at the source, the long
trunks to the units at the die's edges run below the gates, and their
arrival scales between corners more steeply than 1.1's did, where the wire
of the ungated trunk set much of it. A buffer on the trunk adds 1.5 times as
much delay at slow as at typical and 0.7 times at fast, so no buffer pad held
all three corners of the first tree within 20 ps (28, 34 and 36 ps early).
Moving the root buffer 175 um east padded the trunk with wire instead and
moved the arrival by 24, 18 and 14 ps, but it lengthened the clock pin's
net. The timing views lump that net into one pin capacitance, and they moved
about 2.5 ps further from the routed block, where 1.7 ps had been left under
the abstract check's 10 ps. Repeating the long trunks every 800 um leaves more of their
delay in wire, which scales less between corners, and that tree needs no
pad. ``hk_clk`` keeps its tree of 11 buffers in three levels, 0.50 ns of
latency at the slow corner and 4 ps of skew.

That held for the 2.0 netlist before the leaf gates. With them, the tree
is deeper, not shorter: most registers sit behind two gates and the
hypothesis datapath's behind three, and the builder balances every branch
to the deepest. Release 2.0 took two padding buffers out above the branch
that holds the port registers, to keep their arrival at 1.1's, and left
that branch about 0.25 ns early at slow. Sign-off read 0.421 ns of clock
skew and hold repair added 2,515 buffers, against 2,282 on the balanced
tree before.

Release 3.0 is timed anew by every processor that takes it, so the port
registers now hang on the tree like every other register, and the tree
script only reports their mean arrival. On the routed 3.0 layout it is
within 5 ps of the mean over all registers at each corner, and sign-off's
clock skew fell from 0.241 to 0.214 ns at slow (run record Clock tree for
144 MHz, section Figures).

Release 4.0 builds the tree with the same rules on its new placement. On
the release run of commit 9b0b85c the port registers' mean lies 21 ps
after the mean over all registers at slow and 15 ps after it at typical and
fast (views' ``cherbourg_vo_clocks.txt``). Sign-off read 0.188 ns of clock
skew at slow against the goal of 0.25 ns, and ``make clock-reports`` finds
no setup path among the 100 worst at slow that loses more than 0.042 ns to
skew not built on purpose.

The builder also put the root buffers 343 um from the ``clk`` pin and 634 um
from the ``hk_clk`` pin (321 and 766 um on the 4.0 release run), so each is
moved to within 60 um of its pin after the tree is built. The timing views
lump the pin's net into one pin capacitance, and the move brought them from
15.6 to 12.1 ps of the routed block. The rest was one slow edge:
``trk_ready``'s last ``buf_2`` drove 0.19 pF with a 0.60 ns edge at slow,
and with an ideal clock edge its view was 4.9 ps later than the block,
against 1.4 ps with a ``buf_8`` there. The sizing stage now sizes up drivers
in the outputs' cones until no edge at their loads is slower than 0.3 ns at
slow (60 drivers on the routed layout), and every port group of the views is
within 7.5 ps of the block.

Each SRAM's read data goes straight into its capture registers, which sit
below a capture gate. At 144 MHz a read misses by about 0.34 ns at slow
before any wire, since the period less the setup uncertainty leaves 6.736 ns
for 6.78 ns of clock-to-output with the derate and about 0.30 ns of setup.
Each macro's clock pin is therefore built ahead of its capture registers on
purpose. The tree script sets a clock latency of -``macro_clock_lead`` (0.7
ns) on every SRAM clock pin before the tree is built, the builder builds
that latency as skew and then drops it, and the script reports each macro's
lead over the mean arrival of its capture registers and stops below
``macro_clock_lead_min`` (0.45 ns). The macro's inputs give that time up.
Their address and data pins have negative setup at slow, so the input
registers stay beside the macro, and on the routed 3.0 layout every macro
input still had 0.687 ns or more of setup slack at slow. On the routed 4.0
layout of the release run the leads are 0.656 to 0.764 ns at slow. At the
tree stage a lead of 0.6 ns left the reads 0.04 to 0.12 ns of slack, and 0.8
ns made the whole tree 0.2 ns later, because the macros, at the die's edges,
were clocked no earlier than 1.5 ns at slow.

Release 3.0 delayed the capture of three multipliers on purpose. After the
tree was built, the tree script moved the clock pins of the first-stage
registers (``partial``) of the refinement's row multipliers ``u_mult_x`` and
``u_mult_y`` and of the triangulation's ``u_z_mult`` behind one
``sg13g2_buf_8`` on each leaf net, about 0.1 ns later at slow, because the
lane's output valid flag and the working registers' pose launched into them
late (run record "Hold buffers and capture delay"). On the 4.0 tree these
registers became the latest sinks and set sign-off's clock skew at 0.291 ns
against the goal of 0.25 ns, so release 4.0 leaves the delay out. On the
4.0 trial without it, the registers spread 0.188 ns at slow, no setup path
among the 100 worst loses more than 0.042 ns to skew, the flow reads
+0.059 ns of setup in ``func_144`` and the hold buffers fall from 1,867 to
1,680. The release run of commit 9b0b85c gives the same figures.

The SRAMs need more hold margin at their inputs than the registers do, so
the flow adds 0.1 ns of hold uncertainty at their clock pins before it
repairs hold at the fast corner. Hold is repaired to 0.045 ns everywhere
else (``hold_margin``). The routed stages read hold as sign-off does, so
that margin is only room for an ECO, and on the routed block the repair
pads the ends that meet it narrowly to 0.03 to 0.045 ns past it anyway. On
the 4.0 outline the tree's branches spread further than on 3.0's. In
trials 3.0's margin of 0.06 ns took 2,326 hold buffers against the goal of
2,282, a margin of 0.045 ns took 1,867 with the capture delay still in, and
0.03 ns took 1,133. The release run of commit 9b0b85c ended with 1,680 hold
buffers, and sign-off read +0.104 ns of hold slack at fast.

Sizing after route
------------------

After the routed repair (``6_3_eco``), the sizing stage (``6_4_size``) gives
the setup slack that paths do not need to smaller cells. Like every routed
stage from ``6_2_route`` on, it times on sign-off's own extraction, setup
at slow and hold at fast (section Extraction after route below). Recovery
stops at 0.08 ns of setup slack at slow, and the block must keep 0.02 ns.
Until release 2.1 the stage kept 0.1 ns, because the flow's nominal
extraction read 50 to 70 ps more slack than sign-off. On both layouts of
the run record "Flow to sign-off correlation" the flow now reads within
2.7 ps of sign-off on sign-off's 200 worst setup endpoints at slow, so the
floor is the 20 ps that ``make correlation`` allows. On the old nominal
extraction the first trial of release 2.0 recovered down to 0.16 ns and
left weak cells driving long wires, which sign-off read at -0.243 ns while
the flow read +0.146 ns.

The cells between a port and its first register keep their sizes, because
the timing views lump each port's net into one pin capacitance and a weak
driver there moves the views away from the routed block. Before that, the
drivers in the outputs' cones whose loads see an edge slower than 0.3 ns at
slow are sized up, as the section on the clock tree says. After the slew and
load repair and the hold repair, the stage routes the touched nets again as
the routed repair does. The rerouted nets took 26 to 74 ps of setup slack in
trials, so when the first round ends under the floor, a second round
repairs setup on the extracted wires and routes again. The stage stops the
flow if the block still holds less than the floor. The table gives the
trial layout of commit 67e6544 before and after the stage, with the floor
of 0.1 ns and the nominal extraction of that time.

.. list-table::
   :header-rows: 1

   * - figure
     - routed repair
     - after sizing
   * - setup slack at slow, flow and sign-off
     - +0.316 ns, +0.186 ns
     - +0.205 ns, +0.090 ns
   * - hold slack at fast, flow and sign-off
     - +0.131 ns, +0.112 ns
     - +0.131 ns, +0.117 ns
   * - cells resized, cells added
     -
     - 1,249, 57 in one round
   * - hold buffers
     - 1,203
     - 1,256
   * - combinational power, typical, default activity
     - 117.98 mW
     - 117.38 mW

Sign-off read 130 ps less setup slack than the flow before sizing, and
115 ps less after it, more than the 50 to 70 ps of releases 1.0 and 1.1.
The gain is small because most cells are already the smallest of their
kind.

On the 4.0 outline the routed solver paths in the dense east end lost 0.3 to
0.4 ns that global route had not shown, and the sizing stage could not win
it back (-0.181 and -0.021 ns at its floor). On one trial a ``nand4_1`` and
a ``nor2_2`` on 48 and 58 fF of routed wire took 1.45 ns of a solver path
that global route had put at +0.05 ns. Two changes close that gap in 4.0:

- The routed repair (``flow/eco.tcl``) repairs setup first, on sign-off's
  extraction, to 0.04 ns (the sizing floor plus 0.02 ns), and only then adds
  the hold buffers, so that they go onto the repaired paths and sizing needs
  no second round.
- The layout tool's wire estimates before routing foretell the extraction
  from the kit's rules file, the one that sign-off's extractor reads, in
  place of the platform's per-layer values. The tool's hook file in
  ``tools/`` defines ``flow_wire_model``, which ``flow/common.tcl`` calls
  after every read of the platform's values. On a solver net the per-layer
  values had read 0.029 pF where sign-off's extraction read 0.048 pF. With
  the rules, a trial read -0.041 ns of setup at global route and +0.013 ns
  after routing, where the per-layer values had read +0.05 ns and -0.31 to
  -0.42 ns.

The table gives the release run of commit 9b0b85c, timed in ``func_144``
on sign-off's extraction by the flow's own reports.

.. list-table::
   :header-rows: 1

   * - figure
     - routed repair (``6_3_eco``)
     - after sizing (``6_4_size``)
   * - setup slack at slow
     - +0.049 ns
     - +0.059 ns
   * - hold slack at fast
     - +0.094 ns
     - +0.104 ns
   * - cells changed
     - 998 new, moved or resized, with 978 hold buffers inserted
     - 993 resized, 142 added, in one round
   * - hold buffers in the block
     - 1,556
     - 1,680
   * - utilization
     - 78.3%
     - 78.3%

Extraction after route
----------------------

Sign-off extracts the routed DEF with OpenROAD's extractor and the kit's
rules (``IHP_rcx_patterns.rules``, to which the platform's
``rcx_patterns.rules`` links), after it sets the kit's resistance on every
cut layer (22 ohm on ``Cont``, 20 on ``Via1`` to ``Via4``, 4.0 on
``TopVia1`` and 2.2 on ``TopVia2``). The rules are nominal only, so the slow
corner's SPEF carries the same values with a capacitance unit of 1.12 pF and
the fast corner's with 0.88 pF, and resistance stays as extracted. We found
this in the script and command lines that a sign-off run leaves in its
``parasitics`` folder.

Up to release 2.1 the routed stages used the layout tool's own extraction at
nominal, for both corners. It reads about 3% more wire capacitance than
sign-off's nominal one (958.2 against 928.8 pF on layout A of the run record
"Flow to sign-off correlation"), has no corner scaling, and runs on a
database whose cut layers hold the 2 ohm estimation values of the platform's
``setRC.tcl``. Each routed stage (``6_2_route``, ``6_3_eco``, ``6_4_size``
in each of its rounds, and ``7_final``) now writes its DEF and runs
``scripts/views_parasitics.tcl``, the hand-off views' extraction, in a
session of its own. That script reads the LEF and DEF afresh, so the cut
layers keep the kit's values, and scales the capacitance as sign-off does.
The stage then reads the slow file for the slow corner and the fast file for
the fast one, and the nominal file becomes the stage's own SPEF
(``7_final.spef``) for the reports at the typical corner. On both layouts of
that record the three files equal sign-off's in every net's capacitance and
resistance. The extraction takes about a minute a stage.

``make correlation`` then compares the flow's timer with sign-off's on the
same endpoints, as "Cherbourg-VO project checks", section Release checks,
describes.

Scan
----

The scan flops replace the plain flops after the floorplan and before the
power grid. After the first global placement the chains are stitched by
location. The ``hk_clk`` flops form chain 15, and the core flops are cut
into 15 stripes of equal count by x, each walked in bands of 20 um from
south to north. No chain ends on a synchronizer's first stage. Every clock
gate's test enable is tied to ``scan_en``, which the repair then drives
through a tree of buffers with a fanout of 8 at most. On the layout of the
run record Layout of the one-lane netlist, chain 15 held 57 flops, the core
chains 1,092 or 1,093, and the ``scan_en`` tree 2,818 buffers. On the 4.0
release run the core chains hold 1,096 flops each. The spare flops (146 on
4.0) are left out of the swap and the stitch, since their clock comes from
a tie cell, and the floorplan and scan checks hold them to their tied pins
instead.

Tie cells
---------

Synthesis ties every constant pin to one of two tie cells, and the
constant-high net of the logic has 14,358 loads, all but two of them
register resets. In release 1.0 the repair
strung weak buffers along that net until a branch broke the slew limit at
sign-off, so each load got a tie cell of its own (15,678 of them, 1.8 points
of utilization). Release 2.0 shares them again, with limits that keep every
tie net short.

.. list-table::
   :header-rows: 1

   * - limit
     - value
   * - loads on one tie cell
     - at most 8
   * - distance from a load pin to its tie cell
     - at most 40 um, or 80 um for an SRAM pin, whose tie must stand beyond
       the 40 um halo
   * - length of a tie net, half perimeter of its pins
     - at most 80 um

The detailed placement script first gives each load its own tie cell, as
1.0 did, and runs the timing-driven placement with them. The spare cells,
which are fixed and dont_touch, keep the two synthesized ties until then. A tie net that
joined the resets of eight registers would otherwise pull those registers
together. The loads are then clustered by place. Each cluster grows from
the westmost free load and takes its nearest free neighbours while every
pin stays within three quarters of the limits (30 um from the cluster's
centre, 60 um of half perimeter), which leaves room for the moves of repair
and legalization. Each cluster gets one tie cell at its centre. SRAM pins
cluster along 20 um of the macro's edge only, because their tie stands at
the halo's edge. Spare cells share tie cells only among themselves, so that
a metal-only fix that takes a spare never rewires a net of the working logic.
Every tie net is marked dont_touch, so that no repair buffers or merges it.
After the setup repair and legalization the script measures every tie net
again and clusters anew the loads of any net over a limit, up to three
times. Distances are measured from the tie cell's own pin, as the spare
check reads the DEF. Measured from the cell's centre, one net of a 4.0
trial read 79.6 um in the flow and 80.1 um in the check.

On the first 2.0 layout the shared ties stood as follows.

.. list-table::
   :header-rows: 1

   * - constant pins
     - tie cells
     - loads
     - mean loads a tie
   * - logic tied high
     - 2,004
     - 14,358
     - 7.2
   * - logic tied low
     - 44
     - 111
     - 2.5
   * - SRAM pins, high and low
     - 385
     - 1,226
     - 3.2
   * - spare inputs, low
     - 462
     - 3,542
     - 7.7
   * - spare resets, high
     - 154
     - 154
     - 1

These 3,049 tie cells replace 19,391 that one for each pin would take, and
16,146 on the layout of the same netlist with the 1.0 rule. On the placed
2.0 block, as ``make spare-check`` reads it, every tie net meets the limits.
A tie has at most 8 loads, the farthest load is 34.8 um from its tie (an
SRAM pin 49.4 um), and the longest net is 70.8 um. The router's wire is
longer than the half perimeter. The longest routed tie net has 132 um of
wire with its antenna diodes, the longest without diodes 118 um, and 918 of
the 3,049 tie nets have more than 80 um. The diodes that the routing stage
puts beside each SRAM input join the SRAMs' tie nets, and ``make
spare-check`` leaves them out of the loads. The run record Spare cells and
shared tie cells, release 2.0 compares the layout with the one that had a
tie for each pin.

On the release run of commit 9b0b85c, detailed placement replaced 15,733
tie cells on 19,235 constant pins by 2,972 shared ones, and 2,983 stood
after the measure that follows the setup repair. ``scripts/check_spares.py``
reads the placed 4.0 block with at most 8 loads a tie, the farthest load
38.5 um from its tie (an SRAM pin 56.1 um) and the longest net 78.1 um.

The routed repair and the sizing stage still move and resize loads of tie
nets after the ties were shared. On 2.0 this left one net over the rule in
the final DEF (``tie_high_2288_net``, a load 42.3 um from its tie cell and
82.7 um of half perimeter), although the placed DEF passed. A stage of its
own after sizing, ``6_5_ties`` (``flow/ties_final.tcl``), therefore
measures every tie net again. Each net over a limit gets new tie cells from
its loads' places, as at placement, up to three times with a smaller share
of the limits each time. The legalizer places the new tie cells, and only
the nets of the cells that are new or moved are routed again. The antenna
diodes that routing put beside the SRAM inputs are not loads. A diode stands
straight across the halo from its pin, so it follows the SRAM pin nearest
to it in x onto that pin's new net. The stage stops when a net is still
over a limit, or when the split leaves more nets over the antenna rule than
there were before it. ``make spare-check-final`` holds the final DEF to the
rule, as a release check.

On the release run of commit 9b0b85c, five nets were over a limit after
sizing. The table gives ``scripts/check_spares.py`` on that run's DEFs.

.. list-table::
   :header-rows: 1

   * - tie figures
     - after sizing (``6_4_size``)
     - final DEF
   * - tie cells
     - 2,983
     - 2,986
   * - most loads on a tie
     - 8
     - 8
   * - farthest load, logic (SRAM pins)
     - 46.6 um (61.4 um)
     - 39.2 um (61.4 um)
   * - longest net by half perimeter
     - 83.9 um (``tie_low_2955_net``)
     - 76.8 um
   * - nets over a limit
     - 5
     - 0

The split left three more tie cells, with 10 cells new, moved or resized,
routed 14 nets again, and left no router violation and no net over the
antenna rule. On the final DEF the longest routed tie net has 141.6 um of
wire with its diode branches, and 799 of the 2,986 tie nets have more than
80 um. On a build of the 3.0 sources timed against ``func`` (7.8125 ns), one
net was over a limit after sizing (``tie_high_1852_net``, 85.6 um), and the
split replaced its tie cell by two and routed 2 nets again. The first
version of the stage counted the diodes as loads and found 28 SRAM tie nets
over a limit, with up to 16 loads and a diode 71.4 um from its tie.

To exercise the split on SRAM tie nets, the stage also ran by hand on the
same sizing result with a copy of the flow's settings in which the length
limit was 70 um. Nine nets were over it, seven of them with SRAM pins and
their diodes. One pass split them into 18, moved or added 113 cells, routed
88 nets again, and left no router violation, no net over the antenna rule
and no tie net over the 70 um limit.
