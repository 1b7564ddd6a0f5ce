Release 1.0
===========

Run: a fresh clone of commit c998c42 with an empty ``build/`` and an empty
home folder. ``make signoff THREADS=4`` rebuilt the block from synthesis to
GDS and the hand-off views, ran the project's own checks, the sign-off
command and the view read-back in 27.5 minutes. Then
``signoff run signoff/gre.toml -j 8 --release --out build/signoff/release``
ran the release bars in 19 minutes. The layout is the sixth
sign-off's: the routed DEF equals it byte for byte.

``make signoff``:

.. code-block:: text

   PASS own checks
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check

``signoff run --release``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt leaves out 16 more groups that passed. The report marks the run
as a release run with nothing left out and nothing open.

.. list-table:: Figures, both runs
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +39.0 ps
   * - Hold slack, func and shift, FF
     - +7.1 ps
   * - Mean clock arrival, SS: clk_core / clk_cfg
     - 233.1 / 227.6 ps
   * - Clock skew, port skew, clock slew at TT
     - 41.8, 11.4, 37.0 ps
   * - Power on the workload, of it SRAMs
     - 30.7 mW, 22.6 mW (estimate)
   * - Static IR drop, worst rail
     - 6.7 mV, 1.07 percent (estimate)
   * - Die area
     - 22,135 um2 (goal at most 22,136 um2)
   * - Synthesized and placed cells
     - 37,980 and 45,358
   * - Router and DRC violations
     - 0 and 0
   * - Workload
     - 392 cycles per set at n = 12
   * - Coverage, lines and branches
     - 99.4 and 98.6 percent
   * - Mutants caught, all and control
     - 96.7 and 95.0 percent
   * - SLVT share, own check
     - 4.78 percent
   * - Clock latency and skew, own check, worst mode and corner
     - 278.6 ps and 43.9 ps (clk_core, SS)
   * - Register-file net, own check
     - 20.75 um
   * - Views against sign-off, WNS
     - equal within 0.1 ps, both modes, SS and FF

The commits after c998c42 change documents, run records and the pin-table
make targets only, none of which the flow, the views or the sign-off reads.

What was not run or not judged: the DRC deck ran on 47 of the die's 234
windows, as the command samples them; the SRAMs are black boxes to DRC and
LVS; LVS traced metal to cell pins without device extraction, since ASAP7
has no LVS deck; the kit has no antenna rules; the SRAM timing and power
views are typical only, so SRAM paths, power and IR drop are estimates; the
RTL check compared 259 of 30,824 points by random cycles rather than by
proof; the Liberty models cover functional mode only. CI (``.ci/run`` in a
fresh clone of commit 68a222d with an empty home folder) passed 7 of 7
steps in 8 minutes.
