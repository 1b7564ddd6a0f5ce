Clock skew
==========

The fifth sign-off read 64.4 ps of skew on ``clk_core`` and the project's own
check 69.3 ps at SS (latest sink 284.7 ps against a mean of 241.3 ps), above
the plan's aim of 60 ps. Skew on this clock is what the short paths pay for in
hold buffers, most of them on scan hops.

Earliest and latest sinks
-------------------------

On the fifth sign-off's layout, at SS with the sign-off parasitics, the
register file's 4,096 storage flops had a mean arrival of 257.2 ps and the
rest of the design 215 to 247 ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Mean / min / max (ps)
   * - ``u_beam_rf`` storage, behind the sixteen word clock gates
     - 4,096
     - 257.2 / 230.8 / 285.6
   * - ``u_fetch``
     - 989
     - 229.3 / 214.8 / 235.7
   * - ``u_ranker``, ``u_res_tx``
     - 1,096
     - 223.8 / 217.3 / 232.7
   * - Lanes, behind their clock gates
     - 920
     - 239.9 / 230.9 / 247.4
   * - SRAM clock pins
     - 4
     - 235.1 / 232.9 / 238.6

The latest sinks were word 15 of slices 20, 21, 30 and 31. Their path ran
from a leaf buffer that fed twelve word gates (127 to 137 ps at the gates'
clock pins), through the gate (31 ps), one BUFx16f that drove sixteen leaf
buffers spread over the whole 48 x 49 um file (38 ps, 40 fF), and a leaf
buffer whose input edge had degraded to 43 ps (64 ps). Within word 15 the
leaves in the north half of the file arrived 20 to 25 ps after those in the
south. The earliest sinks, in ``u_fetch``, sat on a short branch of the
ungated tree. Neither the SRAM leaves on BUFx16f (233 to 239 ps, near the
mean) nor the balance buffers at the root, which delay the whole of
``clk_cfg``, set either end.

Attempts
--------

Each was judged at the tree stage, on the flow's placement estimate, from
the same placement.

.. list-table::
   :header-rows: 1

   * - Tree builder setting
     - Skew at the tree stage (tree builder / own measure)
     - Outcome
   * - As in the fifth sign-off
     - 59.4 / 51.2 ps
     - reference
   * - Skew bound of 40 ps
     - 68.0 / 59.6 ps
     - no gain: the builder kept 41 ps back for routing and counted the
       gated branches as skew on purpose
   * - Bound of 40 ps, tree built without the data paths
     - 79.7 / 70.8 ps
     - worse, latency up to 305 ps
   * - Bound of 52 ps, at most 20 um between tree cells
     - 79.1 / 73.9 ps
     - worse, latency up to 341 ps; the builder could not keep the
       distance
   * - The builder's repair of a standing tree, on the 40 ps tree
     - 82.5 ps by its own measure, unchanged
     - not used
   * - Bound of 52 ps, word gates copied
     - 38.5 / 34.0 ps
     - kept

With copies the tree builder made 23 copies of the word gates, so each copy
clocks a compact group of slices through its own leaves. The copies are
cells of the final netlist only. The sign-off equivalence, structure, LVS
and gate-level checks passed on them. The options and the tree builder's
messages are in the tools notes.

Result
------

.. list-table:: ``clk_core``, routed, func mode (shift is the same)
   :header-rows: 1

   * - Figure
     - Fifth sign-off (116248c)
     - Sixth sign-off (f2c447f)
   * - Sign-off skew, all clocks
     - 64.4 ps
     - 41.8 ps
   * - Sign-off port skew
     - 24.5 ps
     - 11.4 ps
   * - Sign-off clock slew at TT
     - 39.9 ps
     - 37.0 ps
   * - Sign-off mean arrival, SS / FF
     - 223.5 / 134.3 ps
     - 233.1 / 138.6 ps
   * - Own check, SS: min / mean / max / skew
     - 215.4 / 241.3 / 284.7 / 69.3 ps
     - 234.8 / 251.3 / 278.6 / 43.9 ps
   * - Own check, FF: skew
     - 60.5 ps
     - 38.9 ps
   * - Hold buffers placed by the tree stage's repair
     - not kept
     - 2,507

The own check counts the SRAM clock pins and every flop, in both modes and
at SS and FF. ``clk_cfg`` stays at 6.5 ps of skew at SS and 7.1 ps at FF.

The tree stage still places about 2,500 hold buffers, almost all on scan
hops between flops of different word gates. The chains are stitched by
location, so a hop often crosses from one gate copy to another. Stitching
by gate copy first would spare most of them, and is the next change to the
tree's cost.
