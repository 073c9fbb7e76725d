Integration notes
=================

Cherbourg-VO goes into the processor top as one hard block. From release
4.0 it is 2396.16 x 1606.50 um, and releases 1.0 to 3.0 were
2523.36 x 1693.44 um. Its signal pins sit on the die edge on Metal2 and
Metal3, its supply pins are the TopMetal1 straps of its own grid, and
TopMetal2 above it is left to the chip. The top gets the routed GDS, an
abstract LEF, a timing view at each corner, the routed netlist with a SPEF
at each corner, stand-alone constraints for each mode and the memory set-up
script. This note says what the top needs from each of them and what it must
give the block in return. The ports and their protocols are in the interface
specification.

The outline, pins, supply straps, spare cells and clock arrival given here
are those of release 4.0. They come from the 4.0 pin summary
(``flow/edge_release_4.0.txt``) and from the release run of commit 9b0b85c
(routed DEF SHA-256 9c451053...), whose ``make signoff`` ran the release
checks and wrote the views. Most other figures were taken on the layout of
release 1.0, whose design inputs are those of commit 2c535a3 (routed DEF
SHA-256 572ef846...). The whole sign-off of that commit from a clean
checkout (``make signoff`` with ``--record``) built this layout and passed.
Its views and their checks come from ``make views``, ``make abstract-check``
and ``make clock-paths`` on the same layout, whose routed DEF is byte for
byte the one that sign-off read. Such figures show what kind of result the
views give and are not 4.0's own values. Each section names the run behind
its figures.

Release 1.1 added the residual window to the register port as a functional
ECO on that routed database, and kept the ports, pins, outline and the place
of every unchanged cell of 1.0. The run record Release 1.1: the residual
window as a functional ECO gives the figures that the ECO moved. From
release 2.0 the window is in the sources. Releases 2.0 to 3.0 are new base
layers that keep the outline and edge of release 1.1 (the architecture,
sections Release 2.0 and Release 3.0). Release 4.0 is an area derivative of
3.0 on a smaller outline, with the RTL, function, schedule, ports and modes
of 3.0 (the architecture, section Release 4.0). It fits a slot of at most
3.85 mm2 in the 144 MHz processor's floorplan. Each release's views come
from ``make views`` on its own layout, as those of 1.0 do.

Taking release 4.0 in place of 3.0
----------------------------------

A top that took 3.0 changes the following when it takes 4.0.

* The footprint shrinks from 2523.36 x 1693.44 um (4,273,159 um2) to
  2396.16 x 1606.50 um (3,849,431 um2), so the block needs a new slot of at
  most 3.85 mm2.
* Every signal pin keeps its side, order, layer and shape, but every pin
  moves along its edge (section Outline and pins). The top's pin
  assignment and the routes to the block are done again.
* The supply straps move too, and there are 31 of ``VDD`` and 32 of
  ``VSS`` on the same 75.6 um pitch, against 33 of each (section Supply).
  The chip's grid must join every strap at its new place.
* The mean ``clk`` arrival at the port registers differs from 3.0's, so
  the top's clock branch to the block is re-timed by the difference at each
  corner (section Clocks).
* Every view is replaced by the 4.0 view of the same name.
* Scan patterns are made again from the 4.0 netlist, because the chains
  are stitched by location. Their lengths are those of 3.0 (section Scan).

The ports, protocols, modes, port budgets, resets, scan protocol and memory
set-up are those of 3.0, so nothing else changes at the top.

Views
-----

``make views`` writes every view from the routed DEF that sign-off reads,
into ``build/views/``. We extract the parasitics once, with the extractor and
rules file that sign-off uses, and scale the capacitance by 1.12 for the slow
corner and by 0.88 for the fast one, as sign-off does. On the layout of
commit 2c535a3 the wire capacitance of the views' SPEFs adds up to 1024.73,
914.94 and 805.15 pF at the slow, typical and fast corners, the same as the
whole sign-off of that commit from a clean checkout read.
Each timing view is written in a session that loads its own corner alone,
because a session with several corners gives the fast view the slow
clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``cherbourg_vo.gds``
     - the merged GDS of the layout, cells, SRAMs and wiring, no fill
   * - abstract
     - ``cherbourg_vo.lef``
     - pins, supply straps, obstructions and antenna data of the pins
   * - timing
     - ``cherbourg_vo_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, from the
       functional constraints without ``set_driving_cell``
   * - netlist
     - ``cherbourg_vo.v``
     - the routed netlist with scan and tie cells, fill cells left out
   * - parasitics
     - ``cherbourg_vo_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - for flat timing of the top, one corner with its own SPEF
   * - constraints
     - ``cherbourg_vo_func.sdc``, ``cherbourg_vo_func_144.sdc``,
       ``cherbourg_vo_shift.sdc``
     - one file a mode, every figure resolved, sources no other file;
       both functional files come from the one project SDC, with the
       mode's period and setup uncertainty
   * - clock arrivals
     - ``cherbourg_vo_clocks.txt``
     - insertion delay at each corner, see Clocks
   * - memory set-up
     - ``sram_setup.py``, ``sram_setup.txt``
     - the script and the command that applies it, see Memories

No tie cell sits on a port net, and no pin of the block is tied inside
it. In releases 1.0 and 1.1 every constant input of a cell or SRAM was
driven by a tie cell of its own, placed beside it (14,696 tie-high and 982
tie-low cells in the netlist of ``make views`` on the layout of release
1.0).

These 15,678 tie cells took 1.8 points of the block's utilization in 1.0
(71.5% without them, 73.3% with them, on the layouts of the closure run).
This is a known cost of the cell library rather than of the design: every
flip-flop of the kit has a reset pin, so each register without a reset ties
it, and one shared tie net had grown chains of weak buffers across the die
that broke the slew limit. Release 1.1 left the ties as they were, and its
new cells followed the same rule.

Release 2.0 shares each tie cell among at most eight pins within 40 um, and
keeps every tie net out of the repair, as Floorplan, power grid and clock
tree derives in its section Tie cells. On the first 2.0 layout (run record
Spare cells and shared tie cells, release 2.0) 3,049 tie cells (2,345
tie-high, 704 tie-low) take the place of 16,146, and the routed block
stands at 71.8% against 73.5% for the same netlist with one tie a pin and
no spare cells. The final DEF of the 4.0 release run holds 2,986 tie
cells.
The top sees no difference at the pins, since no tie net reaches a port.

