Whole sign-off runs of the one-lane layout
==========================================

The layout came from commit 051559c (one lane, scan outputs gated by
``scan_mode`` and buffered), 127,477 cells and 11 SRAMs in a die of
2523.4 x 1693.4 um. It took about three minutes from the netlist to GDS at
eight threads. The whole sign-off (``signoff run
signoff/cherbourg_vo.toml``) then ran on it, with the kit's main DRC deck and
without its extra rules, as at a release.

First run, on the layout before the scan-output fix
---------------------------------------------------

A first whole run, on the layout of 03:28, was stopped after the groups that
showed what to mend, before DRC and LVS::

    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer
                       or pad between: scan_out[0], scan_out[10], ...
    FAIL  slack        fail removal/shift/fast_1p32V_m40C: -0.010763 ns,
                       rst_n to u_core_reset.reset_stage1$_DFF_PN0_/RESET_B
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  structure    nothing fails under the pending row
                       cherbourg_vo:structure:drivers: remove the row

Each scan output now leaves through a buffer after its ``scan_mode`` gate.
The shift constraints hold both resets released, which is what the tester
does during a shift, so the raw reset has no removal check in that mode.
The bench got a case of far points, saturating motions and cut held writes,
which brought the mutant check to 27 of 30. The scan-output driver row was
removed.

Second run
----------

::

    PASS  bench        13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  crossings    fail other/rst_n: rst_n, hk_rst_n: matches no crossing
    FAIL  exceptions   fail paths: 2 of 30 exceptions match no path in any
                       mode: set_max_delay at cherbourg_vo_shift.sdc:73, ...
    OPEN  goals        fail bench_frame_cycles: 41977 (at most 18000)
    ERROR record       runs/signoff.csv has no row for cherbourg_vo

Both failures came from holding the resets in shift: the shift-mode reset
crossing entry and the shift bound on the core reset state then matched
nothing, and both were removed. The record error asks for a run with
``--record``, which the third run makes.

.. list-table::
   :header-rows: 1

   * - figure (second run)
     - value
   * - setup slack, func, slow_1p08V_125C
     - +0.151 ns
   * - hold slack, fast_1p32V_m40C
     - +0.074 ns
   * - setup slack, shift, slow
     - +25.19 ns
   * - clock skew, latency (slow)
     - 0.185 ns, 1.809 ns
   * - port skew
     - 0.082 ns
   * - clock slew at the registers (typical)
     - 39 ps
   * - power on the workload (typical)
     - 93.57 mW, 25.63 mW of it in the clock
   * - static IR drop
     - 0.81 mV (0.07%), fed over 33 TopMetal1 pin shapes of each rail
   * - DRC markers, router violations
     - 0, 0
   * - mutants caught
     - 90% (27 of 30), 100% of 20 in control logic
   * - coverage
     - lines 99.6%, branches 98.0%

The drop figure takes the supply as ideal at every TopMetal1 strap, since
the block has no bumps of its own. The chip's grid adds its own drop to the
straps.

The project's own checks ran on the same layout (``make -k checks``): the
four-state check found no unknown control output in RTL, synthesis or
layout (5,872 clock edges each), the scan check shifted all 16 chains
(16,439 flops), and the idle power check read 13.70 mW idle against
92.72 mW busy, 14.8% against the 15% limit.

Third run
---------

With the two constraint entries removed, the whole run with ``--record`` on
the same layout ends::

    PASS  crossings    9 of 9 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    OPEN  goals        fail bench_frame_cycles: 41977 (at most 18000) [open]
    N/A   record       18 figures were written to runs/signoff.csv
    SIGNOFF OPEN cherbourg_vo (not signed off): 28 passed; open: goals

Its figures equal the second run's (setup +0.151 ns, hold +0.074 ns, power
93.571 mW). The one open item is the frame-cycle goal that was set for four
lanes, listed in signoff/pending. The CI steps also ran end to end from a
fresh clone (13 passed, 0 failed, about 11 minutes at four threads).

Not run on this layout: DRC with the kit's extra rules, and checks of the
hand-off views beyond writing them.
