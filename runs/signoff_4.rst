Fourth sign-off, and make signoff from a clean checkout
=======================================================

Runs: the layout flow at commit acacd0f with four threads, then ``signoff
run signoff/gre.toml -j 4 --record``; and, beside it, ``make signoff`` in a
fresh clone of commit e40bc97 (same design and flow) with an empty build
folder and an empty home folder, 40 minutes from synthesis to the verdict.

Both runs gave the same layout and the same verdict. The clean build passed
every stage, the hand-off views and the project's own checks, then:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.002775 ns (at least 0), scan_in[7] to
           u_lane1/high_sq_q[19]$_DFF_P_/SI; 1 of 20597 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  drc          4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL gre (not signed off): 28 passed; failed: slack

The router's move to M2 and above cleared the V0.M1.AUX.3 marker, and the
strong SRAM leaves brought the worst register clock pin to 39.8 ps at TT.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / hold slack, FF
     - +32.4 ps / -2.8 ps
   * - Clock latency, skew, slew at TT
     - 228.5 ps, 64.8 ps, 39.8 ps
   * - Port skew
     - 24.6 ps
   * - Power, static IR drop
     - 30.6 mW, 6.7 mV (1.07 percent)
   * - Mutants caught, all and control
     - 96.7 and 95.0 percent
   * - Placed cells, utilization, wire length
     - 45,898, 53.3 percent, 320,990 um

The one hold miss is a scan input that reaches a lane flop's scan input
directly. The flow's own extraction read it at +7 ps, so the flow saw no
reason for an ECO. The ECO stage now runs whenever the routed layout keeps
less than 20 ps of hold or 5 ps of setup in the flow's view, and repairs to
those margins.
