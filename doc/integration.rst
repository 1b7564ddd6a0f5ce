Integration notes
=================

These notes are for the SoC integration of the two ``gre`` instances, one for
each carrier. The ports, registers and transfer rules are in the interface
notes. The hand-off views are built by ``make views`` (see the README).
The figures below are those of release 2.1's 1.0 GHz layout (revision B
with the clock structure of the plan's Gate structure): its sign-off
record, ``signoff run --record`` at commit 3f82ba1, which gave SIGNOFF PASS
(28 checks passed, none failed), its own checks and its views.
The 1.2 GHz grade has a section of its own below. Where a figure is older,
the text names its run.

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
   * - Pin layers
     - M4 on the west and east edges, M5 on the south edge. The north edge
       has no pins
   * - Routing inside the block
     - M1 to M7, blocked over the whole block in the LEF abstract. M8 and M9
       are free
   * - Contents
     - 39,518 placed standard cells (fill, decap and tap cells aside) and
       four SRAMs

The report stream is on the west edge, north of the macro band. The command
and result ports are on the east edge. The AXI4-Lite, clock, reset and scan
pins are on the south edge, with the two clock pins at its middle. The tables
below are generated from the routed layout.

.. include:: gre_pins.rst

Three outputs are constant 0: ``res_tdata[31]``, ``cfg_bresp[0]`` and
``cfg_rresp[0]``. Each is driven by a tie cell of its own beside its pin. The
``res_tdata``, ``cfg_bresp`` and ``cfg_rresp`` pins stand together in bit
order, so each constant pin sits between its neighbours in its group.

Orientation
-----------

We recommend R0 or MY for each instance, and never MX or R180. Both R0 and
MY keep the south-edge pins (AXI4-Lite, clocks, resets and scan) facing the
SoC's control and clock source. MX and R180 turn them to the north, away
from that source, and lengthen the clock, reset and AXI4-Lite routes.

MY swaps the west and east edges, so it decides which peer each stream
faces. An instance in R0 takes reports from the west and commands from the
east. An instance in MY takes them the other way round. If the two instances
sit side by side, we suggest placing the scheduler between them, the western
instance in R0 and the eastern one in MY, so that the command and result
ports (198 pins an instance) face it. The CSI report decoder then feeds each
instance from the outside (67 pins an instance). With the decoder between them
instead, the western instance is MY and the eastern one R0.

Mirroring about the Y axis also mirrors what is inside:

- The four SRAMs are mirrored with the block (R0 becomes MY and MY becomes
  R0). The kit's abstracts of both macros allow X and Y symmetry, and a
  mirrored cell keeps its vertical gates. An SRAM that later replaces them
  must allow the mirrored orientation too.
- The M7 straps stay vertical on the same 10.8 um pitch and over the same
  height. They move to x' = 175.176 - x (VDD at 8.376 + 10.8 k um, VSS at
  9.016 + 10.8 k um), and VSS lies east of VDD in each pair instead of
  west. The SoC's horizontal M8 straps cross them at the same heights, so
  the IR-drop assumption below holds unchanged. With MX or R180 the M8
  heights would count from the other edge, and the drop would need a new
  analysis.
- The clock pins swap places, ``clk_core`` then sits east of ``clk_cfg``,
  both still within 2.2 um of the middle of the south edge.

The LEF abstract states ``SYMMETRY Y``, so a placer accepts R0 and MY and
refuses MX and R180.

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
SoC's grid drop comes on top. Release 2.1's sign-off gave 6.7 mV (1.06
percent) on the worst rail, an estimate because the SRAM views
are typical only.

The macros are assumed to draw 4 mW each (fakeram_256x128) and 1.5 mW each
(fakeram7_256x32) at SS.

