Fifth sign-off: SIGNOFF PASS
============================

Run: the layout flow at commit 116248c with four threads (the ECO stage
with its 20 ps hold margin: 2,879 cells changed, 0 router violations), then
``signoff run signoff/gre.toml -j 4 --record``, 36 minutes.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +32.3 ps
   * - Hold slack, func and shift, FF
     - +9.9 ps
   * - Setup slack, shift, SS
     - +4,681.6 ps
   * - Mean clock arrival, SS: clk_core / clk_cfg
     - 223.5 / 228.5 ps
   * - Mean clock arrival, FF: clk_core / clk_cfg
     - 134.3 / 137.1 ps
   * - Clock skew, port skew, clock slew at TT
     - 64.4 ps, 24.5 ps, 39.9 ps
   * - Power on the workload, of it macros
     - 30.6 mW, 22.6 mW
   * - Static IR drop, worst rail
     - 6.7 mV, 1.07 percent
   * - Coverage, lines and branches
     - 99.4 and 98.6 percent
   * - Mutants caught, all and control
     - 96.7 and 95.0 percent (survivors 25 and 109)
   * - Synthesized cells, placed cells, cell area
     - 37,980, 48,133, 7,693 um2
   * - Utilization after routing, wire length, vias
     - 54.1 percent, 324,882 um, 525,823
   * - Router and DRC violations
     - 0 and 0 (27,528 markers in 11 rules that stock blocks break too)

The project's own checks on the same layout:

.. code-block:: text

   PASS slvt: 4.35% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 21.28 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   PASS reset_x: no control output unknown after reset

.. list-table:: Clock trees, own check, flow extraction, SRAM clock pins included
   :header-rows: 1

   * - Mode, corner
     - clk_core mean / max / skew (ps)
     - clk_cfg mean / max / skew (ps)
   * - func and shift, SS
     - 241.3 / 284.7 / 69.3
     - 244.6 / 247.3 / 7.7
   * - func and shift, FF
     - 144.0 / 178.9 / 60.5
     - 145.9 / 148.3 / 6.0

The scan chains are 15 chains of 631 or 632 ``clk_core`` flops and one of
631 ``clk_cfg`` flops.

What the run did not judge: the DRC deck ran on 47 of the die's 234
windows, as the command samples them; the four SRAMs are black boxes to
DRC and LVS, with no layout in the kit; LVS traced metal and vias to every
cell pin and extracted no device, since ASAP7 has no LVS deck; the SRAM
timing and power views are typical only, so every path through an SRAM,
the power and the IR drop are estimates.

Clean build
-----------

``make signoff`` in a fresh clone of commit a5b8a13 (the same design and
flow, with documents added), with an empty build folder and an empty home
folder, rebuilt the block from synthesis to GDS, the hand-off views and the
project's own checks, and gave the same figures in 29 minutes:

.. code-block:: text

   PASS own checks
   PASS  record       ...
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

