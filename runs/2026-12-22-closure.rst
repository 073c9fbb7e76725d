Closure of the one-lane block
=============================

The whole sign-off of the layout of commit 051559c ended SIGNOFF OPEN, with
the frame-cycle goal that had been set for four lanes as its one open item,
and idle power at 14.8% of the workload's against a limit of 15%. This
record covers the changes from there to SIGNOFF PASS, and the whole run that
shows it. Every figure below names the layout it was read on.

Limits
------

The specification's limits were derived again for one lane: the frame-cycle
goal is now at most 41,977 cycles, the schedule at one lane for N = 512,
H = 32 and G = 3, and a new goal holds the die to 4,273,200 um2, the outline
frozen at RTL freeze. The cells limit of 210,000 stays as a ceiling on
synthesized cells. The project's size check still holds synthesis to
157,500 logic cells. With the workload at 41,977 cycles, both open items
were removed, and signoff/pending lists nothing.

Idle power
----------

The idle power check now writes the timer's power by instance for the idle
window (typical corner, routed netlist and its parasitics) and sums it by
unit and by clock branch, the clock gate upstream of each register. On the
layout of 051559c it read::

    idle power 13.692 mW over 129495 cells
      registers           7.998 mW
      clock buffers       5.593 mW
    registers by unit: count, mW
      u_frame_control                 946    5.263
      u_registers                     284    1.572
      u_input                         316    1.043
    registers by clock branch: count, mW
      clk                            1371    7.616

So 1,371 registers ran on the free clock with no frame, and the frame
control's 945 and the register unit's 236 of them drew 6.8 mW, with most of
the tree's 5.6 mW feeding them. Synthesis had put no clock gate on them.
Every register of
the frame control changes only in a start cycle or while a frame runs, and
every register of the register unit but its request synchronizer and
acknowledge only on an access, in a start cycle or while a frame runs. Both
units now run behind root clock gates of their own on those enables (commit
66b10f2). The enable of the register unit takes the running frame, not the
frame end, so that ``res_ready`` does not reach a clock gate.

.. list-table::
   :header-rows: 1

   * - layout
     - idle, mW
     - busy, mW
     - idle / busy
   * - 051559c
     - 13.70
     - 92.72
     - 14.8%
   * - 66b10f2, first layout with the new gates
     - 3.19
     - 92.92
     - 3.4%
   * - 2c535a3, the signed-off layout
     - 3.26
     - 93.32
     - 3.5%

What still runs idle is what must: the clock trunk to the root gates and to
the SRAMs' clock pins (2.04 mW on the signed-off layout), the input unit's
188 stream registers (1.04 mW), which wait for a record in every cycle, and
the register port's housekeeping side (0.10 mW). At 3.5% the block is far
inside the plan of at most 12%, which leaves room for an ECO.

Clock tree
----------

``make clock-paths`` reads the routed block at slow for setup and at fast
for hold, one corner a session, and gives the skew on the worst 20 paths of
each group, the hold buffers with the skew of the path that each pads, and
the insertion delay of every branch. The spread of 1.03 to 1.85 ns at slow
on the layout of 051559c was not between gated and free branches but
between the SRAMs' clock pins and the registers. The tree holds the macros'
clock pins early on purpose, so that their read data reach the capture
registers in time. The registers themselves lay within 0.20 ns.

.. list-table::
   :header-rows: 1

   * - figure, slow unless named
     - 051559c
     - 2c535a3
   * - registers, earliest to latest
     - 1.649 to 1.850 ns
     - 1.562 to 1.723 ns
   * - branch means
     - 1.661 to 1.783 ns
     - 1.598 to 1.681 ns
   * - SRAM clock pins
     - 1.053 to 1.765 ns
     - 0.955 to 1.405 ns
   * - registers at fast, earliest to latest
     - 0.477 to 0.796 ns
     - 0.685 to 0.764 ns
   * - skew against setup on the worst 60 paths, worst
     - 0.072 ns
     - 0.005 ns
   * - skew against hold on the worst paths at fast, worst
     - 0.030 ns
     - 0.037 ns
   * - hold buffers, inputs they pad
     - 472, 326
     - 1,128, 752
   * - of those inputs, capture clock over 0.1 ns later than launch
     - 0
     - 0

On both layouts the worst setup paths lie within one branch or run from an
SRAM's early clock to its capture registers, where the skew helps, and no
hold buffer pads a path whose capture clock is more than 0.1 ns later than
its launch clock. The spread costs neither slack nor buffers, so the
branches were not balanced further. The hold buffers grew with the hold
margin, which went from 0.03 to 0.08 ns.

Hand-off netlist
----------------

An earlier final netlist joined ``net343`` to ``scan_out[0]`` with an
assign, and the timer took that net without parasitics. The scan outputs
have ended on a buffer since commit 051559c, and no final netlist since has
an assign. ``make flow-check`` now fails on an assign in the final netlist
(``tests/cases/flow/final_with_assign.v`` makes it fail), and the idle power
check fails on a parasitic record that names a pin the netlist does not
join to that net (``tests/cases/checks/power_unmatched_net.txt``).