On the sustained workload (n = 12) the block draws 16.8 mW at SS: 5.8 mW in
its own standard cells and 11.0 mW in the SRAMs on the assumption above
(split by ``make breakdown``). This is the figure for the SoC's power
budget. Of the 5.8 mW, 3.1 mW is the clock network, 1.2 mW of it at the
flops' clock pins and 0.47 mW in the clock gates and their copies, and
0.22 mW is leakage. The SRAMs' own typical-only Liberty views give 11.5 mW
instead of 11.0 mW at the workload's activity, so the block comes to
17.3 mW on that basis. The sign-off command's power figure (28.3 mW) adds
both SRAM figures and counts the SRAMs twice. Glitch
power is left out, because the activity comes from a simulation without
cell delays.

At rest, with both clocks running, the resets done and no traffic on any
port, the block's own cells draw 1.781 mW at SS (``make idle-power``,
from a simulation of the routed netlist). Every clock gate is then closed,
and the rest is the ungated flops' clock pins, the trees above the gates and
leakage. The SRAMs' views charge their clock power whether or not they are
enabled, so their idle figure is left out.

Clocks and port budgets
-----------------------

Both clocks enter on the south edge. ``clk_cfg`` must come from the same PLL
as ``clk_core`` with aligned rising edges. The two clocks are timed as
synchronous and there are no synchronizers between them.

Both trees are built inside the specification's 350 ps and 80 ps of skew in
every mode and corner. In the 1.0 GHz grade ``clk_cfg`` is balanced to
arrive 25 to 50 ps after ``clk_core`` (plan, Gate structure), so that the
wide buses from ``clk_cfg`` into ``clk_core`` need fewer hold buffers; the
SoC sees the difference in the two clocks' insertion delays of the timing
models. Release 2.1's layout measured the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean arrival at the registers (sign-off)
     - Min / mean / max / skew, SRAM clock pins included (own check, flow's
       extraction)
   * - SS
     - ``clk_core``
     - 225.1 ps
     - 211.0 / 243.7 / 260.6 / 49.6 ps
   * - SS
     - ``clk_cfg``
     - 274.0 ps
     - 275.8 / 291.5 / 305.7 / 29.9 ps
   * - FF
     - ``clk_core``
     - 133.5 ps
     - 125.0 / 143.6 / 157.1 / 32.0 ps
   * - FF
     - ``clk_cfg``
     - 164.2 ps
     - 164.2 / 173.7 / 182.9 / 18.7 ps

Sign-off read 29.1 ps of clock slew at the registers at TT. The clock of
every port register arrives within 17.0 ps of its clock's mean. The four
SRAMs' clock pins are included in the own check's figures; two of them are
clocked up to 12.7 ps before the earliest flop, on purpose (plan, Gate
structure).

Every port budget counts from the mean clock arrival at the block's registers
at the same corner (the sign-off column above). The budgets are the
specification's, and the constraints give the handshake output or input of
each stream the same figure. The hold budget of every port in the table
is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - Report stream (``rpt_*``)
     - ``clk_core``
     - 450 ps
     - 450 ps (``rpt_tready``)
   * - Command (``cmd_*``)
     - ``clk_core``
     - 400 ps
     - 400 ps (``cmd_ready``)
   * - Results (``res_*``)
     - ``clk_core``
     - 400 ps (``res_tready``)
     - 400 ps
   * - AXI4-Lite (``cfg_*``)
     - ``clk_cfg``
     - 1100 ps
     - 1100 ps
   * - Scan chains 0 to 14, chain 15
     - ``clk_core``, ``clk_cfg``
     - half the period
     - half the period

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block.
They must be held low with the clocks running for at least:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it discards
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - both report tables (cleared by a 256-cycle sweep after the release),
       the running set, the queued command, any unsent result beats and the
       core's copy of the settings, which returns to the defaults. The
       codebook keeps its contents.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - every register to its reset value, and any AXI4-Lite transaction in
       progress with its response. The core runs on with its last settings.

A core reset discards every accepted command without a complete reply, and a
reply may stop part way, without ``res_tlast``. The scheduler must discard its
outstanding commands and any partial reply with that reset. A ``clk_cfg``
reset discards any AXI4-Lite transaction in progress, and the NoC bridge must
discard it too. After a core reset ``rpt_tready`` and ``cmd_ready`` rise once
the tables are cleared, about 260 cycles after the release.

