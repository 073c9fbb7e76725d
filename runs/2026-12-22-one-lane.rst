Layout of the one-lane netlist
==============================

This is the layout of the netlist that synthesis chose at one lane (111,989
cells, 1,712,596 um2 of cells), made with ``make picture`` from a copy of that
netlist. It went from the netlist to GDS in two and a half minutes at four
threads. The die is 2523.4 x 1693.4 um (4.27 mm2).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, fast
     - other
   * - placed
     - +0.458 ns
     - (ideal clocks)
     - utilization 69.0%
   * - clock tree
     - +0.372 ns
     - +0.040 ns
     - latency 1.03 to 1.85 ns, 2,868 buffers
   * - global route
     - +0.257 ns
     - +0.067 ns
     - 156 tracks over the adjusted capacity, none over the real one
   * - routed, extracted
     - +0.422 ns
     - +0.010 ns
     - 0 router violations, utilization 71.3%

The first layout of this netlist had the residual memory 0.42 um past the
east edge of the core, because the placement tool snaps a macro to the
routing tracks after it takes the requested site. The floorplan check did not
look for that yet. It now fails such a layout::

    FAIL macros: u_memories.u_residual.u_macro reaches outside the core

and the floorplan script steps the residual memory west by one site until it
lies inside the core. The figures above are from the layout after that fix.
The drop analysis with the flow's default activity (0.28 W at the slow
corner) reads 12.7 mV (1.2%) on VDD and 17.8 mV (1.7%) on VSS.

Sign-off checks
---------------

The sign-off groups that judge the layout and its timing ran on this
database (``--only placement,macros,grid,routing,antenna,slack,clocks,electrical``,
8 minutes). All passed but slack, which fails only on the shift-mode path
from ``rst_n`` that the run record Outline at four lanes and one lane
describes::

    FAIL  slack        39 of 42 items passed, 202 s
            fail setup/shift/slow_1p08V_125C: -6.4735 ns (at least 0), rst_n to u_reg_port.u_core_reset_sync.sync_stage1$_DFF_PP1_/D

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - functional setup slack, slow corner
     - +0.314 ns
   * - functional hold slack, fast corner
     - +0.058 ns
   * - shift hold slack, fast corner
     - +0.050 ns
   * - clock skew, port skew
     - 0.208 ns, 0.096 ns
   * - clock latency, clock slew
     - 1.72 ns, 38 ps
   * - router violations
     - 0
   * - wire on TopMetal1 and TopMetal2
     - 0 um

The shift-mode constraints then bounded that crossing by one shift period
(40 ns), and the slack group run again on the same database passed in every
mode and corner::

    PASS  slack        42 of 42 items passed, 249 s
    figures: period_ns=7.8125 setup_slack_ns=0.31376 hold_slack_ns=0.050251

The DRC group was started on the GDS and stopped at the 20 minutes that a
run may take here, with no verdict. By then three of the six parts of the
kit's extra rules had finished with no marker, and the main deck had not
started. Power, drop at the workload's power, DRC, LVS, equivalence and the
logic checks therefore remain unchecked on this layout.
