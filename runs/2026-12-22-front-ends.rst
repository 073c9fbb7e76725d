RTL read alike by every front end
=================================

The first mutant run stopped before drawing a mutant, because the bench
failed with no mutant on, on the RTL as the check's Yosys front end reads
it::

    error run: with no mutant on, run test=workload of cherbourg_vo_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL frame 0x20 word 0:
    got 0x200354e3, expected 0x2003253d

Every other run failed the same way, on word 0 (best hypothesis and inlier
count). The simulator's reading of the same RTL passed all eight runs.

Cause
-----

We ran each unit's bench on the unit as that front end reads it, flattened
and written out as Verilog. The lane failed, and the others passed. In the
lane's absolute-value sum the negation carries were added as
``19'(error[k][15])``, where ``error[k]`` is a ``coord_t``, a signed named
type. The front end extended the selected bit as signed and added -1 in
place of +1 for each negative residual; the written netlist showed
``{19{error[3][15]}}``. The standard takes a bit-select or part-select as
unsigned, and Verilator and Icarus agree. A probe on small modules showed
that the difference arises only for selects of a variable of a named signed
type (a typedef, a signed struct member, or an element of a packed array of
such a type); selects of a plain ``logic signed`` variable read alike.

Fix
---

The lane's two such selects (the four negation carries and the r_11 digit
carry) now widen through a concatenation, ``19'({1'b0, error[k][15]})``. The
other units were searched for the same pattern and their benches run on that
front end's reading: the hypothesis unit, the refinement and solver, and the
input, register, results and top-level modules read alike already. The top
had one more difference, a signal used before its declaration, which that
front end refused and the simulator accepted.

.. list-table::
   :header-rows: 1

   * - unit bench on the Yosys reading
     - before
     - after
   * - lane, 4 configurations
     - 4 failing
     - 4 passing (seeds 1, 2, 3)
   * - triangulation, 4 sets
     - passing
     - passing
   * - hypothesis, 2,690 hypotheses
     - passing
     - passing
   * - refinement, 256 passes
     - passing
     - passing
   * - input, register port, results
     - top not readable
     - passing

Not checked: a formal comparison of the two readings of the whole top. The
whole sign-off run that followed drew its mutants on this RTL.