Software
--------

After a core reset the block runs on its default SINR table and control
settings. Software that uses others writes them again after every core reset.

``CORR_LIMIT`` (interface notes) is in release 1.4's ECO layouts and in
release 2.0 (revision B) and later. Its reset value 0x1FFF cuts no group,
and that is the software's default: the block then scores as release 1.3
does. A scheduler that wants the rule writes its limit, for
example 0x0800 for a squared correlation of 0.5. After a core reset the
core's limit returns to 0x1FFF while the register still reads the written
value, and after a control reset alone the next write to ``CTRL``, a SINR
entry or ``CORR_LIMIT`` sends 0x1FFF to the core unless the limit is written
again. Software that uses a limit therefore writes it after every reset of
either domain, together with its SINR table. Release 1.3 and earlier have
no limit and answer 0x014 with SLVERR.
The codebook keeps its contents over a core reset. It must be loaded with
elements of norm 5525, as the standard codebook of the plan, because the
correlation scaling assumes that norm.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode``
high. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. No chain mixes
clocks. The chains are cut in strips and ordered by clock group (the plan,
Test), and those of release 2.1's layouts are the same in both grades:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Data at ``scan_out``
   * - 0, 2, 4, 7, 9, 12, 14
     - ``clk_core``
     - 634
     - as shifted in
   * - 1, 3, 5, 6, 8, 10, 11, 13
     - ``clk_core``
     - 633
     - inverted
   * - 15
     - ``clk_cfg``
     - 644
     - as shifted in

The ``clk_cfg`` chain holds every ``clk_cfg`` flop, 13 more since the
pair-correlation limit, so it is 10 flops longer than the others.

The scan flops have an inverting output, so a chain can invert the shifted
data. The pattern generator must take this from the netlist, since the
polarity can change with every layout run.

Release 1.4's ECO layouts have other chain lengths (their run record, at
release 1.4's commit). The flow's chain report (``reports/scan_chains.rpt``
in the build folder) gives every chain's length and end flops.

Every clock gate is the kit's ICGx cell with its test enable (SE) on
``scan_en``. While ``scan_en`` is high every gate is open, so every flop
shifts on every edge. In a capture cycle, with ``scan_en`` low, each gate
follows its functional enable, so a capture pattern must load the enable's
source flops like any other state. The gate latches its enables while its
clock is low: ``scan_en`` must settle before the capture edge, with the
setup of a scan flop's SE pin or more. The layout flow times ``scan_en`` to
every SE pin as a ``clk_core`` input with half the core period of input
delay, so at 100 MHz there is ample room. The RTL holds 94 gates, and the
layout copies them into compact groups before the tree, 358 gates and
copies in the 1.0 GHz netlist and 363 in the 1.2 GHz one (plan, Gate
structure); every copy takes its original's enable.

Hand-off views
--------------

``make views`` writes the views to ``build/flow/views``
(``build/flow_1g2/views`` with ``GRADE=1g2``):

- the GDS, with the pin shapes labelled;
- the LEF abstract, which states ``SYMMETRY Y``;
- the final netlist, without filler, decap and tap cells. The layout
  copies clock gates, so the netlist holds more of them than the RTL (358
  against 94 in the 1.0 GHz netlist). Sign-off's equivalence check proved
  it equal to the synthesized netlist;
- a Liberty model for each mode and corner (``gre_func_ss.lib``,
  ``gre_func_ff.lib``, ``gre_shift_ss.lib`` and ``gre_shift_ff.lib``, with
  library names to match). Each is written in a timing session of its own
  with only its corner loaded, from the mode's constraints without port
  drivers, so that the SoC's own drivers apply;
- a SPEF at SS and one at FF. Both come from one extraction, since one set
  of rules serves both corners. It is made as in sign-off, with OpenROAD's
  extractor and the kit's rules and via resistances, so timing the views
  gives the sign-off figures;
