Integration notes
=================

Cherbourg-VO is handed to the processor top as one hard block with its
views. This note lists what the top needs from it and what it must give the
block. The ports and their protocols are in the interface specification.

Views
-----

``make views`` writes them from the routed database into ``build/views/``.
Each timing view is written in a session of its own, with one corner loaded,
so that no view takes another corner's delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``cherbourg_vo.gds``
     - from ``make gds``; the block's cells, SRAMs and wiring, no fill
   * - abstract
     - ``cherbourg_vo.lef``
     - pins, obstructions up to TopMetal1, supply pins on TopMetal1
   * - timing
     - ``cherbourg_vo_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing abstract at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, written from the functional constraints without
       ``set_driving_cell``
   * - netlist
     - ``cherbourg_vo.v``
     - the routed netlist with scan
   * - parasitics
     - ``cherbourg_vo_slow.spef`` and the other corners
     - for flat timing of the top
   * - constraints
     - ``cherbourg_vo_func.sdc``, ``cherbourg_vo_shift.sdc``
     - the block's own constraints by mode

Clocks and resets
-----------------

``clk`` (128 MHz) enters on the south edge and ``hk_clk`` (40 MHz) on the
north edge. The two are asynchronous. In scan shift both run at 25 MHz. The
block's port budgets count from the mean clock arrival at its registers, so
the top balances its own registers against the block's clock insertion delay
that the timing views give.

``rst_n`` and ``hk_rst_n`` are asynchronous, active low, and released inside
the block through two-stage synchronizers. The top may assert either one on
its own. With ``scan_mode`` high the synchronizers are bypassed and the
tester drives the resets.

Power
-----

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. The chip
grid on TopMetal2 connects to them by vias over the whole block. No wire of
the block is on TopMetal2.

The block's own static drop is measured with its supply fed at every
TopMetal1 strap. The 3% limit of the specification is the block's share, so
the top's grid must keep its own drop to the block's straps within the
chip's remaining budget, since the two drops add.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain 15 holds
the ``hk_clk`` flops and chains 0 to 14 the core flops, balanced by length.
Each ``scan_out`` is gated by ``scan_mode``, so it stays low in functional
use. In shift, ``scan_mode`` and ``scan_en`` are both high.

Throughput
----------

At one lane a frame of N tracks with H hypotheses and G Gauss-Newton
iterations takes the cycles of the frame schedule in the specification,
41,977 cycles (328 us) for N = 512, H = 32 and G = 3. The block accepts the
next frame's tracks and odometry record while a frame runs.