Spare cells
-----------

Release 4.0 holds 146 groups of spare cells for metal-only fixes, 1,606
cells in all, on a grid of 148.32 x 143.64 um over the standard-cell rows,
so that every cell of the block has a group within 96.84 um (2.0 to 3.0 had
154 groups of the same cells on their larger core). They are in the routed
netlist and the GDS like any other cell, but they drive nothing, and the top
never connects to them. Each group holds these cells.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - kind
     - inputs
   * - ``sg13g2_inv_1``
     - 2
     - ``inv_1``
     - ``A`` low
   * - ``sg13g2_nand2_1``
     - 2
     - ``nand2_1``
     - ``A``, ``B`` low
   * - ``sg13g2_nor2_1``
     - 2
     - ``nor2_1``
     - ``A``, ``B`` low
   * - ``sg13g2_a21oi_1``
     - 1
     - ``a21oi_1``
     - ``A1``, ``A2``, ``B1`` low
   * - ``sg13g2_mux2_1``
     - 1
     - ``mux2_1``
     - ``A0``, ``A1``, ``S`` low
   * - ``sg13g2_xor2_1``
     - 1
     - ``xor2_1``
     - ``A``, ``B`` low
   * - ``sg13g2_buf_2``
     - 1
     - ``buf_2``
     - ``A`` low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``sdfrbpq_1``
     - ``CLK``, ``D``, ``SCD``, ``SCE`` low, ``RESET_B`` high

A spare cell is named ``spare_<column>_<row>_<kind>_<n>``, with the grid
column and row counted from the south-west corner and n counting cells of
one kind in the group from 0. Every output is open. The inputs go to tie
cells that only spare cells share, so a fix that takes a spare rewires that
spare's tie net and no net of the working logic. The spare flops are on no
scan chain, and their clock is tied low, so they start and end no timed
path. The list of every spare cell with its pins is written by ``make
spare-check``.

Outline and pins
----------------

The die is 2396.16 x 1606.50 um with the origin at its lower left corner.
Every signal pin is a 0.2 x 0.72 um rectangle that touches the die edge. The
spans below are read from the 4.0 pin summary, ``flow/edge_release_4.0.txt``,
which ``make edge-check`` and ``make abstract-check`` hold the routed block
and its abstract to. A span of a group runs from the outer edge of its first
pin to that of its last, and a single pin is given by its centre.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - span
   * - ``trk_*``
     - 139
     - west
     - Metal3
     - y 243.08 to 1361.74 um
   * - ``odo_*``
     - 67
     - east
     - Metal3
     - y 950.78 to 1150.06 um
   * - ``res_*``
     - 35
     - east
     - Metal3
     - y 962.54 to 1323.94 um
   * - ``reg_*``
     - 83
     - north
     - Metal2
     - x 2166.62 to 2269.54 um
   * - ``hk_clk``, ``hk_rst_n``
     - 2
     - north
     - Metal2
     - x 2228.16 and 2227.20 um
   * - ``scan_*``
     - 34
     - south
     - Metal2
     - x 2166.62 to 2385.70 um
   * - ``rst_n``
     - 1
     - south
     - Metal2
     - x 2221.44 um
   * - ``clk``
     - 1
     - south
     - Metal2
     - x 1290.24 um, in the channel between two SRAMs

Pins of one side on one layer are at least two tracks apart, and no signal
pin stands in front of an SRAM. Floorplan, power grid and clock tree
derives these places in its section Pins.

The obstructions cover Metal1 to TopMetal1 over the whole die, except for a
margin round each pin of the layer's widest spacing (0.6 um on Metal2 and
Metal3, 1.64 um round the TopMetal1 straps). The top's router therefore
reaches a pin only from outside the die, on the pin's own layer. We redraw
the obstructions after the abstract is written, because the written ones
leave channels between the block's shapes that a top router would use.
Nothing of the block is on TopMetal2.

Supply
------

``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the block's grid,
4.0 um wide and 1584.26 um long (y 11.12 to 1595.38 um). The three
easternmost ``VDD`` straps reach 0.41 um further north (to y 1595.79 um),
and the four easternmost ``VSS`` straps 0.41 um further south (from y
10.71 um). The straps alternate every 37.8 um. These positions are read from
the 4.0 pin summary.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - centre of the first and last
     - pitch
   * - ``VDD``
     - 31
     - x 66.78 and 2334.78 um
     - 75.6 um
   * - ``VSS``
     - 32
     - x 28.98 and 2372.58 um
     - 75.6 um

The first strap of each net stands where it stood in 1.0 to 3.0, and the
narrower core holds two fewer ``VDD`` straps and one fewer ``VSS`` strap
than the 33 of each on 3.0's outline. The chip's grid joins them from above.
Its horizontal TopMetal2 straps cross all 63 straps, and TopVia2 arrays are
placed at each crossing of like nets. In the top's OpenROAD grid this is a
macro grid over the block with only ``add_pdn_connect -layers {TopMetal1
TopMetal2}``, since the block already has its straps. Every strap must be
joined, because the block's rails meet a strap of their own net only every
75.6 um.

Sign-off's drop check holds the supply ideal at every strap, so its figure
is the block's own share. The chip's grid adds its drop from the pads or
bumps to the straps, and the two add up against the limit of 3% of the
supply on each rail (32 mV at 1.08 V), which Floorplan, power grid and clock
tree gives in section Power grid.

``make supply-drop`` repeats sign-off's analysis at each corner. It runs
OpenROAD's ``analyze_power_grid`` on the routed DEF with the kit's
resistances, feeds each net at its TopMetal1 pins and takes the activity of
every pin from sign-off's workload run. At the typical corner it gives
sign-off's figures to the microvolt. On the layout of commit 2c535a3 it
read these figures.

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - power
     - worst drop on ``VDD``
     - worst drop on ``VSS``
   * - ``make supply-drop``
     - slow, 1.08 V
     - 76.8 mW
     - 0.540 mV (0.050%)
     - 1.018 mV (0.094%)
   * - ``make supply-drop``
     - typ, 1.2 V
     - 93.8 mW
     - 0.611 mV (0.051%)
     - 1.151 mV (0.096%)
   * - ``make supply-drop``
     - fast, 1.32 V
     - 115 mW
     - 0.684 mV (0.052%)
     - 1.293 mV (0.098%)
   * - sign-off's drop check
     - typ, 1.2 V
     - 94.0 mW
     - 0.611 mV (0.051%)
     - 1.15 mV (0.096%)