- one standalone SDC for each mode and corner (``gre_func_ss.sdc``,
  ``gre_func_ff.sdc``, ``gre_shift_ss.sdc`` and ``gre_shift_ff.sdc``),
  written by ``scripts/views_sdc.tcl`` and read with no other file.

In shift mode ``scan_mode`` bypasses the reset synchronizers, so the shift
models also carry combinational arcs from ``rst_core_n`` and ``rst_cfg_n``
to the ready and valid outputs (``rpt_tready``, ``cmd_ready``,
``res_tvalid``, the AXI4-Lite ready outputs, ``cfg_bvalid`` and
``cfg_rvalid``), and a setup arc from ``rst_core_n`` against ``clk_cfg``.
The functional models have none of these. The scan ports have the same arcs
in both modes.

The standalone SDCs count every port delay from the clock edge at the
block's clock port. Each delay holds the budget above shifted by the clock
arrival at a reference register, which is the register nearest the mean
arrival of that clock's registers. The ``-max`` delays take its late arrival
and the ``-min`` delays its early arrival. Input delays add the arrival and
output delays subtract it. The header of each SDC lists the reference for
each clock. For release 2.1's 1.0 GHz layout they are the same in both
modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean
     - Early
     - Late
     - Reference register
   * - SS
     - ``clk_core``
     - 225.14 ps
     - 205.47 ps
     - 244.81 ps
     - ``u_lane1/prod_im_q[1][2]$_DFF_P_``
   * - SS
     - ``clk_cfg``
     - 274.02 ps
     - 254.30 ps
     - 292.67 ps
     - ``u_csr/sinr_q[69]$_DFF_P_``
   * - FF
     - ``clk_core``
     - 133.51 ps
     - 123.23 ps
     - 143.80 ps
     - ``u_beam_rf/g_slice[27].g_word[2].storage_q[2]$_DFF_P_``
   * - FF
     - ``clk_cfg``
     - 164.19 ps
     - 153.19 ps
     - 175.25 ps
     - ``u_csr/cb_data_q[206]$_DFF_P_``

At SS, for example, the report stream's inputs get ``-max`` 694.81 ps
(450 + 244.81) and ``-min`` 205.47 ps, and ``rpt_tready`` gets ``-max``
205.19 ps (450 - 244.81) and ``-min`` -205.47 ps.

The SoC applies the same budgets to each of the two instances. Because the
budgets count from the mean arrival, the SoC's own launching and capturing
registers must see the clock at the block's mean insertion delay. The CSI
decoder and scheduler trees are built to the same figure.

The Liberty models' clock-to-output arcs carry no OCV derate, while their
setup and hold arcs include the 5 percent derate of the block's
constraints. The SoC must therefore apply its own 5 percent cell derate to
the ``gre`` instance. It must also time the block with propagated clocks.
With ideal clocks OpenSTA takes the models' clock-tree path tables as the
latency of every port register, and on an early version of the views it
read report-stream input hold at FF about 40 ps optimistic (51.7 ps against
10.2 ps).

In shift mode, OpenSTA with the kit's clock-gate Liberty as shipped passes
no rising clock edge through a clock gate whose SE is held at 1. That left
7,031 of the 10,121 register clock pins without a clock on release 1.0's
layout. The read-back reads a run-time copy of the sequential
libraries without that arc's condition (``scripts/views_kit.tcl``), and an
SoC flow that times shift mode in OpenSTA needs the same.

``make views-check`` reads every view back as the SoC will, each in a fresh
session with the kit's files and the views alone. On release 2.1's views
(the recorded layout, commit 3f82ba1) every part passed:

- the LEF's 419 pins equal the routed DEF's in name, direction, layer, edge
  and rectangle;
- the netlist, SPEF and standalone SDC, timed alone, give sign-off's worst
  slacks within 0.1 ps in both modes at SS and FF (table below);
- each Liberty model, instantiated in a wrapper with the SoC's derate and
  propagated clocks, meets the budget of every port group, with at least
  7.7 ps of slack (AXI4-Lite input hold at FF, functional model);
