First layout at N = 12
======================

Run: the layout flow from floorplan to GDS on the synthesized netlist of
commit 616721b (31,347 cells, N = 12), four threads, 2 min 17 s in all.

This run brought the flow up end to end before N was chosen. The outline was
161.4 x 115.3 um at 45.8 percent utilization.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS (ps)
     - TNS (ps)
     - clk_cfg WNS (ps)
   * - global placement, ideal clocks
     - -30.2
     - -2,075
     - +13.6
   * - placement after repair
     - +32.6
     - 0
     - +153.8
   * - final, extracted
     - +28.0
     - 0
     - +90.2

Hold at FF was +11.5 ps on ``clk_core`` and +16.1 ps on ``clk_cfg``. Global
routing left 188 gcell edges over the adjusted capacity, each by about one
track and all with free tracks on the layer pair. The router finished with
no violation.

Two findings changed the flow:

- An earlier routed layout clocked all four SRAMs from ``clk_cfg`` leaves. The
  floorplan check's clock test failed on it. The clock-tree script now hangs
  the SRAMs only on ungated leaves of their own clock.
- Without fences, lane 0 drifted north of the register file. The lanes now
  have regions on the file's east edge, which took the final setup slack from
  +27.8 to +35.5 ps in a side-by-side run.
