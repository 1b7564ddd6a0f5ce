Integration notes
=================

These notes are for the SoC integration of the two ``gre`` instances. The
ports, registers and transfer rules are in the interface notes. The hand-off
views are built by ``make views`` (see the README).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 175.176 x 126.360 um
   * - Core
     - 170.856 x 122.040 um, 2.160 um inside the die on every side
   * - Report stream pins
     - west edge, north of the macro band
   * - Command and result pins
     - east edge
   * - AXI4-Lite, clock, reset and scan pins
     - south edge, the two clock pins at its middle
   * - Pin layers
     - M4 on the west and east edges, M5 on the south edge
   * - Routing inside the block
     - M1 to M7. M8 and M9 are free over the whole block

Power
-----

The block's supply pins are its M7 straps, vertical, 0.544 um wide, one VDD
and one VSS strap in each 10.8 um, running the full core height. The SoC grid
owns M8 and M9 and must drop vias onto these straps.

The IR-drop analysis assumes horizontal SoC M8 straps with a pitch of 21.6 um
for each net, VDD at 5.4 um + 21.6 k um and VSS at 16.2 um + 21.6 k um above
the die's south edge, and feeds the block at every crossing of an M8 strap
with an M7 strap of the same net (96 points a net). The feed points are in the
sign-off configuration, generated from the routed layout by
``scripts/power_sources.py``. A coarser SoC grid raises the block's drop, and
the block's 2 percent static limit at SS (12.6 mV) is its own share: the
SoC's grid drop comes on top.

The macros are assumed to draw 4 mW each (fakeram_256x128) and 1.5 mW each
(fakeram7_256x32) at SS.

Clocks
------

Both clocks enter on the south edge and are built to the same insertion
delay. The scheduler and the CSI decoder build their trees to the same figure,
because every port budget counts from the mean clock arrival at the block's
registers. The measured arrivals are in the README's targets table.

``clk_cfg`` must come from the same PLL as ``clk_core`` with aligned rising
edges. The two clocks are timed as synchronous and there are no
synchronizers between them.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block.
``rst_core_n`` must be held low for at least 8 ``clk_core`` cycles and
``rst_cfg_n`` for at least 4 ``clk_cfg`` cycles, with the clocks running. A
core reset discards every accepted command without a complete reply, and the
scheduler must discard its outstanding commands with it. A ``clk_cfg`` reset
discards any AXI4-Lite transaction in progress, and the NoC bridge must
discard it too.

Software
--------

After a core reset the block runs on its default SINR table and control
settings. Software that uses others writes them again after every core reset.
The codebook keeps its contents over a core reset. It must be loaded with
elements of norm 5525, as the standard codebook of the plan, because the
correlation scaling assumes that norm.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode``
high. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold ``clk_core`` flops and chain 15 ``clk_cfg`` flops. Their lengths are in
the run records. The scan flops have an inverting output, so a chain can
invert the shifted data. The pattern generator must take this from the
netlist.

Hand-off views
--------------

``make views`` writes to ``build/flow/views``: the GDS, the LEF abstract, the
final netlist, a Liberty model and a SPEF for each of SS and FF, and the
constraints of both modes. Each Liberty model was written in a timing
session with only its own corner loaded, from the functional constraints
without port drivers, so that the SoC's own drivers apply. The constraints
take the port budgets from the mean clock arrival at the block's registers
through the sign-off command's SDC helper. An SoC flow without it sets the
same budgets against its own clock reference.
