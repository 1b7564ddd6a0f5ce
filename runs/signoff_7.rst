Seventh sign-off: SIGNOFF PASS
==============================

Run: the layout flow at commit da92c8e with four threads (scan chains
stitched again by clock group after the tree, hold repair that pads only
ends under its margin and may use the kit's delay cells, the recovery
stage, twins for tree buffers with slow edges, constant outputs tied at
their pins), then ``signoff run signoff/gre.toml -j 8 --record``, 19
minutes. The ECO stage changed seven cells: the routed layout read +7.8 ps
of setup and +2.1 ps of hold in the flow's view, +7.8 and +6.3 ps after it.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three runs of the sign-off command on earlier layouts of this work passed
every check but ``record``, which compares with the figures of release 1.0.
All three failed it on the cell area (7,251, 7,273 and 7,263 um2 against
7,496.6, outside 150 um2) and on the excepted endpoints (2,342 against
2,340), and the third also on the setup slack (+17.7 against +39.0 ps,
outside 20 ps). They are in the recovery record. The two more excepted
endpoints come with two more timed endpoints (41,501 against 41,499); we
did not trace which they are.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Sixth sign-off (f2c447f), release 1.0
     - Seventh sign-off (da92c8e)
   * - Setup slack, func, SS
     - +39.0 ps
     - +20.4 ps
   * - Hold slack, func and shift, FF
     - +7.1 ps
     - +4.9 ps
   * - Setup slack, shift, SS
     - +4,676.9 ps
     - +4,623.3 ps
   * - Mean clock arrival, SS: clk_core / clk_cfg
     - 233.1 / 227.6 ps
     - 223.7 / 228.0 ps
   * - Mean clock arrival, FF: clk_core / clk_cfg
     - 138.6 / 136.7 ps
     - 134.0 / 137.4 ps
   * - Clock skew, port skew, clock slew at TT
     - 41.8, 11.4, 37.0 ps
     - 53.5, 14.7, 33.9 ps
   * - Power on the workload, of it macros
     - 30.7 mW, 22.6 mW
     - 30.4 mW, 22.6 mW
   * - Static IR drop, worst rail
     - 6.7 mV, 1.07 percent
     - 6.7 mV, 1.07 percent
   * - Die area goal (at most 22,136 um2)
     - 22,135 um2
     - 22,135 um2
   * - Placed cells, cell area
     - 45,358, 7,497 um2
     - 42,568, 7,244 um2
   * - Utilization after routing, wire length, vias
     - 53.2 percent, 320,825 um, 511,863
     - 51.9 percent, 321,032 um, 503,295
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0 (27,773 markers in 11 rules that stock blocks break too)

The sign-off power counts each SRAM's Liberty power and the specification's
assumed SRAM power, so its 30.4 mW holds the SRAMs twice. The block's own
cells draw 7.768 mW of it (``make breakdown``, ``runs/baseline_1.0.rst``).

Coverage (99.4 and 98.6 percent), mutants (96.7 and 95.0 percent, survivors
25 and 109) and the workload (392 cycles per set) are unchanged, since the
RTL and the bench are.

The project's own checks on the same layout (``make own-checks``):

.. code-block:: text

   PASS slvt: 0.53% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 33.73 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   PASS reset_x: no control output unknown after reset
   PASS own checks

.. list-table:: Clock trees, own check, flow extraction, SRAM clock pins included
   :header-rows: 1

   * - Mode, corner
     - clk_core min / mean / max / skew (ps)
     - clk_cfg min / mean / max / skew (ps)
   * - func and shift, SS
     - 207.8 / 240.4 / 266.1 / 58.3
     - 237.6 / 242.9 / 246.0 / 8.4
   * - func and shift, FF
     - 120.7 / 142.8 / 164.6 / 44.0
     - 141.3 / 145.5 / 148.1 / 6.8

The skew stays under the plan's 60 ps aim by 1.7 ps at SS, against 16.1 ps
in release 1.0. The tree builder left one word gate of the register file
uncopied on this placement, and the twins of the recovery record bring its
branch back from 288.8 ps, but not to release 1.0's spread.

The scan chains are 15 chains of 631 or 632 ``clk_core`` flops and one of
631 ``clk_cfg`` flops, as before; their order is in the scan chain record.

The hand-off views of this layout read back in full (``make views-check``):
setup and hold within 0.1 ps of sign-off in both modes at SS and FF, every
port group of the functional and shift models within its budget, the LEF
with ``SYMMETRY Y`` and the GDS with its 419 labels.
