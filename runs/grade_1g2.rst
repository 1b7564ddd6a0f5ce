The 1.2 GHz grade
=================

This record follows the 1.2 GHz grade of ``gre`` from the release 1.2 layout
timed at the new clock to the layout that was signed off. The grade has the
same RTL, outline, pins and macro places as the 1.0 GHz grade (plan, Speed
grade 1.2 GHz). Every layout run is the flow at eight threads with
``GRADE=1g2``, from synthesis or from the first stage whose inputs changed.

Limits
------

``signoff/gre_1g2.limits.toml`` is the 1.0 GHz limits file with four values
changed, and ``signoff validate`` reads both it and ``signoff/gre_1g2.toml``
without complaint::

  $ diff signoff/gre.limits.toml signoff/gre_1g2.limits.toml
  14,15c14,15
  < macro_mw.fakeram_256x128 = 4.0
  < macro_mw.fakeram7_256x32 = 1.5
  ---
  > macro_mw.fakeram_256x128 = 4.8
  > macro_mw.fakeram7_256x32 = 1.8
  21c21
  < period_ns = 1.0
  ---
  > period_ns = 0.8333                 # 1.2 GHz grade
  27c27
  < period_ns = 2.0
  ---
  > period_ns = 1.6667                 # 600 MHz, half of clk_core, aligned edges

What breaks at 1.2 GHz
----------------------

We timed release 1.2's routed layout, unchanged, against the grade's
constraints (``signoff run signoff/gre_1g2.toml --only slack,sdc,clocks`` on
a copy of that layout, then ``make path-classes GRADE=1g2`` on its
parasitics). Hold at FF does not move, since the clocks keep their ratio and
the hold uncertainty is absolute: no endpoint fails at FF. Setup at SS
fails on 982 of 20,933 endpoints:

======================  =====  =========  =========  ==============================================
Class                   Count  Worst ps   Total ps   Worst path
======================  =====  =========  =========  ==============================================
evaluator scaling       78     -146.5     -9,036.6   ``sinr_c2_q`` to ``scaled_c_q``
lane product            365    -146.1     -33,292.9  ``d_re_q`` to ``prod_re_q``
log2 and score          5      -145.1     -430.2     ``u_log2_c/rate`` to ``out_score``
sequencer               30     -139.1     -1,181.4   ``pair_a_q`` to ``lane_delta``
gate enables            43     -125.3     -3,424.8   ranker entry to its entry gate's enable
ranker compare          273    -119.6     -22,060.0  ``entry`` to ``g_pass.loser``
register-file read      117    -116.8     -7,692.0   ``element_pair_q`` to ``operand_c_q``
correlation store read  39     -99.3      -2,539.0   ``corr_addr_bc`` to the evaluator's ``corr_bc_q``
SRAM pins               29     -89.2      -1,173.5   fetch's ``set_ue_q`` to a report-table address
fetch control           1      -44.6      -44.6      ``read_k_q`` to ``reading_q``
ports                   1      -9.5       -9.5       ``u_rpt_ingest/ready_q`` to ``rpt_tready``
correlation store       1      -0.1       -0.1       lane 0's ``out_valid`` to a store entry
crossings, ``scan_en``  0
all                     982    -146.5     -80,884.6
======================  =====  =========  =========  ==============================================

The classes miss by much the same amount, 90 to 147 ps against the 166.7 ps
taken from the period. Release 1.2's recovery stage had raised every path's
cells to the highest threshold voltage that kept 10 ps of slack at 1.0 GHz,
so the layout is balanced at that period, and its cells are 91 percent RVT
with 0.74 percent SLVT. No class stands out as a structural limit, and the
register-file read, which the plan budgets as wire-bound, misses by less
than the arithmetic.

Fix by class
~~~~~~~~~~~~

We chose the fixes before the first layout:

