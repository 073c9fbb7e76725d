Release 4.2: read data take kept clear of a reload after a short core reset
===========================================================================

Release 4.2 mends one fault of release 4.1 (commit 1335077) on its outline
and under the same limits, in one new layout run rather than an ECO on the
4.1 database, and takes the locked testbench that follows 4.1's
edge-sampled resets.

The register port takes the core's read data into its hold register at the
``hk_clk`` edge that raises ``reg_ack``, two ``hk_clk`` edges after the
first stage of its acknowledge synchronizer saw ``ack_level`` high, which
is up to 50 ns. A core reset shorter than one ``hk_clk`` period can pass
between two port edges unseen. Its clear lowers ``ack_level`` two to three
core cycles after the fall, even after the pin has risen, and the core,
finding the request still high, performed the read again and reloaded its
read data five core cycles after the clear (35 ns at 144 MHz, 39 ns at
128 MHz). The take could therefore land within a core period of the reload,
on either side, against the one core period that the constraints give the
crossing with no hold check. The 4.1 reasoning counted one ``hk_clk``
period from the first stage to the take. Window reads load the same
register and had the same exposure.

Mend
----

Commit 646e738 adds a three-bit settle count to ``cvo_registers``, cleared
with the core, that holds off the synchronized request until it saturates.
No access is performed before the eighth ``clk`` edge after the clear is
released, so a read performed again reloads the data ten core periods or
more after the clear (69.4 ns at 144 MHz, 78.1 ns at 128 MHz), later than
any take that the earlier performance can bring. Register and window reads
both pass through the held-off request. The port and its synchronizers are
unchanged, so the crossings keep their structure. The margin holds while
nine core periods are longer than two ``hk_clk`` periods (below 180 MHz
with ``hk_clk`` at 40 MHz). Commit 805afa7 gives the constraints' reason,
and 0bbba93 the documents.

A take one ``hk_clk`` edge earlier, from the first synchronizer stage, was
not chosen: it would have the first stage feed logic other than the second,
which the synchronizer scheme of the crossings check does not allow.

The mend makes the first register access after a core reset wait: it is
performed at the eleventh ``clk`` edge after ``rst_n`` rises or later, and
acknowledged at ``hk_clk`` edge 6 or 7 at 128 MHz and 5 to 7 at 144 MHz,
against 4 to 6 in 4.1 (interface specification, section Resets).

Own test
--------

Test T of ``make unit-resets`` (Cherbourg-VO verification, section Reset
bench), written by someone other than the RTL's author, checks every take
of the hold register against the loads of the core's read data register:
neither may come within one core period of the other. It reads ``FOCAL``
and window words with core resets of 2 to 3 core periods swept in phase
against both clocks, at 128 and 144 MHz. The bench now runs every test at
both rates. On the RTL of 1335077 tests T and L fail in all six runs, and
R, A and B pass:

.. code-block:: text

   BENCH FAIL test T, read of 000c, reset of 15.624 ns falling 20.506 ns after reg_req rose, at 109135.547 ns: rdata_hold took 00003200 5.813 ns after the load of u_registers.rdata at 109129.734 ns
   BENCH FAIL test T, ... at 165104.297 ns: rdata_hold took 00003200 0.281 ns after the load of u_registers.rdata at 165104.016 ns   (144 MHz)
   BENCH FAIL test L, case 1, read 0.47 ns into a reset of 2.00 core periods, at 919.141 ns: reg_ack rose at hk_clk edge 4 after rst_n rose, outside 6 to 7

On 646e738 and later every run passes (``BENCH PASS``, 1 min 36 s):

.. list-table::
   :header-rows: 1

   * - closest load of the core's read data
     - 1335077, 144 MHz
     - 646e738, 128 MHz
     - 646e738, 144 MHz
   * - before a take
     - 0.281 ns (fails)
     - 50.003 ns
     - 50.003 ns
   * - after a take, register read
     - 0.183 ns (fails)
     - 28.157 ns
     - 19.455 ns
   * - after a take, window read
     - 6.935 ns (fails)
     - 214 ns
     - 40.287 ns

Test L measured the acknowledge edges that the interface specification now
gives: 6 and 7 (128 MHz) and 5 to 7 (144 MHz) for an access performed after
the release; 1, 2 and 3 for one performed before the reset, edge 1 after
resets of up to 46.9 ns (128 MHz) and 48.6 ns (144 MHz), edge 2 up to
24.3 ns and edge 3 up to 19.5 ns.

