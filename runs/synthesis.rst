Synthesis at full size and the lane count
=========================================

The whole block was synthesized flat at the slow corner (7.8125 ns) for each
lane count from 1 to 5, all from one copy of the RTL taken at 01:56 UTC on
2026-12-22, so that the counts compare. Each run was::

    make synth LANES=<n>

which runs the synthesis script in ``tools/`` on the files of ``design.json``
with ``constraints/cherbourg_vo_func.sdc``. The counts by unit come from the
same synthesis with every module kept, whose flat netlist names each cell by
its unit::

    make synth-units LANES=<n>

Every register is kept as the RTL writes it. At one lane that costs 2.5%:
with equal and constant registers free to go, the same run gave 109,272
cells and 15,927 registers.

Lane count
----------

Cells are all standard cells of the netlist, and the SRAMs are not counted.
Logic cells leave out buffers and ties, as the size check does. Area is that
of the standard cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - logic cells
     - registers
     - cell area (um2)
     - from 105,000
   * - 1
     - 111,978
     - 107,314
     - 16,439
     - 1,711,952
     - +6,978
   * - 2
     - 140,099
     - 133,538
     - 20,885
     - 2,151,594
     - +35,099
   * - 3
     - 169,114
     - 160,836
     - 25,331
     - 2,594,871
     - +64,114
   * - 4
     - 197,491
     - 187,771
     - 29,777
     - 3,034,191
     - +92,491
   * - 5
     - 225,870
     - 214,255
     - 34,223
     - 3,468,120
     - +120,870

Each lane adds about 28,500 cells. One lane comes nearest the planned
105,000 cells, so the top's default is now 1, and ``make synth`` builds that
default unless ``LANES`` is given. At one lane the frame schedule gives
41,977 cycles for N = 512, H = 32 and G = 3, against the locked goal of
18,000 cycles that was set for four lanes.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - cells, LANES=1
     - cells, LANES=4
   * - refinement and solver (``u_refine``)
     - 51,355
     - 51,584
   * - each scoring lane (``g_lane[*].u_lane``)
     - 27,901
     - 25,994 to 27,745
   * - hypothesis unit (``u_hypothesis``)
     - 16,280
     - 16,174
   * - triangulation (``u_triangulate``)
     - 10,602
     - 10,616
   * - frame control and best hypothesis (``u_frame_control``)
     - 5,022
     - 10,391
   * - results (``u_results``)
     - 2,222
     - 2,279
   * - registers (``u_registers``)
     - 1,519
     - 1,415
   * - memories (``u_memories``, 11 SRAMs)
     - 1,363
     - 1,763
   * - input unit (``u_input``)
     - 923
     - 912
   * - register port, reset synchronizers, clock gates and top level
     - 332
     - 658
   * - total with modules kept
     - 117,519
     - 201,639

The refinement alone holds nearly half the block at one lane. The total
with modules kept is 2 to 5% above the flat one, since no logic is shared
across the module borders.

Timing
------

Synthesis aims at its own estimate of the layout, with wires, clock tree and
port buffers, and by that estimate every lane count meets 7.8125 ns with
0.17 to 0.34 ns to spare. Timed with ideal clocks and wire loads by fan-out
alone, before any repair, the four-lane netlist is 1.47 ns short::

    Endpoint g_lane[1].u_lane.g_rotation[2].u_mult.partial[1][26]$_DFF_P_/D, slack -1.4714, from g_lane[1].u_lane.rotation_q[2][9]$_DFF_P_/CLK
    Endpoint u_refine.u_solver.u_mult.g_four.sum_low[49]$_DFF_P_/D, slack -1.3730, from u_refine.u_solver.u_mult.partial[0][9]$_DFF_P_/CLK
    Endpoint u_hypothesis.datapath.multiplier.partial[0][25]$_DFF_P_/D, slack -1.1310, from u_hypothesis.datapath.mul_operand_b[2]$_DFF_P_/CLK
    Endpoint u_triangulate.u_y_mult.partial[2][22]$_DFF_P_/D, slack -0.9470, from u_triangulate.u_divider.result_q[11][19]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ns)
     - endpoints below 0, of the 2,000 worst
   * - scoring lanes
     - -1.471
     - 966
   * - refinement
     - -1.373
     - 471
   * - hypothesis unit
     - -1.131
     - 373
   * - triangulation
     - -0.947
     - 185
   * - input unit
     - -0.559
     - 3
   * - results
     - -0.303
     - 2

The worst paths run through the partial-product stage of the multipliers
and the adder stage behind it. Here they are timed with unbuffered nets, so
an operand that feeds every digit of a product pays its whole load. Layout
repair sizes and buffers these nets, which the estimate counts and the plain
timing does not.

Checks on the netlists
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - equivalence with the RTL (``make equivalence``)
     - one lane
     - equivalent, 45 s on four threads
   * - equivalence with the RTL, same job
     - four lanes, RTL of 01:30 UTC (233,096 cells)
     - equivalent, about two minutes
   * - sign-off gate simulation of the eight bench runs
     - four lanes, with the four-lane bench
     - all pass, from three random starts and from all ones
   * - sign-off gate simulation, same runs
     - one lane, with the bench moved to one lane, on the synthesized and
       the routed netlist
     - all pass
   * - constraints before layout (``make early``)
     - one lane
     - lock, sdc, constrained and exceptions pass in both modes
   * - the same, on the placed layout with stitched chains
     - one lane
     - pass, once the sign-off configuration gives the scan ports a
       functional budget (at first the sdc check failed on all 32 of them)

The equivalence check holds ``scan_en`` and ``scan_mode`` at 0 and does not
look at the crossings between ``clk`` and ``hk_clk``.

Not checked
-----------

The crossing exceptions name the flat register paths, so they drop out of
the run with modules kept, and its timing is not used. Hold is not timed in
synthesis. The counts by unit for two, three and five lanes were not run.