- Lane products, evaluator scaling, log2, sequencer, ranker, gate enables,
  correlation store and fetch: threshold voltage and sizing. Synthesis works
  to 833.3 ps, and the repair stages and the recovery stage to the grade's
  constraints, with SLVT allowed up to its limit.
- Register-file read: threshold voltage and sizing, with the file, its slice
  fences and the lanes placed as in the 1.0 GHz grade. The read stays one
  cycle.
- SRAM pins and the port: the same, since their paths end in a macro pin or
  a port budget and have no logic to move.
- RTL: no change, unless a report showed that the above could not reach.
  None did, so there is no RTL change and no review of one.

Synthesis at 833.3 ps gave 36,396 cells (1.0 GHz grade: 35,140), 9,349.6 um2
with the macros (9,235.4), 14,549 LVT, 21,724 RVT and 119 SLVT cells, and
+52.0 ps of setup slack with ideal clocks and no wires.

Layout runs
-----------

========  ================================================  ==========  ===========  ============  ==========
Run       Change                                            Setup SS    Hold FF      Skew SS       Result
========  ================================================  ==========  ===========  ============  ==========
r1        first layout, 1.0 GHz settings                    +8.6 flow   +7.4 flow    not measured  pins moved
r2        pins from the frozen pin placement                +7.5 flow   +7.2 flow    66.6 ps       16 open inputs
t1        restitch fix, a buffer ahead of early gates       +6.6 flow   +6.2 flow    64.9 ps       skew over aim
t2        the same, earliest branch first, measured delay   +8.1 flow   +7.2 flow    66.9 ps       skew over aim
r3        large gates copied into groups of 64 flops        +9.1 flow   +7.0 flow    46.8 ps       signed off
========  ================================================  ==========  ===========  ============  ==========

Skew is ``clk_core`` at SS after routing, by the project's own check.

r1: pins
~~~~~~~~