The worst ``VDD`` drop lies at (1992, 930) um, the worst ``VSS`` drop at
the north-east corner of the core (2511, 1652) um, beyond the easternmost
``VSS`` strap. The chip's grid must budget the block's share as 0.1% of the
supply on each rail, which is the worst figure above (0.098% on ``VSS`` at
the fast corner) rounded up. That leaves 2.9% to the chip's grid, 31.3 mV
at 1.08 V.

Release 4.0 keeps that budget. The release run of commit 9b0b85c gave these
figures (``build/drop/drop_*.txt`` of that build, and sign-off's report).

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - power
     - worst drop on ``VDD``
     - worst drop on ``VSS``
   * - ``make supply-drop``
     - slow, 1.08 V
     - 49.4 mW
     - 0.496 mV (0.046%)
     - 0.520 mV (0.048%)
   * - ``make supply-drop``
     - typ, 1.2 V
     - 59.5 mW
     - 0.538 mV (0.045%)
     - 0.574 mV (0.048%)
   * - ``make supply-drop``
     - fast, 1.32 V
     - 72.9 mW
     - 0.598 mV (0.045%)
     - 0.644 mV (0.049%)
   * - sign-off's drop check
     - typ, 1.2 V
     - 59.7 mW
     - 0.538 mV (0.045%)
     - 0.574 mV (0.048%)

The worst ``VDD`` drop lies at (1553, 499) um and the worst ``VSS`` drop
at (681, 571) um. ``make flow-drop`` on the same layout read 0.972 mV
(0.081%) on ``VDD`` and 0.818 mV (0.068%) on ``VSS`` at the typical corner
with 50.5 mW, both worst at clock tree buffers. Every figure is within the
0.1% that the chip's grid budgets for the block.

The flow's own figure comes from ``make flow-drop``, which runs after the
final stage and ``make check-idle-power``. It opens the final database in
the layout tool at the typical corner, sets every routing and via layer to
its resistance in the kit's technology LEF, reads the workload's activity of
the final netlist from the power check's busy window and runs
``analyze_power_grid`` on each rail. It stops with a failure when the
activity file is missing or annotates fewer than 95% of the pins, because
the timer's default activity would then set the figure, and when a layer
does not hold the kit's value after it is set. ``make flow-drop-selftest``
shows both activity failures (``tests/cases/flow/activity_few_pins.saif``
annotates 5 of 469,841 pins). On the layout of commit 2c535a3 (routed DEF
SHA-256 572ef846...) the two figures are these:

.. list-table::
   :header-rows: 1

   * -
     - ``make flow-drop``
     - ``make supply-drop``
   * - tool
     - the layout tool
     - OpenROAD
   * - layout read
     - the final database, with the flow's own SPEF
     - the routed DEF with the technology LEF, with the SPEF of the
       typical views
   * - corner
     - typical, 1.2 V
     - slow, typical and fast, typical quoted here
   * - activity
     - SAIF of the final netlist in the bench's busy window, 467,521 of
       469,841 pins
     - sign-off's activity of its whole workload run
   * - resistances
     - the kit's, set in the database's layers
     - the kit's, read with the technology LEF
   * - supply sources
     - the block's TopMetal1 pins, held ideal
     - the block's TopMetal1 pins, held ideal
   * - power
     - 79.5 mW
     - 93.8 mW
   * - worst drop on ``VDD``
     - 0.905 mV (0.075%), at a clock tree buffer at (2302, 696) um
     - 0.611 mV (0.051%), at (1992, 930) um
   * - worst drop on ``VSS``
     - 1.007 mV (0.084%), at a flop at (2051, 934) um
     - 1.151 mV (0.096%), at (2511, 1652) um

The two do not agree, and ``make supply-drop`` stays the reconciled figure
because it matches sign-off. The gap comes from the tool, not from the
inputs. We ran each input of one side on the other, on the same layout and
at the typical corner:

.. list-table::
   :header-rows: 1

   * - run
     - tool
     - activity
     - power
     - ``VDD``
     - ``VSS``
   * - ``make flow-drop``
     - layout tool
     - busy window
     - 79.5 mW
     - 0.905 mV
     - 1.007 mV
   * - the same with sign-off's activity
     - layout tool
     - whole run
     - 77.8 mW
     - 0.895 mV
     - 1.00 mV
   * - the same with the typical views' SPEF
     - layout tool
     - busy window
     - 79.0 mW
     - 0.900 mV
     - 1.01 mV
   * - ``scripts/supply_drop.tcl`` with the busy window's SAIF
     - OpenROAD
     - busy window
     - 96.0 mW
     - 0.626 mV
     - 1.155 mV
   * - ``make supply-drop``
     - OpenROAD
     - whole run
     - 93.8 mW
     - 0.611 mV
     - 1.151 mV

The activity and the parasitics move either tool's figure by less than 3%.
With the same activity the layout tool draws 17% less power than OpenSTA
(79.5 against 96.0 mW), nearly all of it in the flops' internal power (31.7
against 48.5 mW). It still reads 48% more drop on ``VDD``, with the worst
point at a clock tree buffer, and 13% less on ``VSS``. We did not take the
two solvers further apart. Both analyses feed the rails at the same pins.
The layout tool gave the same figures with ``-source_type`` set to
``BUMPS``, ``FULL`` and ``STRAPS``, so it takes the block's pins whenever
the net has them. Either figure keeps the block's
share within the 0.1% that the chip's grid budgets at the typical corner.
``make flow-drop`` was not run at the slow and fast corners.

