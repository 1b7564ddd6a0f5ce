Third sign-off, first with the bench in place
=============================================

Run: the layout flow on commit 1474fb4 (37,980 cells, register-file slices
fenced), four threads, then ``signoff run signoff/gre.toml -j 4 --record``,
32 minutes.

Every check but two passed, the function checks among them:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 65.481 ps (at most 60), u_fetch/beam_q[248]$_DFFE_PP_/CLK;
           32 of 10117 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
           direction perpendicular to the M1 length' at (143.18, 84.38) in gre; stock
           blocks have none
   SIGNOFF FAIL gre (not signed off): 26 passed; failed: drc, clocks

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / hold slack, FF
     - +24.5 ps / +6.7 ps
   * - Clock latency, skew, slew at TT
     - 223.6 ps, 42.6 ps, 65.5 ps (limit 60)
   * - Power on the workload, of it macros
     - 30.3 mW, 22.5 mW
   * - Static IR drop, worst rail
     - 6.6 mV, 1.04 percent (limit 2 percent)
   * - Coverage, lines and branches
     - 99.4 and 98.6 percent
   * - Mutants caught, all and control
     - 93.3 and 95.0 percent
   * - Placed cells, utilization, wire length
     - 45,136, 53.1 percent, 315,572 um

Causes and fixes:

- The V0.M1.AUX.3 marker came back at a new place, again inside a cell
  (an AO21 of the evaluator), on a layout routed with M1 open to the router.
  The stock flow keeps the router on M2 and above, and its blocks have none
  of these markers. Our router now starts at M2 too.
- The sink-slew aim of 75 ps at SS left 32 register clock pins over 60 ps at
  TT after extraction, the worst on the fetch staging register in the
  codebook channel. The aim is now 55 ps at SS.
