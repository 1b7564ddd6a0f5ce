Release 1.2
===========

Run: a fresh clone of commit 959b214 with an empty ``build/`` and an empty
home folder, beside the locked limits. ``make signoff`` (four threads, the
default) rebuilt the block from synthesis to GDS and the hand-off views, ran
the project's own checks, the sign-off command and the view read-back in
34.8 minutes. The synthesized netlist and the routed DEF equal those of the
eighth sign-off (layout of commit cd729ba, built at eight threads) byte for
byte; the commits between cd729ba and 959b214 hold the sign-off record, the
pin table and the picture. Then ``signoff run signoff/gre.toml -j 8
--release`` ran the release bars on that build, 17.8 minutes.

``make signoff``:

.. code-block:: text

   PASS slvt: 0.74% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 43.09 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   PASS reset_x: no control output unknown after reset
   PASS own checks
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check

The release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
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
     - +20.2 ps
   * - Hold slack, func and shift, FF
     - +4.8 ps
   * - Mean clock arrival, SS: clk_core / clk_cfg
     - 231.7 / 232.6 ps
   * - Clock skew, port skew, clock slew at TT
     - 48.2, 14.7, 30.1 ps
   * - Power on the workload: own cells, SRAMs as assumed
     - 5.5 mW and 11.0 mW, 16.5 mW (estimate; the sign-off figure of
       28.0 mW adds the SRAMs' Liberty power too)
   * - Power at rest, own cells (``make idle-power``, main build)
     - 1.494 mW
   * - Static IR drop, worst rail
     - 6.7 mV, 1.06 percent (estimate)
   * - Die area
     - 22,135 um2 (goal at most 22,136 um2)
   * - Synthesized and placed cells, cell area
     - 35,136 and 39,705, 7,039.2 um2
   * - Router and DRC violations
     - 0 and 0
   * - Workload
     - 392 cycles per set at n = 12
   * - Coverage, lines and branches
     - 99.4 and 98.5 percent
   * - Mutants caught, all and control
     - 93.3 and 100 percent
   * - SLVT share, own check
     - 0.74 percent
   * - Clock latency and skew, own check, worst mode and corner
     - 278.0 ps and 48.9 ps (clk_core, SS)
   * - Register-file net, own check
     - 43.09 um
   * - Views against sign-off, WNS
     - equal within 0.1 ps, both modes, SS and FF

CI (``.ci/run`` on a clean clone of commit ba8c925, empty home folder):
7 passed, 0 failed, 536 s of steps.

``make breakdown`` on a checkout of 959b214 stops on the chains' end
buffers, which its classes learned one commit later (75cc0fd); the
breakdown figures above come from that later script on the same layout.

Not judged, as in release 1.1: DRC on 47 of 234 windows, the SRAMs as black
boxes to DRC and LVS, no device-level LVS, no antenna rules, and SRAM views
that are typical only.