- the GDS has the LEF's outline, the four SRAMs as empty cells, and a label
  on a pin shape for each of the 419 pins.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, views / sign-off
     - Hold WNS, views / sign-off
   * - func, SS
     - 18.86 / 18.9 ps
     - 23.70 / 23.7 ps
   * - func, FF
     - 292.36 / 292.4 ps
     - 7.56 / 7.6 ps
   * - shift, SS
     - 4,602.27 / 4,602.3 ps
     - 23.70 / 23.7 ps
   * - shift, FF
     - 4,792.36 / 4,792.4 ps
     - 7.56 / 7.6 ps

The 1.2 GHz grade
-----------------

The 1.2 GHz grade (plan, Speed grade 1.2 GHz) fits the same slot: the same
die, the same 419 pins in the same places and layers, the same macro places
and the same M7 supply straps (``make check-grades`` compares the two LEFs
and the macros). Its views come from ``make views GRADE=1g2`` in
``build/flow_1g2/views``, under the same file and library names. The
figures below are from release 2.1's layout of the grade and its sign-off
record (commit 02a0540).

- ``clk_core`` runs at 0.8333 ns and ``clk_cfg`` at 1.6667 ns (600 MHz),
  from the same PLL with aligned rising edges. Scan shift stays at 100 MHz.
- The port budgets are the same figures in ps as at 1.0 GHz, so the block
  keeps less of each cycle (383 ps after the report stream's input delay).
- Mean clock arrival at the registers (sign-off): ``clk_core`` 246.7 ps at
  SS and 148.6 ps at FF, ``clk_cfg`` 251.3 and 150.7 ps, so ``clk_cfg``
  follows ``clk_core`` by 0 to 25 ps as in release 2.0. Own check, SRAM
  clock pins included: ``clk_core`` 244.4 / 263.5 / 293.3 ps (min / mean /
  max) and 48.9 ps of skew at SS, 143.4 / 157.2 / 182.4 ps and 39.0 ps at
  FF; ``clk_cfg`` 6.9 ps of skew at SS and 7.3 ps at FF. The clock of
  every port register arrives within 15.7 ps of its clock's mean.
- The SRAM power assumption scales with the clock: 4.8 mW per
  fakeram_256x128 and 1.8 mW per fakeram7_256x32, 13.2 mW for the four.
- On the sustained workload the block draws 20.3 mW at SS: 7.1 mW in its
  own cells and 13.2 mW in the SRAMs as assumed (``make breakdown
  GRADE=1g2``). Of the 7.1 mW, 3.7 mW is the clock network, 0.53 mW of it
  in the clock gates and their copies, and 0.24 mW is leakage. At rest the
  own cells draw 2.103 mW.
- Static IR drop: 7.99 mV (1.27 percent) on the worst rail with the same
  feed points, an estimate as at 1.0 GHz.
- The netlist holds 363 clock gates: the layout copies every gate with more
  than 64 flops or a spread over 25 um into compact groups before the tree
  (plan, Gate structure), and the tree builder copies none.
- ``make views-check GRADE=1g2`` passed: the netlist, SPEF and standalone
  SDC give sign-off's worst slacks within 0.1 ps (setup 18.1 ps at SS and
  201.5 ps at FF, hold 24.0 ps at SS and 4.0 ps at FF, in func; shift
  4,666.9 and 4,818.9 ps of setup), and every Liberty model meets every
  port group's budget, with at least 4.2 ps of slack (AXI4-Lite input
  hold at FF, functional model).

What the views do not model
---------------------------

- The SRAM views are typical only, so SRAM timing, power and IR drop are
  estimates.
- DRC was sampled by the sign-off command, on 47 of the die's 234 windows
  in release 2.1's sign-off of each grade.
- There is no device-level LVS, because ASAP7 has no LVS deck. The metal and
  vias were traced to the cell pins. The SRAMs are black boxes to DRC and LVS.
- The kit has no antenna rules, so antennas were not checked.
