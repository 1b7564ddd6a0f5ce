First whole sign-off, N = 16
============================

Run: the layout flow on the N = 16 netlist of commit a64d83c (37,705 cells),
four threads, then ``signoff run signoff/gre.toml -j 4``, 21 minutes.

The layout met timing and every layout deck at the first attempt. The
failures were of three kinds: the bench, which did not build under the
configuration of the time, the RTL's reset synchronizer, and missing port
buffers.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  crossings    2 of 3 items passed
           fail reset/rst_core_n: rst_core_n to u_rst_core_sync.sync_meta: stage 1 of 2
           (u_rst_core_sync.sync_meta) must feed one flip-flop of its own clock and nothing else,
           and feeds u_rst_core_sync.sync_stable[0], u_rst_core_sync.sync_stable[1],
           u_rst_core_sync.sync_stable[2]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 169 ports meet logic with no buffer or pad between
   FAIL  structure    4 of 6 items passed
           fail constant_output: cfg_bresp[0], cfg_rresp[0], res_tdata[31]
           fail unread_input: cfg_araddr[0], cfg_araddr[1], cfg_awaddr[0], cfg_awaddr[1],
           rpt_tdata[24] and 39 more
   ERROR bench        the bench does not build
   SIGNOFF FAIL gre (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim,
   structure, crossings, power, ir, electrical, goals, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +35.4 / +279.9 / +331.7 ps
   * - Hold slack, func, FF / TT / SS
     - +9.1 / +14.6 / +24.8 ps
   * - Clock latency (largest mean), skew
     - 226.9 ps, 46.4 ps
   * - Clock slew at registers (TT)
     - 54.5 ps (limit 60)
   * - Placed cells, cell area, utilization
     - 45,229, 7,497 um2, 53.2 percent
   * - Wire length, vias
     - 363,935 um, 527,807
   * - Router violations, DRC violations
     - 0, 0 (26,956 markers in 14 rules that stock blocks break too)

Causes and fixes:

- The core's three close copies shared one first synchronizer flop, so that
  flop fed three flops. Each copy is now a two-flop synchronizer of its own,
  and the logic reset counts from the last copy to close.
- The flow buffered no port. It now puts a buffer on every port after the
  scan chains are stitched.
- The unread inputs and constant outputs are those that the interface notes
  define as ignored or reserved. They are listed with their reasons.
- The bench built only with its package file and include folder, which the
  design file now names.

Unchecked in this run: everything that needs the bench (gatesim, coverage,
mutants, power and IR drop, and the throughput goal), and the record, since
no figures were recorded yet.
