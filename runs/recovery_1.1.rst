Power and area recovery
=======================

Release 1.0's own cells drew 8.097 mW on the workload, two thirds of it in the
clock network, and leakage was 0.354 mW of it. SLVT cells were under 5 percent
of the cells but drew 0.214 mW of that leakage (``runs/baseline_1.0.rst``).
The repairs before routing size cells up and lower threshold voltages on paths
that the tree and the routes later leave with slack: the placement stage alone
changed the threshold voltage of 8,578 cells, most of them on paths that met.

Recovery stage
--------------

A stage between global and detailed routing (``flow/recover.tcl``) gives that
slack back, keeping a setup margin of 10 ps on the global-route estimate. In
these runs routing moved the worst setup slack by up to 5.2 ps from that
estimate, and the margin keeps twice as much.

The first version ran only the repair's power recovery. On the layout of the
first reorder it changed 2,887 cells (998 smaller, 1,289 to a higher threshold
voltage) and took SLVT cells from 2,159 to 1,570. On the next layout, with the
reorder's sweep, it changed none::

    30f |       0 |       0 |        0 |      0 |     0 |    -0.0% |   17.260 |

The stage now also raises the threshold voltage cell by cell: every cell
outside the clock network moves from SLVT to LVT, then from LVT to RVT, in
order of falling slack, and a swap is taken back where the worst setup slack
through the cell's pins falls under the margin. The footprint stays, so no
cell moves. On the seventh sign-off's layout::

    threshold voltage SL to L: 1838 of 2020 cells
    threshold voltage L to R: 3362 of 5870 cells

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Recovery
     - SLVT cells
     - Own cells (mW)
     - Total (mW)
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - Release 1.0
     - none
     - 2,170
     - 8.097
     - 30.72
     - +39.0
     - +7.1
   * - Reorder, first order
     - power recovery, 2,887 cells
     - 1,570
     - 8.00
     - 30.618
     - +25.3
     - +7.2
   * - Reorder with sweep
     - power recovery, no cell
     - 2,199
     - 8.122
     - 30.742
     - +32.3
     - +6.1
   * - Reorder with sweep
     - threshold voltage by slack
     - 183
     - 7.76
     - 30.385
     - +17.7
     - +5.3
   * - Seventh sign-off (da92c8e), with the tree twins
     - threshold voltage by slack
     - 224
     - 7.768
     - 30.385
     - +20.4
     - +4.9

Own-cell figures: release 1.0, the second reorder row and the seventh
sign-off from ``make breakdown``; the first reorder row is the sum of the
sign-off instance table without the SRAMs; the third is the total less the
SRAMs' 22.62 mW. SLVT cells are counted in the flow's final netlist.

On the seventh sign-off the own cells' leakage fell from 0.354 to 0.159 mW,
combinational logic from 1.691 to 1.542 mW and the other repair buffers from
0.445 to 0.285 mW. The clock network rose from 5.252 to 5.270 mW with the
twins, and the hold buffers fell from 0.024 to 0.002 mW: scan hops do not
toggle in the workload, so the hold buffers' gain is area and cells, not
power.

The margin holds the swaps themselves: right after them the worst setup
slack on the stage's estimate is 0 ps or better. The stage then repairs hold
and routes globally again, and on the seventh sign-off's layout its closing
report reads -6.2 ps at SS; detailed routing and the ECO round end at
+7.8 ps in the flow's view and +20.4 ps in sign-off's. The global route of
the recovery stage therefore moves the estimate by more than the 5.2 ps that
set the margin, and a wider margin would give back less.

By class
--------

Release 1.0 against the seventh sign-off, from ``make breakdown`` on each
run (power on the workload at SS, the block's own cells):

.. list-table::
   :header-rows: 1

   * - Class
     - Power, 1.0 (mW)
     - Power, 1.1 (mW)
     - Cells, 1.0
     - Cells, 1.1
     - Area, 1.0 (um2)
     - Area, 1.1 (um2)
   * - Clock tree buffers
     - 1.828
     - 1.865
     - 744
     - 756
     - 108.0
     - 112.9
   * - Clock gates and copies, balance buffers
     - 0.053
     - 0.058
     - 47
     - 48
     - 13.1
     - 13.6
   * - Register clock pins
     - 3.371
     - 3.347
     -
     -
     -
     -
   * - Registers, without clock pins
     - 0.680
     - 0.666
     - 10,117
     - 10,117
     - 3,699.1
     - 3,697.0
   * - Combinational logic
     - 1.691
     - 1.542
     - 27,591
     - 27,569
     - 3,115.3
     - 3,113.4
   * - Hold buffers
     - 0.024
     - 0.002
     - 3,667
     - 746
     - 303.9
     - 52.2
   * - Port buffers
     - 0.004
     - 0.003
     - 367
     - 367
     - 27.2
     - 22.7
   * - Other repair buffers
     - 0.445
     - 0.285
     - 2,824
     - 2,962
     - 229.9
     - 231.6
   * - Tie cells
     - 0.000
     - 0.000
     - 1
     - 3
     - 0.0
     - 0.1
   * - Own cells
     - 8.097
     - 7.768
     - 45,358
     - 42,568
     - 7,496.6
     - 7,243.7

Of the own cells' power, switching went from 2.522 to 2.495 mW, internal
from 5.221 to 5.115 mW and leakage from 0.354 to 0.159 mW.

Clock tree
----------

The tree buffers draw 1.8 mW, and 664 of the 745 are leaf buffers of 16 flops
each. One trial took 24 flops a leaf: the leaf buffers fell to 436, but the
tree builder's slowest register clock pin reached 68.9 ps at SS against its
55 ps aim, its skew 69.3 ps, and the final layout took 950 hold buffers
instead of 686. We kept 16, and measured no power for the trial.

The reorder and the new pin order gave the tree builder another placement,
and it left the register file's word 3 gate uncopied, driving 16 leaf buffers
across the file through one buffer and one net. The far leaves saw 99 ps
edges and their flops arrived last, 288.8 ps at SS, for 64.0 ps of skew
against the plan's 60 ps aim (own check, SRAM clock pins included). A
tighter bound for the tree builder's own skew, 40 ps for 52, gave the same
tree. A twin for each buffer whose slowest edge at a leaf buffer exceeds
60 ps, on the same input, placed beside it and taking half the leaf buffers,
brought the skew to 56.8 ps at SS and 42.9 ps at FF. Twins at the halves'
centres, tried first, made the gate drive a 60 um net, and the skew stayed at
61.4 ps. On the seventh sign-off's layout, where the reorder also kept the
scan ports' own buffers, the skew is 58.3 ps at SS and 44.0 ps at FF, with
the latest flops at 266.1 ps.

Not done
--------

Two thirds of the own power is the clock network, and 2,700 of the flops
(``u_csr``, ``u_fetch``, ``u_res_tx``, ``u_ranker``, ``u_cmd_rx``, ``u_seq``,
``u_rpt_table``) hold their value by an enable multiplexer under a free-running
clock. Their units' clock power was about 2.9 mW in release 1.0. Gating them
is an architecture change, outside a recovery at the frozen RTL and clock
plan, and would need the plan's review.