The first layout met timing in the flow's view, but the pin placer follows
the netlist and put 329 of the 419 pins elsewhere than in the 1.0 GHz grade.
Both grades now place their pins from ``flow/gre_pins.tcl``, written from
the release 1.2 layout by ``make pin-placement``. The 1.0 GHz layout is the
same shape for shape (every DEF line equal but the pins' ``FIXED`` status).

r2: open inputs after the restitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on r2 passed slack, clocks, electrical, DRC and LVS, and failed
structure, equivalence, the RTL match, the gate simulation and the power::

  fail undriven: 16 undriven nets and pins not listed under [[allow]] what = "undriven":
    _44432_.A, _45329_.B1, _45335_.B1, _45467_.A2, _45467_.A3 and 11 more
  fail registers: 46 of 10117 registers' next states differ from the synthesised netlist

The placement stage's timing repair had moved functional loads of each
chain's last flop behind the chain's ``scan_out`` tap buffer (the adder
``_44432_`` read ``scan_out_feed_4``). The restitch after the tree deletes
the old tap and its net, and with them those loads' connections. The
1.2 GHz repair is more aggressive, so it was first seen here. The restitch
now moves every load of the old tap's output back to the tap's input net
before deleting it. The 1.0 GHz placement and tree came out identical, and
no later 1.2 GHz layout has an open input.

r2 to r3: clock skew
~~~~~~~~~~~~~~~~~~~~

r2's tree had 66.6 ps of ``clk_core`` skew at SS after routing, inside the
80 ps limit but over the 60 ps aim. The earliest flops were the lanes'
(215 to 229 ps), each behind one gate with 460 flops and 32 leaf buffers
that the tree builder had left uncopied, and the latest were the flops of
five uncopied register-file word gates (254 to 282 ps). The leaf-buffer
split had twinned seven buffers on those nets.

- t1 and t2 put a buffer ahead of the clock pin of each gate whose flops all
  arrived early in the tree's placement estimate. The estimate spread fell
  from 73.8 to 57.3 and 56.7 ps, but after routing the skew was 64.9 and
  66.9 ps: the lanes spread over 40 ps within their own branch, so delaying
  them made them the latest flops, and the correlation store's branch came
  out 15 ps earlier routed than estimated. The step was taken out.
- r3 copies every gate with more than 64 flops before the tree, one copy
  for each group of about 64 flops, cut by halving across the longer side
  (``cts_gate_group_size``, 64 in this grade and 0 in the 1.0 GHz grade).
  25 gates became 134 (lanes 8 copies each, word gates 4 each, the
  correlation store 25), and the builder then built compact branches. The
  tree's estimate read 42.5 ps, no leaf buffer needed a twin, and the routed
  skew is 46.8 ps at SS and 33.5 ps at FF, with at most 246.6 ps of insertion.

The recovery margin
~~~~~~~~~~~~~~~~~~~

In r1, r2 and r3 the detailed routes never lowered the worst setup slack
below the recovery stage's estimate (0.0, +6.6 and +7.8 ps). The recovery's
own new routes after its hold repair took it 14.8 to 15.8 ps down, which the
stage mends by restoring 0, 11 and 6 cells to their first threshold voltage
(in r1 sizing repair followed). The 1.0 GHz grade's figures are +5.0 and
-20.6 ps. The grade keeps the 1.0 GHz margin of 10 ps.

Routing overflow
~~~~~~~~~~~~~~~~

Global routing in r3 ends with 86 gcell edges (97 after the recovery's new
routes) one track over the capacity less its 25 percent adjustment, every one
with free tracks (``GRT-9010``), the tightest area at 99 to 102 percent of
what detailed routing can fill, all of it along the lanes' east edge
(x = 136 to 140 um). The 1.0 GHz grade's flow has the same pattern with 36
and 59 edges. Detailed routing then ends with 0 violations in both grades.
Three tries did not clear it:

- More rounds of the global router stop at the same point, because it ends
  once every edge over the adjusted capacity has free tracks.
- Lane fences at 50 percent density in place of 60 moved the crowding to
  their new east edge and raised it to 141 edges.
- An adjustment of 20 percent in place of 25 on M2, M4 and M6 from global
  routing on (run t7, placement unchanged) left 32 edges after global
  routing and 38 after the recovery's, and a new tightest area by the
  south edge's pins at 104 percent of what detailed routing can fill
  (0.2 percent of the die above 100 percent). Detailed routing again had no
  violation. The change was taken back.

So the grade starts detailed routing with this residual overflow, as the
1.0 GHz grade always has, and the aim of starting it with none is not met.
The best figure is r3's: 86 edges after global routing and 97 after the
recovery's, each one track over, none short of real tracks.

A tree without the builder's copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder copies the 202 gates that r3 hands it (134 group copies and
68 smaller gates) again, to 1,018, and every copy is clocked in every cycle:
1.405 mW on the workload, against 0.290 mW for the 345 gates and copies of
the 1.0 GHz grade. One run (t6) built r3's tree without the builder's
copies. It kept 202 gates, but ``clk_core`` came out with 69.4 ps of skew at
SS and 61.7 ps at FF after routing, and setup with +3.9 ps in the flow's
view, so the copies stay. The power is listed as a weakness.

Scan chains and hold
--------------------

The chains are restitched by clock group after the tree, and hold is
repaired after it, as in the 1.0 GHz grade: 16 chains of 631 and 632 flops.
The timed scan capture (``check-scan-capture``) loads every chain of r3's
routed netlist at 100 MHz with the SDF at SS and at FF, captures once and
unloads: 10,072 bits compared, 32 unknown in the reference (report-table
read data), 0 mismatches and 0 timing-check violations at both corners;
clock to ``scan_out`` 0.338 to 0.468 ns at SS and 0.172 to 0.232 ns at FF.

Hold buffers of r3 by the path they serve (``make breakdown GRADE=1g2``),
against the 1.0 GHz grade's 677:

