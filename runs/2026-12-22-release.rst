Release 1.0
===========

Release 1.0 is commit 8af79e0. Its design inputs (RTL, constraints, flow,
settings and sign-off configuration) are those of commit 2c535a3, whose
whole sign-off is in the run record Closure of the one-lane block; 8af79e0
adds the recorded figures, the records and the documents.

Whole sign-off from a clean checkout
------------------------------------

A fresh clone of 8af79e0 with an empty build folder ran::

    make signoff

in 35 minutes at eight threads: synthesis, layout to GDS, the sign-off
command and then the project's own checks. The routed DEF was byte for byte
the one that the closure run signed off (SHA-256 572ef846...). This time the
record check compared the run's figures with runs/signoff.csv::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cherbourg_vo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed::

    PASS rtl: 5872 clock edges, no unknown control output, 8 result words
    PASS synthesis: 5872 clock edges, no unknown control output, 8 result words
    PASS layout: 5872 clock edges, no unknown control output, 8 result words
    PASS build/pnr/main/7_final.v: 16 chains, 16440 flops, every chain shifts as traced
    idle / busy standard-cell power: 3.5% (limit 15%)
    PASS idle power
    0 open items of the project's own, 0 sign-off rows, in signoff/pending

Release run
-----------

In the same checkout::

    signoff run signoff/cherbourg_vo.toml --release --out build/signoff/release

It took 19 minutes and ends::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cherbourg_vo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: signoff/pending lists nothing. Its figures equal the
closure run's (setup +0.391 ns at slow, hold +0.107 ns at fast, power
94.0 mW, drop 1.15 mV).

Hand-off views
--------------

In the same checkout ``make views``, ``make abstract-check`` and
``make abstract-selftest`` ran on the signed-off database. The views folder
holds the GDS that sign-off read (same SHA-256), the abstract LEF, Liberty
at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written in a
session of its own, the netlist, a SPEF for each corner, a stand-alone SDC
for the func and shift modes whose header names constraint file, commit and
DEF, and the memory set-up script with the command that applies it. The
abstract check passed its three parts (LEF against the layout, hand-off SDC
against the project's constraints, timing views against the routed block
within 8.6, 7.0 and 5.6 ps at slow, typical and fast), and its self-test
saw each part fail on its bad input, the slow view read at the fast corner
among them.

CI
--

The CI entry (``.ci/run``) ran from a fresh clone of 8af79e0 with an empty
HOME: 17 steps passed and none failed, in 11.5 minutes.

Left open or unchecked
----------------------

* DRC without the kit's extra rules, which a release of a block over 10,000
  cells leaves out.
* The residual sum and inlier flag of the residual memory, which nothing in
  the block reads (Cherbourg-VO specification, section Limitations).
* The block in the processor's top: antennas across its edge, the chip
  grid's own drop and flat timing were not checked.
* The hand-off SDC resolves budgets over the three corners at once, and its
  ``scan_out`` bound in shift is 84 ps looser at slow than sign-off's
  reading of that corner alone; the cause has not been traced.
* The flow's own drop analysis (slow corner, default activity) reads 24.4 mV
  against sign-off's 1.15 mV on the workload; the two were not reconciled.
