Baseline 1.0: power, area and hold buffers
==========================================

This record splits the release 1.0 layout of ``gre`` into its power, area
and hold buffers, so that later layouts can be compared with it. The run is
release 1.0: ``make signoff`` on a clean checkout of commit c998c42. We read
its layout build (the stage databases and netlists from floorplan to final,
and the stage logs) and its sign-off run (the per-instance power that the
sign-off command computed at its power corner, SS libraries at 0.63 V and
100 C with the SS parasitics, on the sustained workload's activity at
n = 12). ``make breakdown`` prints every table below again from those two
folders.

Power by class
--------------

The block's own cells draw 8.097 mW on the workload. Two thirds of it is the
clock network (5.252 mW), and most of that is the internal power at the clock
pins of the 10,117 flops (3.371 mW). The flops without their clock pins take
0.680 mW and the combinational logic 1.691 mW. The 3,667 hold buffers draw
0.024 mW, 0.3 percent of the block.

==========================================  =========  ========  =======  ======
Class                                       Switching  Internal  Leakage  Total
==========================================  =========  ========  =======  ======
clock network                               1.146      4.073     0.033    5.252
  clock tree buffers                        1.141      0.663     0.024    1.828
  clock gates and copies                    0.004      0.036     0.009    0.049
  balance buffers                           0.001      0.003     0.000    0.004
  register clock pins                       0.000      3.371     0.000    3.371
registers                                   0.235      0.371     0.074    0.680
combinational logic                         0.874      0.712     0.104    1.691
hold buffers                                0.005      0.014     0.006    0.024
port buffers                                0.002      0.001     0.001    0.004
other repair buffers                        0.260      0.051     0.135    0.445
tie cells                                   0.000      0.000     0.000    0.000
block's own cells                           2.522      5.221     0.354    8.097
SRAMs, Liberty models (estimate)            0.346      10.760    0.516    11.622
  2 x fakeram_256x128                       0.315      5.380     0.258    5.953
  2 x fakeram7_256x32                       0.032      5.380     0.258    5.670
SRAMs, specification's assumption                                         11.000
  2 x fakeram_256x128                                                     8.000
  2 x fakeram7_256x32                                                     3.000
SoC figure: own cells and SRAMs as assumed                                19.097
==========================================  =========  ========  =======  ======

Registers: 10117, of which 4 read more internal power with the data side at rest, 0.027 nW in all.

The SoC figure is 19.1 mW: the block's own cells and the SRAMs on the
specification's assumption (2 x 4 mW for fakeram_256x128, 2 x 1.5 mW for
fakeram7_256x32). The SRAMs' own Liberty views give 11.622 mW at the
workload's activity. Those views are typical only (0.7 V, 25 C), so that
figure is an estimate. The two SRAM figures stand for the same power and are
never added. Note that the release figure of 30.7 mW in the integration
notes adds both, so it counts the SRAMs twice.

Cells and area by class
-----------------------

==================================  =====  ==========
Class                               Cells  Area (um2)
==================================  =====  ==========
clock network                       791    121.1
  clock tree buffers                744    108.0
  clock gates and copies            43     12.7
  balance buffers                   4      0.4
registers                           10117  3699.1
combinational logic                 27591  3115.3
hold buffers                        3667   303.9
port buffers                        367    27.2
other repair buffers                2824   229.9
tie cells                           1      0.0
placed standard cells               45358  7496.6
SRAM macros                         4      3511.2
fill and decap cells (not counted)  60431  8512.7
tap and end cells (not counted)     2598   75.8
==================================  =====  ==========

The count of placed standard cells agrees with the release figure of 45,358.
It takes every instance of the routed database except fill and decap cells
(FILLER*, DECAP*), tap and row-end cells (TAPCELL*) and the four SRAM macros.
The tie cell is counted. Areas are those of the masters in the database.

By unit
-------