Views, port buffers and res_last
--------------------------------

The abstract check times the block's Liberty and LEF views inside a small
top against the routed block at each corner. On the layout of 051559c it
failed 12 items: port buffers had been pulled up to 800 um from their pins
(``trk_valid``'s stood 798 um in), and the view lumps such a wire into one
pin capacitance, which put the ``trk_`` inputs 18 to 25 ps and ``scan_in``
11 ps off, and ``res_last``, a decode of three flops, was 39 to 57 ps late
in the view. Each port's buffer now goes back beside its pin after the
incremental placement (360 of them), and ``res_last`` leaves from a register
of its own, which an assertion holds equal to the decode. Every port group
then agreed within 9.1 ps at slow, 7.2 ps at typical and 6.0 ps at fast, and
on the signed-off layout within 8.6, 7.0 and 5.6 ps.

Slew on a constant net
----------------------

The first whole run after these changes, on the layout of commit e93627a
from a clean checkout, failed one item::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_memories.residual_capture[17]$_DFF_P_/RESET_B 2.568 ns (at most 2.507)

Synthesis ties the reset pin of every register without a reset, 14,696 pins,
to one tie cell. The timing-driven placement's repair and the setup repair
had built ten levels of weak buffers and inverters along that constant net
across the die, and one ``buf_1`` branch broke the limit by 2.4%. The flow's
own slew figure had read 0.69 of the limit in hand, because the timer's
ratio took the fast corner's tighter limits. Each constant pin now gets a
tie cell beside it ahead of the timing-driven placement (14,696 ``tiehi``
and 982 ``tielo``), which took utilization from 71.5% to 73.3%, and slew and
load are repaired after the timing repair with 15% of each limit in hand.
The stage figures now give the slew headroom at the slow corner alone
(50.7% on the final layout), and ``make flow-check`` fails under 10%.

A scripted ECO stage now follows detailed routing. On this layout detailed
routing left hold at -0.003 ns on an SRAM data input against the flow's
extra 0.1 ns SRAM margin. The ECO repaired hold and slew on the routed
database, changed 651 cells, routed 1,230 nets again with no violation and
left hold at +0.127 ns in the flow's reading.

Whole sign-off
--------------

The whole run came from a clean clone of commit 2c535a3 with an empty
build folder::

    make signoff SIGNOFF_FLAGS=--record

It synthesized, laid out and wrote the GDS, ran the sign-off command and then
the project's own checks. The layout took under three minutes at eight
threads and the sign-off 20 minutes. Its summary::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cherbourg_vo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at slow runs within the refinement's accumulators, and
the worst hold path at fast within the memory read registers::

    0.3911 u_refine.double_delay[2]$_DFF_P_ -> u_refine.g_row[0].g_column[5].g_entry.u_sum.total[35]$_DFFE_PP0P_
    0.1069 u_memories.cast_pair[50]$_DFF_P_ -> u_memories.hyp_pair[10]$_DFF_P_

The own checks that followed::

    PASS rtl: 5872 clock edges, no unknown control output, 8 result words
    PASS synthesis: 5872 clock edges, no unknown control output, 8 result words
    PASS layout: 5872 clock edges, no unknown control output, 8 result words
    PASS build/pnr/main/7_final.v: 16 chains, 16440 flops, every chain shifts as traced
    idle / busy standard-cell power: 3.5% (limit 15%)
    PASS idle power

The size, 512x64 and floorplan checks ran in the same tree (``make check``,
``make no-512x64``, ``make floorplan-check``, ``make flow-check``) and
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 051559c, third whole run
     - 2c535a3, this run
   * - verdict
     - SIGNOFF OPEN (frame-cycle goal)
     - SIGNOFF PASS
   * - synthesized cells, registers
     - 111,978
     - 112,203, 16,440
   * - setup slack, slow
     - +0.151 ns
     - +0.391 ns
   * - hold slack, fast
     - +0.074 ns
     - +0.107 ns
   * - shift setup slack, slow
     - +25.19 ns
     - +24.51 ns
   * - clock latency, skew (slow)
     - 1.809 ns, 0.185 ns
     - 1.757 ns, 0.189 ns
   * - port skew
     - 0.082 ns
     - 0.086 ns
   * - workload power (typical)
     - 93.57 mW
     - 94.01 mW
   * - idle over busy, standard cells
     - 14.8%
     - 3.5% (3.26 of 93.32 mW)
   * - static IR drop
     - 0.81 mV (0.07%)
     - 1.15 mV (0.10%)
   * - cell area, utilization
     - 2,111,220 um2
     - 2,200,477 um2, 73.6% with macros
   * - wire length
     - 6,263,020 um
     - 6,068,413 um
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - mutants caught, in control logic
     - 90%, 100%
     - 90%, 100%
   * - coverage, lines and branches
     - 99.6%, 98.0%
     - 99.6%, 97.7%
   * - abstract check
     - 12 items failed
     - passed

Not run: DRC with the kit's extra rules, which a release of a block over
10,000 cells leaves out, and the antenna check of a top that instantiates
the block's abstract.
