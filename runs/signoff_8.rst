Eighth sign-off: SIGNOFF PASS
=============================

Run: the layout flow at commit cd729ba with eight threads (the RTL with
clock gates throughout, frozen at 9ab4f64; the recovery stage restoring
threshold voltages on the paths its new routes break; clk_cfg balanced at
or after clk_core; each scan chain ending in a buffer beside its last flop),
then ``signoff run signoff/gre.toml -j 8 --record``, 20 minutes. The ECO
stage changed ten cells: the routed layout read +8.4 ps of setup and
-0.2 ps of hold in the flow's view, +8.4 and +6.3 ps after it.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three sign-off runs on earlier layouts of this work (g2 and g4 of the
clock-gating record, and one on g1 that stopped) failed only ``record``,
which compares with release 1.1's figures, or stopped on the RTL reader.
They are in the clock-gating record.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Seventh sign-off (da92c8e), release 1.1
     - Eighth sign-off (cd729ba)
   * - Setup slack, func, SS
     - +20.4 ps
     - +20.2 ps
   * - Hold slack, func and shift, FF
     - +4.9 ps
     - +4.8 ps
   * - Setup slack, shift, SS
     - +4,623.3 ps
     - +4,606.5 ps
   * - Mean clock arrival, SS: clk_core / clk_cfg
     - 223.7 / 228.0 ps
     - 231.7 / 232.6 ps
   * - Mean clock arrival, FF: clk_core / clk_cfg
     - 134.0 / 137.4 ps
     - 137.5 / 140.5 ps
   * - Clock skew, port skew, clock slew at TT
     - 53.5, 14.7, 33.9 ps
     - 48.2, 14.7, 30.1 ps
   * - Power on the workload, of it macros
     - 30.4 mW, 22.6 mW
     - 28.0 mW, 22.5 mW
   * - Static IR drop, worst rail
     - 6.7 mV, 1.07 percent
     - 6.7 mV, 1.06 percent
   * - Die area goal (at most 22,136 um2)
     - 22,135 um2
     - 22,135 um2
   * - Cells synthesized, placed, cell area
     - 37,980, 42,568, 7,244 um2
     - 35,136, 39,705, 7,039 um2
   * - Utilization after routing, wire length, vias
     - 51.9 percent, 321,032 um, 503,295
     - 51.0 percent, 315,574 um, 474,692
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0 (27,869 markers in rules that stock blocks break too)
   * - Coverage, lines and branches
     - 99.4 and 98.6 percent
     - 99.4 and 98.5 percent
   * - Mutants caught, all and control
     - 96.7 and 95.0 percent
     - 93.3 and 100 percent

The sign-off power counts each SRAM's Liberty power and the specification's
assumed SRAM power, so its 28.0 mW holds the SRAMs twice. The block's own
cells draw 5.516 mW of it (``make breakdown``, clock-gating record).

Two mutants survive, 28 of 30 caught. Number 23 is the old 25 of the
mutants record: the reset of ``u_fetch``'s ``stage2_q`` stuck inactive,
which only a reset of one cycle shows. Number 8 is new: the clear of the
ranker's ``pass_valid_q`` on reset or set start stuck inactive. A pass
valid bit follows ``arrive_valid & entry_valid_q``, and the entry valid bits
clear on the first reset edge, so every pass valid bit is 0 from the second
edge, and the shortest reset gives the logic three. A set starts only after
the last group has left the cells. No legal test reaches it. The bench is
locked for this release, so neither got a new test. Three mutants were set
aside by the command's own rule (a RAM's idle pins, unused reads, scan mode)
and one proved equivalent.

The project's own checks on the same layout (``make own-checks``):

.. code-block:: text

   PASS slvt: 0.74% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 43.09 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   PASS reset_x: no control output unknown after reset
   PASS own checks

.. list-table:: Clock trees, own check, flow extraction, SRAM clock pins included
   :header-rows: 1

   * - Mode, corner
     - clk_core min / mean / max / skew (ps)
     - clk_cfg min / mean / max / skew (ps)
   * - func and shift, SS
     - 229.2 / 249.9 / 278.0 / 48.9
     - 246.2 / 250.3 / 254.3 / 8.0
   * - func and shift, FF
     - 133.2 / 147.3 / 176.7 / 43.5
     - 145.2 / 150.6 / 155.1 / 9.9

The clock gates on the same layout (``make clock-gates``, flow's
extraction and SDC):

.. code-block:: text

   lead       SS: min 21.1 max 165.2 ps over 345 gates
   ENA setup  SS: min 26.7 max 1091.7 ps over 345 gates
   SE setup   SS: min 28.2 max 168.3 ps over 345 gates
   GCLK slew  SS: min 13.4 max 49.4 ps over 345 gates
   ENA hold   FF: min 29.5 max 228.8 ps over 345 gates
   SE hold    FF: min 71.3 max 156.4 ps over 345 gates

The least enable slack is at the ranker's entry gates, whose enable is the
compare itself. The largest lead is at the correlation store's gate, whose
1,567 flops hang three tree levels below it, then at the register-file word
gates.

The chains are 15 of 631 or 632 ``clk_core`` flops and one of 631
``clk_cfg`` flops, as before.

The hand-off views of this layout read back in full (``make views-check``),
with setup and hold within 0.1 ps of sign-off in both modes at SS and FF.