=================  =====  ==========  =====  =========  =====  =====  =====  =====
Unit               Cells  Area (um2)  Clock  Registers  Logic  Hold   Other  Total
=================  =====  ==========  =====  =========  =====  =====  =====  =====
u_beam_rf          7101   1774.3      0.071  0.036      0.005  0.010  0.055  0.176
u_cmd_rx           645    98.9        0.134  0.001      0.000  0.000  0.002  0.137
u_codebook         1322   106.6       0.001  0.000      0.001  0.003  0.000  0.005
u_corr_store       5183   883.6       0.149  0.006      0.010  0.000  0.062  0.228
u_csr              2441   413.3       0.465  0.004      0.005  0.000  0.018  0.491
u_fetch            3441   572.6       1.114  0.009      0.011  0.003  0.011  1.148
u_group_eval       5574   810.4       0.405  0.116      0.271  0.000  0.027  0.819
u_lane0            6140   864.6       0.349  0.199      0.640  0.002  0.148  1.338
u_lane1            5598   800.6       0.355  0.206      0.602  0.002  0.062  1.227
u_ranker           2224   363.2       0.558  0.078      0.097  0.001  0.028  0.762
u_res_tx           3722   558.9       0.451  0.003      0.014  0.001  0.005  0.474
u_rpt_ingest       107    16.3        0.025  0.000      0.000  0.000  0.000  0.026
u_rpt_table        589    74.4        0.067  0.001      0.010  0.001  0.015  0.093
u_rst_cfg_sync     8      1.4         0.002  0.000      0.000  0.000  0.000  0.002
u_rst_core_sync    19     3.1         0.008  0.000      0.000  0.000  0.000  0.009
u_seq              793    111.0       0.134  0.020      0.025  0.001  0.013  0.194
output ports       244    15.6        0.000  0.000      0.001  0.000  0.003  0.003
shared clock tree  207    27.7        0.963  0.000      0.000  0.000  0.001  0.965
all units          45358  7496.6      5.252  0.680      1.691  0.024  0.449  8.097
=================  =====  ==========  =====  =========  =====  =====  =====  =====

Flops and clock gates keep their unit names in the flat netlist. The other
cells are assigned by these rules:

- A clock-tree cell or gate copy goes to the unit of the flops and SRAMs that
  it clocks. When these belong to more than one unit it goes to "shared clock
  tree".
- Every other cell goes to the unit whose data pins its output cone reaches
  first. The search runs back from the data pins of flops, clock gates and
  SRAMs, one level of cells at a time. A cell reached from two units at the
  same level takes the unit that reached it most often, then the first by
  name. Cells whose cone reaches only output ports go to "output ports".
- A flop's clock-pin power is counted under its own unit's clock column.

The SRAM macros are left out of this table. The ``u_beam_rf`` storage flops
are behind the sixteen word clock gates and the register file is written
rarely on the workload, so the unit with the most area draws only 0.176 mW.

Hold buffers
------------

Hold buffers were inserted in three stages. The placement stage's setup
repair also repaired hold, the clock-tree stage and the global-route stage
each ran a hold repair, and routing and the ECO added none (the ECO found
nothing to repair). We dated each buffer by the first stage netlist that
holds its name. No name left a later netlist.

=====  =========  ==========  =======================  ===================
Stage  New names  Names gone  New and in final layout  Inserted, stage log
=====  =========  ==========  =======================  ===================
place  14         0           14                       14
cts    2507       0           2507                     2507
grt    1146       0           1146                     1163
route  0          0           0                        0
eco    0          0           0                        0
final  0          0           0                        0
=====  =========  ==========  =======================  ===================

The global-route log reports 17 more hold buffers (1,163) than the netlists
show (1,146). They were inserted by the setup repair's hold pass in that
stage and are not in the final layout.

