Outline at four lanes and one lane
==================================

Synthesis at four lanes, of the RTL from before the lanes shared their
multipliers, gave 233,107 cells and 3,659,712 um2 of cells. At 62%
utilization that outline does not fit the 7 mm2 limit, and the floorplan
stops::

    floorplan: cells 3659712 um2, macros 876919 um2, core 3313.4 x 2211.3 um, die 3333.6 x 2234.0 um (7.447 mm2)
    Error: floorplan.tcl, 44 die area 7447195.727999998 um2 is over the limit of 7.0e6 um2

The same RTL at one lane (171,252 cells, 2,623,592 um2 of cells) fits in a
die of 2930.4 x 1965.6 um (5.76 mm2) and went through every stage to GDS in
about three and a half minutes at four threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, fast
     - other
   * - placed
     - +0.311 ns
     - (ideal clocks)
     - utilization 69.8%
   * - clock tree
     - +0.237 ns
     - +0.037 ns
     - latency and skew below
   * - global route
     - +0.233 ns
     - +0.075 ns
     - 126 tracks over the adjusted capacity, none over the real one
   * - routed, extracted
     - +0.186 ns
     - +0.023 ns
     - 0 router violations, utilization 72.1%

Each SRAM's clock pin arrives 0.0 to 0.7 ns before its capture registers,
and the worst read path keeps 0.23 ns after the tree (bank 1 slice 3, whose
clock pin and capture registers both arrive at 2.05 ns).

Sign-off checks
---------------

We ran the sign-off groups that judge the layout and its timing on this
database (``--only placement,macros,grid,routing,antenna,slack,clocks,electrical``,
18 minutes). All passed but slack, which fails only in the shift mode::

    PASS  routing      6 of 6 items passed, 1073 s
    PASS  clocks       16 of 16 items passed, 868 s
    FAIL  slack        39 of 42 items passed, 448 s
            fail setup/shift/slow_1p08V_125C: -6.2076 ns (at least 0), rst_n to u_reg_port.u_core_reset_sync.sync_stage1$_DFF_PP1_/D

In the functional mode setup keeps 0.260 ns at the slow corner and hold
0.064 ns at the fast one. The failing shift path starts at ``rst_n``, which
carries a 10 ns input delay in that mode, and ends under the 7.8125 ns bound
that the constraints set on the core reset state's crossing into ``hk_clk``.
The bound was written for the register that launches that state. It is a
constraint fault, not a layout one, and it goes back to the constraints.
Power, drop at the workload's power, DRC, LVS and the logic checks were not
run on this layout.