Locked testbench
----------------

The locked bench now checks the stream outputs low from the fourth ``clk``
edge after ``rst_n`` falls and ``reg_ack`` low after the third ``hk_clk``
edge after ``hk_rst_n`` falls, and its window model takes the clear at the
third or fourth edge. It went into ``tb/`` unchanged in commit d578011,
which also empties ``tb/pending`` of the bench, netlist, coverage and
mutant rows that 4.1 needed. Its four reset runs passed in the simulator on
646e738 before the layout was started.

Release run
-----------

A clean clone of commit d578011, with ``build/`` a link to an empty folder,
ran ``make final THREADS=8`` (routed DEF SHA-256
202dde0ecc0e73d8abde86810cd4600bf5617151631cbe6c1df76e28ead0a811). The flow
reached the same stages as 4.1's: setup -0.118 ns at slow in ``func_144``
after detailed routing, +0.021 ns after the routed repair and +0.026 ns
after sizing, with 1,587 hold buffers. The checkout then took commit
0bbba93, which adds the reset bench's test T and documents and no input of
the layout, and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        57 of 57 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cherbourg_vo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1
     - release 4.2
   * - setup at slow, ``func_144`` / ``func`` / ``shift``
     - +0.051 / +0.893 / +18.937 ns
     - +0.026 / +0.868 / +18.056 ns
   * - hold at fast, every mode
     - +0.104 ns
     - +0.100 ns
   * - placed cell area
     - 2,075,427 um2
     - 2,091,722 um2
   * - workload power at typical, 128 MHz
     - 59.12 mW
     - 58.95 mW
   * - ``clock_skew_ns``
     - 0.173
     - 0.207
   * - static IR drop (worse rail)
     - 0.045%
     - 0.050% (0.6 mV, VSS)
   * - synthesized cells (logic)
     - 107,115 (104,029)
     - 107,217 (103,738)
   * - scan flops
     - 16,531
     - 16,534
   * - global-route edges over the derated capacity
     - 207
     - 179
   * - hold buffers
     - 1,095
     - 1,587
   * - coverage, lines / branches
     - not measured (99.7% / 97.0% on a diagnostic copy)
     - 99.7% / 97.0%
   * - mutants, all / control
     - not measured (93.3% / 100% on a diagnostic copy)
     - 93.3% / 100%

The skew and hold buffers moved with the new placement, within their goals
(0.25 ns, 2,282). The three added flops of the settle count explain the
scan flop count.

Every own check of ``make signoff`` passed; no check printed a failure and make reported no error.
Among them:

.. code-block:: text

   corner slow: paths from scan_en in the shift mode, ns
   setup  slack   22.243  endpoint u_reg_port.rdata_hold[19]$_DFFE_PP_/SCE
   corner fast: paths from scan_en in the shift mode, ns
   hold   slack    0.315  endpoint u_hypothesis.datapath.registers[27][15]$_DFFE_PP_/SCE
   PASS build/pnr/main/7_final.v: 16 chains, 16534 flops, every chain shifts as traced
   PASS correlation: 20 endpoints within 20 ps; largest difference setup at slow 0.4 ps, hold at fast 0.2 ps
   PASS layout: 6038 clock edges, no unknown control output, 8 result words, 2 window reads with known data
   11 macros, least lead required at slow 0.45 ns (leads 0.739 to 0.891 ns)
   44 register paths off the SRAMs, 43 between branches; skew against the setup check: mean 0.036 ns, worst 0.051 ns
   func      7.8125   60.10 mW workload, idle share 3.3%
   func_144  6.94444  67.60 mW workload, idle share 3.3%
   slow clk 583 port registers: 2.020 ns against 3.0's 1.904 ns (+116 ps); typ +79 ps, fast +57 ps
   trk_ready clock to output, latest, slow: block 4.0113 ns, view 4.0184 ns (+7.1 ps, the largest single port)

CI on a fresh clone of 5241f10, with an empty HOME, passed all 29 steps
(``ci: 29 passed, 0 failed``) and wrote the same routed DEF.

What was not checked
--------------------

- The reset bench runs in zero-delay simulation, at one lane. It shows the
  order of takes and loads in time, not the delays of the silicon paths,
  glitches or metastability; the margins it measures (19.5 ns at 144 MHz)
  stand against one core period.
- The settle count's margin rests on the clocks of the interface
  specification; nothing checks it for a core clock above 144 MHz.
- The ECO stages were not run; they belong to the 4.0 database at ca23bfe.