=====================================================  =======  ==========
Path                                                   Buffers  Area (um2)
=====================================================  =======  ==========
functional, SRAM pin                                   334      25.4
functional, register D                                 179      16.4
functional, through logic to SRAM pin                  145      14.2
scan hop, across different gates                       120      7.0
scan hop, across copies of one gate                    24       1.5
scan hop from logic                                    15       0.9
input port to data pin                                 14       1.0
functional, through logic to register D                11       0.9
scan hop, same leaf net                                9        0.5
scan hop, gated and ungated                            7        0.4
other (SE pins, scan inputs, shared)                   14       0.9
all hold buffers                                       872      69.2
=====================================================  =======  ==========

787 of them come from the tree stage's repair, 74 from global routing's, 8
from the recovery's and 3 from placement's. The SRAM pins take more than at
1.0 GHz (479 with those through logic, against 324), against the 50 ps of
hold that the typical-only view asks at every input; we did not trace why
this grade's tree needs more of them.

Sign-off
--------

``signoff run signoff/gre_1g2.toml -j 8 --record`` on r3 (commit 29ef201),
15 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gre_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==================  ==================
Figure                            1.0 GHz grade       1.2 GHz grade
================================  ==================  ==================
setup at SS, hold at FF           +20.2, +4.8 ps      +16.7, +6.3 ps
clock skew, slew at TT            48.2, 30.1 ps       42.4, 39.6 ps
mean clk_core arrival at SS       231.7 ps            200.3 ps
IR drop                           6.7 mV, 1.06 %      8.0 mV, 1.27 %
placed cells, cell area           39,705, 7,039 um2   43,396, 7,435 um2
wire length                       315,574 um          318,012 um
cycles per set                    392                 392
================================  ==================  ==================

The own checks passed on r3: SLVT 2.26 percent (981 of 43,396 cells, 557 of
them clock gates), clocks within 350 ps and 80 ps in both modes and corners,
the register-file net 28.55 um, scan shift and capture, and no control
output unknown after reset. The views read back (``make views-check
GRADE=1g2``), and ``make check-grades`` found the same size, pins and macro
places as the 1.0 GHz grade's.

Power by class
--------------

``make breakdown`` and ``make idle-power`` on each grade's sign-off run, own
cells in mW; each grade at its own clock, on the same workload.

========================  ===============  ===============  ==========  ==========
Class                     Workload 1.0     Workload 1.2     Rest 1.0    Rest 1.2
========================  ===============  ===============  ==========  ==========
clock network             2.737            4.927            1.376       3.305
  clock tree buffers      1.228            2.031            0.816       1.934
  clock gates and copies  0.290            1.405            0.237       0.984
  register clock pins     1.215            1.487            0.319       0.383
registers                 0.800            0.934            0.060       0.080
combinational logic       1.693            2.096            0.048       0.069
other repair buffers      0.281            0.410            0.009       0.027
block's own cells         5.516            8.376            1.494       3.481
  of it leakage           0.182            0.340            0.189       0.346
SRAMs as specified        11.000           13.200
SoC figure                16.516           21.576
========================  ===============  ===============  ==========  ==========

At the same layout the dynamic part would rise with the clock by a fifth,
to about 6.6 mW. The rest is the grade's clock tree: the gate copies above
(1.4 mW against 0.3) and tree buffers for 134 more gated nets (2.0 mW
against 1.2). Leakage nearly doubles with 557 SLVT clock gates and the
LVT cells that repair chose at the shorter period.

At rest (``make idle-power GRADE=1g2``, both clocks at the grade's rate, no
traffic) the own cells draw 3.481 mW against 1.494 mW: every gate is closed,
and the rest is the tree above the gates (1.934 mW), the 1,018 gates and
copies themselves (0.984 mW), the ungated flops' clock pins (0.383 mW) and
leakage. The first idle run of this grade had taken the 1.0 GHz clock from
the testbench; the testbench and the power run now take the grade's period,
and the 1.0 GHz grade's figure came out the same (1.494 mW).
