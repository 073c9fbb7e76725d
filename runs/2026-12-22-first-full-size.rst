First full-size layout
======================

The first layout at full size took the trial synthesis of the whole block at
four lanes (184,793 cells, 31,373 registers, 2,985,800 um2 of cells). The
outline came to 3057.1 x 2041.2 um of core in a die of 6.35 mm2. Four faults
showed up, each in a different stage, and each was fixed before the next run.

Scan enable paths
-----------------

The placed design missed setup by 4.40 ns, and by 8.31 ns after the clock
tree. Every failing endpoint was a scan enable::

    u_reg_port.addr_hold[8]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)   23.87   28.27   -4.40 (VIOLATED)
    g_lane_gate[2].u_gate.u_gate/SCE (sg13g2_slgcp_1)    9.30    9.50   -0.19 (VIOLATED)

The flow lifts the constraints' case analysis on ``scan_en``, so that the
shift paths from each flop to the next one's scan input get hold repair.
That also timed ``scan_en`` itself at the functional period, through its
buffer tree of 5,472 cells and 35 levels, and into the ``hk_clk`` flops as a
crossing. These paths are static in functional use and belong to the shift
mode, so the flow now sets a false path from ``scan_en`` after it reads the
constraints. The constraints themselves are unchanged.

Shorted scan outputs
--------------------

The floorplan check failed on all fifteen core chains::

    FAIL scan: chain 0 does not run from scan_in[0] to scan_out[0]
    FAIL scan: 31316 scan flops are in no chain, such as g_lane[0].u_lane.absolute_sum[0]$_DFFE_PP_

The netlist ties all sixteen scan outputs to one constant net, which also
feeds the SRAMs' unused test inputs. The stitching script had replaced that
net's driver, so every chain's last flop drove the same net. It now takes
each scan output off the constant net and gives it a net and a buffer of its
own. The check then passed with chains of 2,087 and 2,088 flops and 57 on
``hk_clk``.

Clock tree depth
----------------

With a fixed buffer distance of 100 um the tree builder repeated every trunk
about every 150 um::

    [INFO CTS-0017]     Max level of the clock tree: 37.
    [INFO CTS-0901]  Latency 3633.7 - 4346.7 ps, skew 713.0 ps, largest slew at a register 91.2 ps

We tried five settings on the same placement and kept the one that let the
builder choose its own spacing, with clusters of 8 sinks within 100 um,
level balancing and only the two largest buffers.

.. list-table::
   :header-rows: 1

   * - tree
     - depth
     - latency
     - skew
     - setup slack after the tree
   * - 100 um spacing, 60 um clusters, buffers 4 to 16
     - 36
     - 3.64 to 4.35 ns
     - 0.71 ns
     - 0.095 ns
   * - own spacing, 100 um clusters, buffers 8 and 16
     - 13
     - 1.38 to 2.17 ns
     - 0.79 ns
     - 0.355 ns

Flipped macros in the GDS
-------------------------

The first picture showed the south row below the die. The make rule passed
the SRAM's LEF by a relative path, and the GDS reader looks for LEF files
from the DEF's folder. It missed the file, made an empty macro without a
size, and could not lift the flipped macros (DEF orientation FS) by their
height. The merge script now makes every path absolute, stops on a missing
file, and stops when the stream reaches outside the die. Run with the SRAM's
LEF left out, it stops with::

    gds_merge: the layout spans (0,-180;2930.4,1965.6), outside the die (0,0;2930.4,1965.6)

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - first run
     - after the fixes
   * - placed, setup WNS at the slow corner
     - -4.402 ns
     - +0.499 ns
   * - after the tree, setup WNS
     - -8.309 ns
     - +0.393 ns
   * - global route, setup WNS and overflow
     - -8.159 ns, 8
     - +0.341 ns, 8
   * - routed, setup and fast hold WNS (extracted)
     - not recorded
     - +0.364 ns, +0.045 ns
   * - router violations
     - not recorded
     - 0

The overflow of 8 is against the reduced capacity that the layer adjustments
leave, and the router reported free tracks on every such edge. Sign-off was
not run on this layout. The early check of its placed DEF failed only on the
scan ports' functional budgets, which the limits do not give.
