Release 1.1
===========

Run: a fresh clone of commit b230d26 with an empty ``build/`` and an empty
home folder. ``make signoff THREADS=4 FLOW_THREADS=4`` rebuilt the block from
synthesis to GDS and the hand-off views, ran the project's own checks, the
sign-off command and the view read-back in 33.6 minutes. The routed DEF and
the synthesized netlist equal those of the seventh sign-off (commit
da92c8e) byte for byte; the commits between change the view read-back's
handling of pins with no net and the records only. Then
``signoff run signoff/gre.toml -j 8 --release`` ran the release bars.

``make signoff``:

.. code-block:: text

   PASS own checks
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS views-check

That clone had no locked limits beside it, so its ``lock`` check had nothing
to compare and stood not applicable. The release run therefore ran twice on
the same build: once there (``SIGNOFF PASS gre: 28 passed``, lock not
applicable, 18.7 minutes) and once with the clone moved beside the locked
limits, 16.6 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt leaves out 16 more groups that passed. The report marks the
run as a release run with nothing left out and nothing open.

.. list-table:: Figures, all runs
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +20.4 ps
   * - Hold slack, func and shift, FF
     - +4.9 ps
   * - Mean clock arrival, SS: clk_core / clk_cfg
     - 223.7 / 228.0 ps
   * - Clock skew, port skew, clock slew at TT
     - 53.5, 14.7, 33.9 ps
   * - Power on the workload: own cells, SRAMs as assumed
     - 7.8 mW and 11.0 mW, 18.8 mW (estimate; the sign-off figure of
       30.4 mW adds the SRAMs' Liberty power too)
   * - Static IR drop, worst rail
     - 6.7 mV, 1.07 percent (estimate)
   * - Die area
     - 22,135 um2 (goal at most 22,136 um2)
   * - Synthesized and placed cells, cell area
     - 37,980 and 42,568, 7,243.7 um2
   * - Router and DRC violations
     - 0 and 0
   * - Workload
     - 392 cycles per set at n = 12
   * - Coverage, lines and branches
     - 99.4 and 98.6 percent
   * - Mutants caught, all and control
     - 96.7 and 95.0 percent
   * - SLVT share, own check
     - 0.53 percent
   * - Clock latency and skew, own check, worst mode and corner
     - 266.1 ps and 58.3 ps (clk_core, SS)
   * - Register-file net, own check
     - 33.73 um
   * - Views against sign-off, WNS
     - equal within 0.1 ps, both modes, SS and FF

CI (``.ci/run`` on a clean clone of commit da92c8e, empty home folder):
7 passed, 0 failed, 574 s of steps.

Not judged, as in release 1.0: DRC on 47 of 234 windows, the SRAMs as black
boxes to DRC and LVS, no device-level LVS, no antenna rules, and SRAM views
that are typical only.