Note that the final database keeps in its layers the estimation
resistances that the flow gives ``set_layer_rc`` (Metal1 1.37 ohm per
square against the kit's 0.135, a via cut 2 ohm against 20), and the
layout tool's grid analysis reads the layers, not values given to
``set_layer_rc`` for one corner. Left so, the same run reads 3.96 mV on
``VDD`` and 5.50 mV on ``VSS``. The script therefore calls ``set_layer_rc``
without a corner, which rewrites the layers in the session, and reads each
layer back.

The final stage still runs its own analysis on the database as it stands,
at the slow corner with the estimation resistances and the timer's default
activity, and reads 24.4 mV (2.26%) on ``VDD`` and 10.2 mV (0.94%) on
``VSS``. That figure is kept in the stage's log only as a sign of a broken
grid and is not the block's drop. We left the stage as it was, because a
change to its script runs the final stage again in every build. Two things
make it far higher than sign-off's. The estimation resistances, three to
five times the kit's on Metal2 and Metal3, make the Metal1 rail ends beyond
the outermost straps (x 11 um on the west edge), where the worst drop lies,
ten times too resistive. The default activity of 0.1 transitions a cycle on
every net draws four to five times the workload's power and spreads it over
datapaths that the workload leaves mostly idle. The corner moves the drop
as a share of the supply by little, and both analyses feed the nets at the
same TopMetal1 pin shapes. The runs below, all at the slow corner on the
layout of commit 2c535a3, separate the two causes.

.. list-table::
   :header-rows: 1

   * - analysis
     - resistances
     - activity
     - power
     - ``VDD``
     - ``VSS``
   * - the flow's final stage, layout tool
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
   * - layout tool on the DEF
     - kit
     - workload
     - 63.3 mW
     - 0.83 mV
     - 0.91 mV
   * - OpenROAD on the DEF
     - kit
     - default
     - 350 mW
     - 7.89 mV
     - 3.39 mV
   * - OpenROAD on the DEF, ``make supply-drop``
     - kit
     - workload
     - 76.8 mW
     - 0.540 mV
     - 1.018 mV

The layout tool's power for the same activity is about 18% below OpenSTA's
(77.3 against 93.8 mW at the typical corner), most of it in the flops'
internal power, and its solver puts the worst point at the clock trunk
buffers. We take OpenSTA's figures because sign-off uses them. Even the
timer's default activity, at 4.6 times the workload's power, keeps the
block's own drop at 0.73% (7.89 mV on ``VDD`` at the slow corner) with the
kit's resistances. A chip that wants margin for activity beyond the
workload can budget that figure instead, which leaves its grid 2.27%.

Of the workload's power in that sign-off run, 25.9 mW is the clock network
and 3.0 mW the SRAMs. Between frames the block draws far less. With
``make check-idle-power`` on the same layout, run from the clean checkout
after sign-off, the cells draw 3.26 mW at the typical corner in the bench's
idle window against 93.32 mW while busy (3.5%), and 2.04 mW of the idle
figure is the clock buffers.

Clocks
------

``clk`` (128 MHz, or 144 MHz in the 144 MHz grade) enters on the south edge
and ``hk_clk`` (40 MHz) on the north edge. The two are asynchronous. In scan
shift both run at 25 MHz. Each has a buffered tree inside the block, and the
timing views carry its delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest register
     - mean
     - latest register
     - mean with the budgets' driver
   * - ``clk``
     - slow
     - 1.492 ns
     - 1.657 ns
     - 1.848 ns
     - 1.757 ns
   * - ``clk``
     - typ
     - 0.961 ns
     - 1.077 ns
     - 1.222 ns
     - 1.133 ns
   * - ``clk``
     - fast
     - 0.668 ns
     - 0.741 ns
     - 0.853 ns
     - 0.772 ns
   * - ``hk_clk``
     - slow
     - 0.305 ns
     - 0.324 ns
     - 0.342 ns
     - 0.398 ns
   * - ``hk_clk``
     - typ
     - 0.197 ns
     - 0.210 ns
     - 0.222 ns
     - 0.253 ns
   * - ``hk_clk``
     - fast
     - 0.140 ns
     - 0.150 ns
     - 0.159 ns
     - 0.174 ns

The first three columns come from ``cherbourg_vo_clocks.txt`` of
``make views`` on the layout of commit 2c535a3. They count from an ideal
edge at the block's pin, over the 16,383 core and 57 housekeeping registers,
with the 5% derates early and late. The last column comes from the same
layout's ``make abstract-check``, which counts from the input of the
``sg13g2_buf_4`` that the budgets assume drives the pin. The mean arrivals
that the whole sign-off of commit 2c535a3 read agree with it to 0.4 ps at
every corner. The SRAMs' clock pins are not in these figures.

In release 1.0 the core tree had nine root clock gates, one each for the
input unit, the frame control, the memory read registers, the triangulation,
the hypothesis unit, the lane, the refinement, the results and the register
unit, and 193 registers hung from it with no root gate. Release 2.0 keeps
these root gates and adds leaf gates below them, as Top level, frame control
and memories lists in its section Leaf gates. ``make clock-paths`` on the
layout of 1.0 gives the insertion delay of each sink as the mean of its
early and late arrival. It times the functional constraints with the flow's
own parasitics, so its figures show the spread between the branches rather
than the figure to balance against, which is the mean above.

.. list-table::
   :header-rows: 1

   * - sinks
     - slow
     - fast
   * - core registers, all branches
     - 1.562 to 1.723 ns
     - 0.685 to 0.764 ns
   * - mean of each root branch
     - 1.598 to 1.681 ns
     - 0.702 to 0.738 ns
   * - SRAM clock pins
     - 0.955 to 1.405 ns
     - 0.431 to 0.613 ns
   * - housekeeping registers
     - 0.382 to 0.389 ns
     - 0.165 to 0.169 ns

The port budgets count from the mean arrival at the block's registers, so the
top clocks the registers that face the block's ports at that mean. A top
register that launches into ``trk_*`` at slow, for example, should see its
clock 1.757 ns after the edge at the ``clk`` driver's input, or the budget
shrinks by the difference. Sign-off's clock check bounds how far the
registers on port paths may lie from the mean (0.5 ns on ``clk``, 0.75 ns on
``hk_clk``). In the whole sign-off of commit 2c535a3 the farthest of them lay
86 ps from the mean on ``clk`` and 2 ps on ``hk_clk``, both at the slow
corner. In release 2.0 the port registers' branch is early against the
rest of the tree, and the release run's sign-off read a port skew of
0.280 ns on ``clk``.

Release 2.0 is a new base layer, and the plan has the processor top take
its views in place of 1.1's with its own clock tree unchanged. The top was
balanced to 1.1's mean ``clk`` arrival at the registers on port paths, so
the plan holds that mean within 20 ps of 1.1's at each corner. Release 2.0
is 12, -4 and -13 ps from it at slow, typical and fast. These port registers
are the registers that a functional input (``trk_*``, ``odo_*``,
``res_ready`` and ``reg_*``) reaches, or that reach an output, with no
register between. The scan ports, resets and clocks are left out.
``cherbourg_vo_clocks.txt`` has a row of them for each clock and corner
beside the row of all registers, and ``flow/clock_arrival_release_1.1.txt``
holds 1.1's rows, measured by the same code on the routed DEF and hand-off
views of commit 36225e2. Its rows of all registers equal 1.1's own views.

.. list-table::
   :header-rows: 1

   * - ``clk``, mean of early and late
     - slow
     - typ
     - fast
   * - port registers, release 1.1 (565 registers)
     - 1.651 ns
     - 1.068 ns
     - 0.736 ns
   * - port registers, release 2.0 (564 registers)
     - 1.663 ns
     - 1.064 ns
     - 0.723 ns
   * - all registers, release 1.1
     - 1.665 ns
     - 1.082 ns
     - 0.744 ns
   * - all registers, release 2.0
     - 1.862 ns
     - 1.193 ns
     - 0.809 ns

The 2.0 figures come from ``make views`` on the release layout, and
``make abstract-check`` compares them with 1.1's. The leaf gates of 2.0 put
a second gate on most registers' clock paths and a third on the hypothesis
datapath's, and the tree builder balances every branch to the deepest; it
had padded the port registers' branch with two buffers that only delay it,
and the tree script takes them out (floorplan notes, section Clock tree).
That branch is therefore early against the rest of the block, whose
registers keep the balanced tree's arrival. The ``hk_clk`` arrival is not
held to 1.1's: it is 0.435, 0.293 and 0.213 ns at the three corners, against the register port's 10 ns budget.

Release 3.0 is a new base layer with a clock tree rebuilt for balance, and
its port registers' branch is no longer kept early: it takes the block's
general arrival, like every other branch (architecture, section Release
3.0, Clock arrival; design review, row R16). Every processor that takes
3.0 is therefore a new chip revision whose top is timed anew with 3.0's
views, and the abstract check no longer holds the arrival to 1.1's. ``make
arrival-table`` gives it beside 1.1's, from the views of the 3.0 release
layout (``cherbourg_vo_clocks.txt``, counted from an ideal edge at the pin):

.. list-table::
   :header-rows: 1

   * - ``clk``, port registers (566), mean of early and late
     - slow
     - typ
     - fast
   * - release 1.1
     - 1.651 ns
     - 1.068 ns
     - 0.736 ns
   * - release 3.0
     - 1.904 ns
     - 1.219 ns
     - 0.832 ns
   * - difference
     - +253 ps
     - +151 ps
     - +96 ps

The 128 MHz processor's top was balanced to 1.1's arrival. Taking 3.0, its
clock branch to this block must be shortened by these differences, so that
the block's port registers see the top's clock when its own registers do:
about 0.25 ns at slow, 0.15 ns at typical and 0.10 ns at fast. A delay cut
from a buffered branch scales between corners much as the block's own tree
does, so removing the equivalent of the difference at typical and timing
the top again at slow and fast with 3.0's views is the expected change; the
top's own sign-off, not this block's, shows it holds. Left as it is, the
top would lose about 0.10 ns of hold into the block at fast and see the
block's outputs about 0.25 ns later at slow. The 144 MHz processor's top is
balanced to these figures from the start. The ``hk_clk`` arrival is 0.396,
0.253 and 0.176 ns at the three corners (``make clock-skew``), against the
register port's 10 ns budget.

Release 4.0 builds its tree on the new floorplan with 3.0's rules, and the
port registers still hang on it like every other register (Floorplan,
power grid and clock tree, section Clock tree). Their mean arrival is
later than 3.0's at every corner. The table
gives ``arrival_against_3.0.txt`` and ``arrival_against_1.1.txt`` of the
release run of commit 9b0b85c, which ``make arrival-table`` writes from the
views' ``cherbourg_vo_clocks.txt`` and the committed references
(``flow/clock_arrival_release_3.0.txt`` and ``_1.1.txt``). Each figure
counts from an ideal edge at the pin and is the mean of early and late
arrival over the 566 port registers.

.. list-table::
   :header-rows: 1

   * - ``clk``, port registers (566)
     - slow
     - typ
     - fast
   * - release 1.1
     - 1.651 ns
     - 1.068 ns
     - 0.736 ns
   * - release 3.0
     - 1.904 ns
     - 1.219 ns
     - 0.832 ns
   * - release 4.0
     - 2.015 ns
     - 1.297 ns
     - 0.890 ns
   * - 4.0 against 3.0
     - +111 ps
     - +78 ps
     - +58 ps
   * - 4.0 against 1.1
     - +364 ps
     - +229 ps
     - +154 ps

A top that took 3.0, the 144 MHz processor's or the 128 MHz one after the
change above, shortens its clock branch to this block by the difference
against 3.0, about 0.11 ns at slow, 0.08 ns at typical and 0.06 ns at fast.
As before, we expect that removing the typical figure's worth of delay and
timing the top again at slow and fast with the 4.0 views is enough, and
the top's own sign-off shows whether it holds. Left as it is, the top would
lose about 0.06 ns of hold into the block at fast and see the block's
outputs about 0.11 ns later at slow. A top still balanced to 1.1 takes the
differences against 1.1 instead. Over all 16,440 registers the 4.0 mean is
1.994, 1.282 and 0.875 ns at the three corners, and the ``hk_clk`` mean is
0.456, 0.314 and 0.233 ns against the register port's 10 ns budget. The
release run's sign-off read 0.101 ns of port skew on ``clk``.

Port budgets
------------

Every input is timed against a driver ``sg13g2_buf_4`` and every output
against a load of 15 fF. Each budget is the time that the top's own logic may
take outside the block, counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode, in and out
     - scan shift, in and out
   * - ``trk_*``
     - ``clk``
     - 0 to 3.1 ns
     - 0 to 10 ns
   * - ``odo_*``, ``res_*``
     - ``clk``
     - 0 to 3.9 ns
     - 0 to 10 ns
   * - ``reg_*``
     - ``hk_clk``
     - 0 to 10 ns
     - 0 to 10 ns
   * - ``scan_mode``, ``scan_en``, chains 0 to 14
     - ``clk``
     - 0 to 3.9 ns
     - 0 to 10 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hk_clk``
     - 0 to 10 ns
     - 0 to 10 ns

With these budgets the block's side of each port group has this much slack
left. The figures are read from the hand-off constraints on the routed block,
one corner to a session, in OpenROAD's timer as sign-off uses it, by
``make abstract-check`` on the layout of commit 2c535a3.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow, in
     - setup, slow, out
     - hold, fast, in
     - hold, fast, out
   * - ``trk_*``
     - +1.598 ns
     - +1.611 ns
     - +0.160 ns
     - +0.616 ns
   * - ``odo_*``
     - +1.083 ns
     - +1.337 ns
     - +0.176 ns
     - +0.220 ns
   * - ``res_*``
     - +0.822 ns
     - +2.908 ns
     - +0.184 ns
     - +0.157 ns
   * - ``reg_*``
     - +12.057 ns
     - +13.562 ns
     - +0.124 ns
     - +0.188 ns
   * - ``scan_*``
     - +1.167 ns
     - no path
     - +0.150 ns
     - no path

``scan_out`` has no functional path, because ``scan_mode`` holds it low.

Every port net is short. Each port has its own buffer near the pin, and on
55 ports (39 ``odo_*`` inputs, ``res_ready`` and 15 ``res_data`` outputs)
hold repair has put one more buffer between that buffer and the pin. Either
way the first cell on a signal port's net lies within about 50 um of the
pin. At the slow corner an input pin is loaded by at most
14.0 fF (``trk_data[49]``, 12.5 fF of it wire), and the last cell before an
output pin drives at most 7.4 fF of wire inside the block (``res_data[30]``)
before the 15 fF outside. The clock pins load their drivers more, ``clk``
with 43 fF (27 fF of it wire to the root buffer) and ``hk_clk`` with 29 fF
(13 fF of it wire). These loads were read with ``report_net`` in OpenSTA
from the slow netlist and SPEF of ``make views`` on the layout of commit
2c535a3, and the distances from the pin and cell positions of its DEF.

The constraint files keep each budget as ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin``, so that one file serves every
corner. The reference is the register whose clock arrival lies nearest the
mean at all three corners together (``product[23]`` of the triangulation's
z multiplier for ``clk``, ``addr_hold[12]`` of the register port for
``hk_clk``). Sign-off picks its own register at each corner alone. On this
layout that is another register for ``clk`` at every corner, and for
``hk_clk`` at the slow and fast corners. OpenSTA reads a budget
against the reference register's late arrival in a setup check and its early
arrival in a hold check. The two registers' arrivals differ by less than a
picosecond, which made some hand-off bounds up to 0.75 ps looser than
sign-off's. The generator now tightens each budget by the largest gap on the
loose side over the three corners, plus 1 ps for the difference between the
layout tool's timer, in which the file is written, and sign-off's. The
header of each file lists the corrections. Each takes its figure from the
corner where the written register lies furthest on the loose side:

.. list-table::
   :header-rows: 1

   * - clock
     - input, latest
     - input, earliest
     - output, setup
     - output, hold
   * - ``clk``
     - 1.6 ps, fast
     - 1.4 ps, typ
     - 1.5 ps, typ
     - 1.6 ps, fast
   * - ``hk_clk``
     - 1.2 ps, fast
     - 1.2 ps, slow
     - 1.2 ps, slow
     - 1.1 ps, fast

A later latest input arrival, an earlier earliest one, an earlier output
setup requirement and a later hold requirement each tighten the block's
side, so the inputs' ``-max`` and the outputs' ``-max`` budgets grow by the
correction and the ``-min`` budgets shrink by it (an output's ``-min`` of
0 becomes -0.0016 ns).

``make abstract-check`` reads every bound of every port from the hand-off
file and from the project's constraints, each with one corner loaded and in
sign-off's timer, and fails on any hand-off bound looser than sign-off's by
more than 0.05 ps, naming the port, bound, corner and both times. On the
layout of commit 2c535a3 every bound that counts from a register is 0.85 to
2.3 ps tighter than sign-off's, in both modes at every corner. The resets'
bounds in the functional mode count from the port and are equal.

From release 3.0 the check reads the three modes that sign-off times
(``func``, ``func_144`` and ``shift``). Both functional modes read the one
project SDC, so each session first sets the mode's period and setup
uncertainty from the sign-off settings, as sign-off does. On the layout of
the run record "Flow to sign-off correlation" the constraints part passed
in all three modes at every corner. The other parts of ``make
abstract-check`` were not run on that layout.

Read in the layout tool's timer instead, the hand-off file gave ``scan_out``
83.5 ps more setup slack at the slow corner than the project's file. That
timer takes a reference register's early arrival in a setup check, its late
one in a hold check, and removes the pessimism of the clock path that the
reference register shares with the launching register. The hand-off register
hangs below the triangulation's root clock gate, like the last flop of chain
7, and was credited 124.8 ps there. The register that the layout tool picked
for the project's file hangs below the refinement's gate and was credited
40.9 ps. In sign-off's timer both files gave ``scan_out[7]`` +24.509 ns, as
the whole sign-off did. A timer that removes this pessimism reads every
budget tighter than sign-off does, by up to 136 ps at the slow corner in the
layout tool, and never looser, since the credit can't exceed the spread of
the shared clock path.

Timing views
------------

The check puts the views into a top that holds nothing but the block, with
the budgets' drivers and loads, and times the routed block flat beside it.
Both count the port budgets from the mean clock arrival as plain numbers,
since the views have no register to refer to.

The timing views keep the block's 5% derates in their setup and hold values,
but not in their clock-to-output arcs. The check applies the hand-off derates
at the top, where they reach the views' arcs as those of any cell. On the
layout of commit 2c535a3 the views then follow the routed block on every
port group to within 8.6 ps at the slow corner, 7.0 ps at the typical and
5.6 ps at the fast one (``make abstract-check``). Without the derates at the
top, the clock-to-output would read 5% early.

The top's driver sees each port's net as one lumped capacitance, while in
the block the wire shields part of it. That puts the view's clock a few
picoseconds late, and every output a few picoseconds later again. At the
slow corner the views give the inputs up to 6.1 ps more setup slack and
6.9 ps less hold slack than the block. They give the outputs a latest
clock-to-output up to 8.5 ps later and an earliest one up to 6.2 ps later.
A hold check at the top through the views is therefore up to 6.2 ps
optimistic on paths from the block's outputs, so the top should keep that
much hold margin there, or time them with the netlist and SPEF.

The largest difference of a single port is 8.6 ps, on ``trk_ready``'s setup
slack at slow (8.5 ps on its clock-to-output), followed by 8.2 ps on
``odo_ready`` and 8.1 ps on ``res_data[0]``. The worst slack of a group can
hide the hold side of one port, so the check lists the ports with the
largest differences after each group table.

On the 4.0 release run of commit 9b0b85c this part of the check failed on
one port, against a bound of 10 ps on either side. At the slow corner the
view of ``trk_ready`` gives 11.6 ps less setup slack than the routed block,
with its latest clock-to-output at 5.2687 against 5.2572 ns. The same view
gives 5.0 ps more hold slack than the block. Every other port is within
7.1 ps at slow (``res_data[2]``), 5.6 ps at typical and 4.5 ps at fast, the
resets aside. These figures come from ``build/views/check/timing`` of that
build.

Each view session now also writes every output's flat arrival under the
conditions of the model's first table entry: a clock edge of 0 ns, no load
beyond the port's own net, and no derating. ``make abstract-check`` sets
these beside the model (its ``writer`` part, a report). On the release
layout the model's latest arcs are 0.4 to 8.9 ps later than the flat
timing of the session that wrote them at slow, 0.3 to 2.5 ps at typical
and 0.4 to 2.0 ps at fast. Its earliest arcs are 0 to 2.2, 0.4 and 0.7 ps
earlier. ``trk_ready`` has the largest difference at every corner: +7.9 ps
on its latest rise and +8.9 ps on its latest fall at slow. That is the
writer's own error. It only ever moves an arc to the safe side, later for
setup and earlier for hold. The rest of the difference in the check comes
from the lumped port net and the clock pin, as above.

The check now bounds the two sides apart. A view that is optimistic by
more than 10 ps fails, as before: more slack, an earlier latest or a later
earliest clock-to-output than the block. Such a view would hide a miss at
the top. A view that is pessimistic by more than 20 ps also fails: 10 ps
for the lumping and the clock pin, and 10 ps for the writer's error. On the
release layout the largest optimistic difference is 5.0 ps at slow (4.3 at
typical, 3.5 at fast), and the largest pessimistic one is the 11.6 ps
above. The check passes on the views of the release DEF (commit 8de46e8;
the views equal the release run's byte for byte). The top loses those
11.6 ps of setup margin on ``trk_ready``, whose budget leaves 1.30 ns of
slack in the check's small top at slow. It should keep the 5 ps of hold margin on paths
from the block's outputs that the paragraph above asks for.

Resets
------

``rst_n`` and ``hk_rst_n`` are asynchronous and active low. Each is sampled
inside the block by a two-stage synchronizer on its own clock, which has no
asynchronous clear, so the assertion and the release both reach the logic at
clock edges. The top may assert and release either one alone, at any time,
and need not time them against its clocks. It must hold a reset low for at
least two periods of its clock with the clock running, at power-up too, and
its partners must take no transfer at power-up before the reset has been
sampled at three edges, since the outputs are undefined until then. The
interface specification, section Resets, gives the edges at which the
outputs fall and rise, and what each reset does to the other domain.

A third register after each synchronizer drives the clear of the domain's
logic. The handshake outputs (``trk_ready``, ``odo_ready``, ``res_valid``,
``res_last`` and ``reg_ack``) and the residual memory's enables are gated by
a run level that falls one edge before that clear and rises with its
release. A partner that keeps running therefore sees these outputs change
only in the timed window after an edge, also when a reset is asserted, and
no port takes a transfer while the logic behind it is cleared. The residual
macro's pins likewise change only after an edge, so a final pass cut by a
core reset leaves whole words.

The constraints bound each reset port by one period of its domain in the
mode (7.8125 ns in ``func``, 6.944 ns in ``func_144`` and 25 ns for
``hk_rst_n``) from the port to the first stage of its synchronizers, without
the clock latency and without a hold check, since the synchronizers take
care of both edges. Everything after the first stage is timed as ordinary
paths of the domain. With ``scan_mode`` high the synchronizers are bypassed
and the tester drives the resets. In scan shift both are held released,
because a reset would clear the chains.

The timing views carry the reset pins as setup checks against their clock,
with the clock latency inside. The bound leaves the latency out, which a
view cannot do, so the reset pins were not compared, and the top should time
them with the netlist and SPEF.

Register port
-------------

The register port is a four-phase handshake on ``hk_clk``, and the registers
live in the core domain. The request level crosses into ``clk`` through a
two-stage synchronizer. Address, direction and write data are held from the
request to the acknowledge, so the core reads them stable. The acknowledge
crosses back through a two-stage synchronizer on ``hk_clk``. An access raises
``reg_ack`` about four ``hk_clk`` cycles after ``reg_req``, as the interface
specification gives in section Register port.

``reg_rdata`` comes from a hold register on ``hk_clk`` that takes the core's
read data at the edge that raises ``reg_ack``, and it holds that value until
``reg_ack`` falls. The top takes it on its own ``hk_clk`` while ``reg_ack``
is high, as an ordinary output of ``hk_clk`` within the port's 10 ns budget.
The constraints bound the crossing from the core's read data register to
the hold register by one core period and check no hold on it. The core
loads its read data at least two housekeeping periods before the hold
register takes it, and a read that the core performs again after a core
reset reloads them ten core periods or more after the core's clear, which
is at least 19 ns after the latest take at 144 MHz (unit notes, section
Register port). This holds while nine core periods are longer than two
``hk_clk`` periods, so a core clock above 180 MHz with ``hk_clk`` at 40 MHz
would need a longer hold-off.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Each
``scan_out`` is gated by ``scan_mode`` and buffered, so it stays low in
functional use. For a shift the tester holds ``scan_mode`` and ``scan_en``
high and both resets released, and runs both clocks at 25 MHz. The chain
lengths below are those that the flow stitched on the layout of commit
2c535a3.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 3, 5 to 8, 10 to 13
     - ``clk``
     - 1,092
   * - 4, 9 and 14
     - ``clk``
     - 1,093
   * - 15
     - ``hk_clk``
     - 57

That is 16,440 scan flops, all of the registers of release 1.0. The
longest chain needs 1,093 shift cycles, 43.7 us at 25 MHz. On the 4.0
release run of commit 9b0b85c the core chains hold 1,096 flops each and
chain 15 holds 57, as on 3.0, which makes 16,497 scan flops and 1,096 shift
cycles (43.8 us at 25 MHz). The 4.1 release run traced 16,531 scan flops,
with the 34 registers that 4.1 adds (the read data hold register on chain
15 among them). The 4.2 release run traced 16,534, with the three flops of
the register unit's settle count: the core chains hold 1,096 or 1,097 flops
and chain 15 holds 90, which makes 1,097 shift cycles (43.9 us at 25 MHz).
In release 2.0
every register is on a chain as before, and only the spare flops are left
off, as Spare cells says. In shift the whole sign-off
of commit 2c535a3 read +24.510 ns of setup slack at the slow corner and
+0.107 ns of hold slack at the fast one. The chains are stitched by
location, so their order changes with every layout, and patterns are made
from the final netlist.

The shift mode also times ``scan_en`` itself, from the pin to every scan
flop and clock gate. The tester may change it up to 10 ns after a rising
edge of both clocks (the port budget of the shift constraints), and it has
settled everywhere before the next edge, one 40 ns shift period later. On
the 4.2 layout the longest of these paths takes 5.1 ns at slow, plus
0.42 ns of setup, which leaves 22.2 ns of slack, and a change right at the
edge keeps 0.32 ns of hold slack at fast (``make scan-enable-timing``). So
one shift period between the last shift edge and the capture edge, and
between the capture edge and the next shift, is enough.

Memories
--------

The block holds eleven of the kit's 512x32 single-port SRAMs
(``RM_IHPSG13_1P_512x32_c2_bm_bist``). The top must read their LEF, Liberty,
GDS, Verilog and CDL views from the same copy of the kit as the block. The
memory set-up script makes that copy. It copies every view of the kit's SRAM
folder, leaves out every view of the 512x64 macro, which the project may not
use, and removes any other file from the target folder, so it must get a
folder of its own::

    python3 sram_setup.py --kit $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram --out FOLDER

The SRAMs' fast Liberty view is characterized at -55 C, the cells' at
-40 C. Sign-off takes the -55 C view at the fast corner, and so do the
block's fast timing view and its checks.

What was checked
----------------

``make abstract-check`` compares the views with the routed block, and
``make abstract-selftest`` shows each of its parts failing on a bad input.
Both passed on the views of the layout of commit 2c535a3.

.. list-table::
   :header-rows: 1

   * - check
     - result on the layout of commit 2c535a3
   * - abstract LEF against the DEF: every pin on its layer and edge, supply
       pins equal to the 33 straps of each net, obstructions over the rest
       of Metal1 to TopMetal1, nothing on TopMetal2
     - passes
   * - hand-off constraints against the project's as sign-off reads them,
       both modes, each corner alone, every bound of every port and the
       worst slack of each port group, none looser
     - passes, 0.85 to 2.3 ps tighter
   * - timing views in a small top against the routed block at each corner,
       worst setup and hold slack of each port group and clock-to-output,
       10 ps allowed (from release 4.0: 10 ps optimistic, 20 ps
       pessimistic)
     - passes, within 8.6 ps
   * - mean ``clk`` arrival at the port registers against release 1.1's at
       each corner, 20 ps allowed (release 2.0)
     - not part of 1.0; open in 2.0, see Clocks

We also compared once, with short scripts, the views of this layout with
what the clean checkout built and sign-off read. The netlist holds the same
lines as the flow's routed netlist in another order. The GDS equals the one
that sign-off read record for record, apart from the dates in its 221
library and structure headers.

The whole sign-off of commit 2c535a3 from a clean checkout passed all 29
checks that had something to judge, and five (``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record``) had nothing. Its figures for power, drop and
clock skew are given under Supply and Clocks, and these are the rest that
matter to the top:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, slow corner
     - +0.391 ns
   * - hold slack, both modes, fast corner
     - +0.107 ns
   * - DRC
     - 590 of the kit's rules, no violation
   * - LVS
     - 253,917 instances, 139,730 nets and 364 ports matched
   * - router's checker and antenna rules
     - no violation

The project's own checks then ran from the same checkout.
``make check-xprop`` passed in RTL, in the synthesized netlist and in the
layout's netlist, each over 5,872 clock edges. ``make check-scan`` shifted
every chain of the layout's netlist as the stitch report traces it, and
``make check-idle-power`` passed with the figures given under Supply,
against its limit of 15%.

The release run of commit 9b0b85c ran ``make signoff`` on the 4.0 layout.
Sign-off passed its 29 checks that had something to judge, with setup
slack of +0.060 ns in ``func_144`` and +0.902 ns in ``func`` at slow, hold
slack of +0.104 ns at fast, no DRC or router violation, 0.188 ns of clock
skew and 59.7 mW. The timing part of its ``make abstract-check`` failed on
``trk_ready``, as Timing views says. A clean checkout of commit 8de46e8,
whose check bounds the two sides apart, rebuilt the same DEF and ran
``make signoff`` again: sign-off passed its 29 checks with the same figures,
and every own check passed, ``make abstract-check`` among them. We ran ``scripts/check_edge.py`` and
``scripts/check_spares.py`` on its final DEF, and both passed against the
4.0 pin summary and the spare and tie rules.

Not checked:

* the kit's extra DRC rules, which sign-off is set not to run
* metal density, which sign-off's DRC leaves out, and fill, which the GDS
  does not carry
* the inside of the SRAMs, which DRC and LVS take from the kit as black
  boxes
* the views in the scan shift mode, since the timing views are written for
  the functional mode only
* the reset pins of the timing views
* the abstract in a top router, and the GDS's pin shapes against the LEF in a
  merged top
* antennas on the nets that cross the block's edge, beyond the antenna data
  that the abstract carries
* the chip's grid and its drop
