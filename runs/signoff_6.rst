Sixth sign-off: SIGNOFF PASS
============================

Run: the layout flow at commit f2c447f with four threads (constraints read
after the parasitics, ECO margins of 6 ps hold and 0 ps setup, word clock
gates copied by the tree builder), then
``signoff run signoff/gre.toml -j 8 --record``, 18 minutes. The ECO stage
found nothing to repair: the routed layout read +29.5 ps of setup and +6.7 ps
of hold in the flow's view.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Fifth sign-off (116248c)
     - Sixth sign-off (f2c447f)
   * - Setup slack, func, SS
     - +32.3 ps
     - +39.0 ps
   * - Hold slack, func and shift, FF
     - +9.9 ps
     - +7.1 ps
   * - Setup slack, shift, SS
     - +4,681.6 ps
     - +4,676.9 ps
   * - Mean clock arrival, SS: clk_core / clk_cfg
     - 223.5 / 228.5 ps
     - 233.1 / 227.6 ps
   * - Mean clock arrival, FF: clk_core / clk_cfg
     - 134.3 / 137.1 ps
     - 138.6 / 136.7 ps
   * - Clock skew, port skew, clock slew at TT
     - 64.4, 24.5, 39.9 ps
     - 41.8, 11.4, 37.0 ps
   * - Power on the workload, of it macros
     - 30.6 mW, 22.6 mW
     - 30.7 mW, 22.6 mW
   * - Static IR drop, worst rail
     - 6.7 mV, 1.07 percent
     - 6.7 mV, 1.07 percent
   * - Die area goal (at most 22,136 um2)
     - not in the limits
     - 22,135 um2
   * - Placed cells, cell area
     - 48,133, 7,693 um2
     - 45,358, 7,497 um2
   * - Utilization after routing, wire length, vias
     - 54.1 percent, 324,882 um, 525,823
     - 53.2 percent, 320,825 um, 511,863
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0 (27,816 markers in 11 rules that stock blocks break too)

Coverage (99.4 and 98.6 percent), mutants (96.7 and 95.0 percent, survivors
25 and 109) and the workload (392 cycles per set) are unchanged, since the
RTL and the bench are.

The project's own checks on the same layout (``make own-checks``):

.. code-block:: text

   PASS slvt: 4.78% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 20.75 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   PASS reset_x: no control output unknown after reset
   PASS own checks

.. list-table:: Clock trees, own check, flow extraction, SRAM clock pins included
   :header-rows: 1

   * - Mode, corner
     - clk_core min / mean / max / skew (ps)
     - clk_cfg min / mean / max / skew (ps)
   * - func and shift, SS
     - 234.8 / 251.3 / 278.6 / 43.9
     - 240.0 / 243.6 / 246.5 / 6.5
   * - func and shift, FF
     - 134.7 / 148.2 / 173.6 / 38.9
     - 141.5 / 145.5 / 148.6 / 7.1

The scan chains are 15 chains of 631 or 632 ``clk_core`` flops and one of
631 ``clk_cfg`` flops.

The flow's and sign-off's views are compared in the record of flow and
sign-off views, the tree in the clock skew record, and the worst paths in
the worst paths record.

What the run did not judge: the DRC deck ran on 47 of the die's 234
windows, as the command samples them; the four SRAMs are black boxes to
DRC and LVS, with no layout in the kit; LVS traced metal and vias to every
cell pin and extracted no device, since ASAP7 has no LVS deck; the SRAM
timing and power views are typical only, so every path through an SRAM,
the power and the IR drop are estimates. The RTL check compared 259 of its
30,824 points by 20,000 random cycles rather than by proof.

Before the whole run, a partial run (structure, equivalence, LVS,
electrical, slack and clocks) on the same layout, built in a scratch
folder, passed. It was stopped during its RTL check once the layout was
rebuilt in the flow's own folder and gave the same DEF byte for byte.