====================================================================================================  =======  ==========  ==========  ========  ========
Path                                                                                                  Buffers  Area (um2)  from place  from cts  from grt
====================================================================================================  =======  ==========  ==========  ========  ========
scan hop, across different gates                                                                      2000     159.8       0           1314      686
functional, through logic to SRAM pin or register D                                                   1018     90.8        14          792       212
functional, register D                                                                                230      19.8        0           144       86
scan hop, gated and ungated                                                                           137      10.7        0           86        51
input port to data pin                                                                                68       6.3         0           62        6
functional, through logic to register D                                                               64       4.9         0           0         64
functional, SRAM pin                                                                                  48       3.8         0           41        7
functional, through logic to SRAM pin                                                                 30       2.4         0           26        4
scan hop, same gate copy, other leaf                                                                  21       1.5         0           15        6
scan input port                                                                                       19       1.6         0           11        8
scan hop, both ungated, other leaf                                                                    18       1.3         0           7         11
scan hop, same leaf net                                                                               5        0.4         0           5         0
functional, through logic to register SE                                                              4        0.3         0           1         3
scan hop, across copies of one gate                                                                   3        0.2         0           3         0
functional, through logic to register D + scan hop, gated and ungated                                 1        0.1         0           0         1
functional, through logic to clock gate SE or register SE + functional, through logic to register SE  1        0.1         0           0         1
all hold buffers                                                                                      3667     303.9       14          2507      1146
====================================================================================================  =======  ==========  ==========  ========  ========

Hold buffers that reach more than one endpoint: 59.

We traced every hold buffer forward through hold, port and repair buffers
to the pins that it drives, and back through the same buffers to the cell or
port that drives the chain. A scan hop ends on a flop's SI pin and starts at
another flop's QN. Its clock group compares the two flops' CLK nets (the
leaf net), then the nearest clock gate above each flop, then the enable net
of those gates, which is common to the copies of one gate. Where a buffer
drives logic, the path is named by the pins that the logic cone reaches.

Scan hops take 2,184 of the 3,667 buffers (59.6 percent, 173.9 um2). Only 26
of them stay inside one clock group (5 on one leaf net, 21 under one gate
copy). The other 2,158 cross groups: 2,000 run between different clock gates,
137 between a gated and an ungated flop, 18 between leaf nets of the ungated
tree and 3 between copies of one gate. Functional paths take 1,396 buffers
and input ports 87 (68 to data pins, 19 to scan inputs).

Method
------

The classes are taken from the instance names and masters: the clock network
is the clock-tree buffers (clkbuf_*), the clock gates (ICG*, with their copies
clone_*), the balance buffers (*_balance_*) and the flops' clock pins. The
script checks this set against the clock network found by tracing from
``clk_core`` and ``clk_cfg`` to the clock pins, and fails when they differ.
The 14 clkgate_enable buffers that the clock-tree stage put on the gates'
enable nets are data-side cells and are counted as repair buffers. The
switching power of a net is counted under the cell that drives it, so the
leaf nets' switching is in the clock-tree buffers.

The sign-off power gives one internal figure per flop. To split off the clock
pins we read the sign-off power script's own inputs in OpenROAD without
changing them (libraries, routed database, SS parasitics, activity
annotation, port constraints) and computed every flop's power. The result
equals the sign-off table for each flop. We then set the toggle rate of every
pin of every flop except CLK to zero (D, SI, SE and QN, 40,442 pins), kept
their duty, and computed again. The flop's internal power in the second run
is its clock pin's share, and the difference is counted under registers.
Four flops read up to 0.03 nW more with the data side at rest, because a few
table entries of the kit are negative. We left these as they are.

What was not measured:

- The SRAM figures rest on typical-only Liberty views or on the
  specification's assumption. Both are estimates.
- Glitch power is not in the activity, which comes from a simulation without
  cell delays.
- Power was computed for the functional workload at SS only. Scan shift and
  the fast corner were not measured.
- The path of a hold buffer comes from the netlist, not from timing. Where a
  buffer drives logic, the endpoint that needed the delay is not known. 59
  buffers reach more than one endpoint, and we name them by every path they
  serve.

``make breakdown BREAKDOWN_FLOW=... BREAKDOWN_SIGNOFF=...`` prints these
tables for another layout. It fails on a missing input file, an instance that
it cannot classify, a line that it cannot parse, or a flop whose power does
not match the sign-off table. ``make breakdown-fails`` shows it refusing a
truncated power table:

.. code-block:: text

   FAIL breakdown: /var/cache/gre-measure/breakdown/fails/power/instances.tsv:69411: 3 fields, expected 6
