Baseline 1.1: power by class and unit, idle power
=================================================

This record is the starting point of release 1.2, which gates the clocks of
the control, fetch, result, ranker, command, sequencer and report-table
units. The runs are on release 1.1's layout and sign-off run (the seventh
sign-off, commit da92c8e, rebuilt byte for byte from b230d26):

- ``make breakdown`` on that layout and sign-off run. It printed the tables
  of the seventh sign-off's record again, figure for figure.
- ``make idle-power`` on the same layout (commit 5768f8a), described below.

Workload power by class
-----------------------

The block's own cells draw 7.768 mW on the sustained workload (SS, 0.63 V,
100 C, the sign-off's activity at n = 12). The clock network takes 5.270 mW,
and 3.347 mW of that is the internal power at the 10,117 flops' clock pins.

==========================  =========  ========  =======  ======
Class                       Switching  Internal  Leakage  Total
==========================  =========  ========  =======  ======
clock network               1.146      4.086     0.037    5.270
  clock tree buffers        1.141      0.699     0.026    1.865
  clock gates and copies    0.005      0.038     0.012    0.054
  balance buffers           0.001      0.003     0.000    0.004
  register clock pins       0.000      3.347     0.000    3.347
registers                   0.249      0.361     0.056    0.666
combinational logic         0.862      0.628     0.053    1.542
hold buffers                0.001      0.001     0.000    0.002
port buffers                0.002      0.000     0.000    0.003
other repair buffers        0.235      0.038     0.012    0.285
block's own cells           2.495      5.115     0.159    7.768
==========================  =========  ========  =======  ======

Workload power by unit
----------------------

The unit rules are those of the 1.0 baseline: a tree cell goes to the unit
whose flops it clocks, or to the shared tree.

=================  =====  ==========  =====  =========  =====  =====  =====
Unit               Cells  Area (um2)  Clock  Registers  Logic  Other  Total
=================  =====  ==========  =====  =========  =====  =====  =====
u_beam_rf          5287   1622.7      0.136  0.036      0.005  0.012  0.188
u_cmd_rx           734    98.1        0.143  0.001      0.000  0.000  0.144
u_codebook         547    36.0        0.001  0.000      0.000  0.001  0.002
u_corr_store       5171   879.5       0.144  0.006      0.009  0.043  0.202
u_csr              2423   405.8       0.450  0.003      0.004  0.003  0.460
u_fetch            3446   571.4       1.153  0.010      0.014  0.002  1.179
u_group_eval       5506   806.5       0.412  0.116      0.254  0.013  0.796
u_lane0            6182   875.5       0.355  0.193      0.590  0.138  1.276
u_lane1            5491   789.7       0.358  0.198      0.540  0.043  1.140
u_ranker           2207   362.1       0.577  0.076      0.075  0.014  0.743
u_res_tx           3734   560.1       0.451  0.003      0.014  0.002  0.470
u_rpt_ingest       73     13.0        0.025  0.000      0.000  0.000  0.026
u_rpt_table        545    71.3        0.067  0.001      0.013  0.007  0.088
u_seq              761    108.3       0.120  0.022      0.022  0.007  0.171
shared clock tree  193    25.2        0.869  0.000      0.000  0.000  0.870
all units          42568  7243.7      5.270  0.666      1.542  0.290  7.768
=================  =====  ==========  =====  =========  =====  =====  =====

The reset synchronizers (0.010 mW) and the output ports (0.002 mW) are left
out of the unit rows, and the hold column (0.002 mW) is folded into
"Other". The seven units to be gated draw 2.961 mW in their clock column:
``u_fetch`` 1.153, ``u_ranker`` 0.577, ``u_res_tx`` 0.451, ``u_csr`` 0.450,
``u_cmd_rx`` 0.143, ``u_seq`` 0.120 and ``u_rpt_table`` 0.067 mW. Their
logic draws almost nothing, so the flops' clock pins and their leaf buffers
are nearly all of it. The release's target for these clocks is at most half,
1.48 mW.

Idle power
----------

Idle means both clocks running at their functional rates, both resets done,
and no report, command, result or register traffic (valids low,
``res_tready`` high, ``scan_en`` and ``scan_mode`` low). The activity source
is a simulation of the routed netlist itself (``tests/idle_tb.sv`` on the
kit's cell models in the four-state simulator): every chain is first
loaded with random bits, so that no register without a reset stays unknown,
then both resets are applied for 16 core cycles, and after 1,000 settling
cycles a VCD of 2,000 core cycles is written. The power run reads it in
place of the workload activity on the sign-off's own libraries, layout and
SS parasitics, and fails if any pin is left without activity or a clock runs
at the wrong rate (``make idle-power-fails`` shows both).

All 198,976 pins were annotated. No register and no net outside the clock
network changes in the window, so the block has no free-running counter, and
every clock gate is closed. 350 nets stay unknown: the SRAM models' read data
(320 nets), which the model leaves unknown while the chip enable is low, and
30 cells in its cone.

==========================  =========  ========  =======  ======
Class                       Switching  Internal  Leakage  Total
==========================  =========  ========  =======  ======
clock network               0.876      3.221     0.040    4.137
  clock tree buffers        0.875      0.527     0.028    1.431
  clock gates and copies    0.000      0.035     0.012    0.046
  register clock pins       0.000      2.655     0.000    2.655
registers                   0.000      0.000     0.059    0.059
combinational logic         0.000      0.000     0.080    0.080
other cells                 0.001      0.000     0.013    0.014
block's own cells           0.876      3.221     0.192    4.289
==========================  =========  ========  =======  ======

At rest the block draws 4.289 mW, 55 percent of its workload power, because
3,086 flops sit on free-running branches: ``u_fetch`` (989), ``u_csr``
(631), ``u_ranker`` (608), ``u_res_tx`` (488), ``u_cmd_rx`` (146), ``u_seq``
(112), ``u_rpt_table`` (71), ``u_rpt_ingest`` (27), the reset synchronizers
(13) and one codebook flop. By unit the idle figure is ``u_fetch`` 1.208,
the shared tree 0.866, ``u_ranker`` 0.625, ``u_res_tx`` 0.494 and ``u_csr``
0.460 mW; every other unit is under 0.16 mW.

Not measured or not judged:

- The SRAMs' Liberty models charge their internal power on every clock
  edge whether or not the macro is enabled, so their idle figure (11.276 mW)
  equals the workload's and is certainly too high. It is left out of the
  block's figure.
- Only SS at 0.63 V and 100 C, as the sign-off's power corner. Leakage, the
  part of idle power that depends most on the corner, is several times
  higher at FF.
- One random start state (seed 1). Leaving the registers unknown instead read
  3.795 mW, because an unknown clock-pin state reads as duty 0 in the flops'
  power tables.
- The simulation has no delays, so glitches are not seen, though nothing
  outside the clocks toggles here.
