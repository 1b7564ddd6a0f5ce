Clock structure
===============

Release 2.1 takes the copying of clock gates away from the tree builder and
plans the gate structure in the tree stage (plan, gate structure). Every
trial below ran the tree stage, and most of them global routing too, from
release 2.0's placement database of its grade, which the new flow
reproduces unchanged, with the settings of its row. The figures come from
``make clock-structure`` on the trial's stage: the late arrival at every
``clk_core`` sink with the constraints' derates, SRAM clock pins included,
on the stage's own parasitic estimate, one corner a session. The clock power
estimate is the instance power of the tree buffers and gates at SS with the
clocks at their rate and every other input at the timer's default activity.
It serves only to compare trees; the power on the workload and at rest comes
from the sign-off runs below. Hold buffers are those that the tree stage and
the global-route stage inserted, overflow is the gcell edges over the
adjusted capacity after global routing, and setup is the flow's worst at SS
after global routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Grade
     - Change
     - Skew after the tree, SS / FF (ps)
     - Skew after global routing, SS / FF (ps)
     - Insertion at most, SS (ps)
     - Gates and copies
     - Tree buffers
     - Hold buffers, tree + global routing
     - Clock power estimate (mW)
     - Overflow (edges)
     - Setup at global routing (ps)
     - Result
   * - release 2.0
     - 1.0
     - builder copies (revision B)
     - 61.1 / 48.0
     - 67.0 / 55.2
     - 306.9
     - 325
     - 713
     - 799 + 145
     - 3.95
     - 30
     - +20.2
     - reference; routed 58.8 / 46.6 ps
   * - release 2.0
     - 1.2
     - 64-flop groups, builder copies (revision B)
     - 54.4 / 47.4
     - 71.6 / 61.9
     - 279.6
     - 1,016
     - 159
     - 798 + 143
     - 6.01
     - 289
     - +13.1
     - reference; routed 58.2 / 50.6 ps
   * - a
     - 1.2
     - release 2.0 groups (64 flops), no builder copies
     - 37.8 / 29.3
     - -
     - 272.8
     - 204
     - 804
     - 615
     - 5.09
     - -
     - -
     - without the builder's copies: 37.8 ps, against 54.4 ps with them
   * - b
     - 1.0
     - 64-flop groups, no builder copies
     - 38.1 / 30.9
     - 44.8 / 37.7
     - 278.5
     - 204
     - 799
     - 567 + 92
     - 3.94
     - 36
     - +19.8
     - 38.1 ps; overflow 36 edges, over release 2.0's 30
   * - c
     - 1.0
     - 64-flop groups, builder copies
     - 43.5 / 37.3
     - -
     - 260.5
     - 992
     - 119
     - 797
     - 4.75
     - -
     - -
     - 992 gates and copies, 43.5 ps
   * - d
     - 1.0
     - 128-flop groups, no builder copies
     - 53.1 / 42.0
     - -
     - 318.4
     - 139
     - 823
     - 547
     - 3.75
     - -
     - -
     - 53.1 ps: groups too large
   * - e
     - 1.0
     - 32-flop groups, no builder copies
     - 43.8 / 34.1
     - -
     - 280.6
     - 349
     - 811
     - 608
     - 4.50
     - -
     - -
     - 43.8 ps
   * - f
     - 1.0
     - 48-flop groups, no builder copies
     - 48.4 / 31.9
     - -
     - 270.8
     - 258
     - 806
     - 656
     - 4.05
     - -
     - -
     - 48.4 ps
   * - g
     - 1.2
     - 32-flop groups, no builder copies
     - 81.7 / 65.4
     - -
     - 307.6
     - 349
     - 793
     - 751
     - 5.43
     - -
     - -
     - 81.7 ps: the lanes' copies up to 75 ps apart
   * - h
     - 1.0
     - b with a 40 um span bound
     - 43.0 / 27.5
     - 51.3 / 34.6
     - 302.1
     - 281
     - 830
     - 618 + 59
     - 4.26
     - 31
     - +14.2
     - 51.3 ps after global routing
   * - i
     - 1.0
     - b with a 25 um span bound
     - 34.0 / 27.0
     - 34.3 / 27.0
     - 276.6
     - 358
     - 758
     - 670 + 51
     - 4.59
     - 26
     - +26.0
     - 34.3 ps after global routing; 721 hold buffers
   * - j
     - 1.2
     - a with a 40 um span bound
     - 33.5 / 23.6
     - 47.1 / 32.5
     - 300.3
     - 304
     - 747
     - 606 + 51
     - 5.34
     - 117
     - +12.9
     - 47.1 ps after global routing
   * - k
     - 1.2
     - a with a 25 um span bound
     - 32.7 / 30.2
     - 38.5 / 32.7
     - 284.4
     - 363
     - 734
     - 755 + 50
     - 5.32
     - 262
     - +3.1
     - 38.5 ps; setup +3.1 ps at global routing
   * - l
     - 1.0
     - i with clk_cfg 25 ps later
     - 34.1 / 27.5
     - 42.2 / 33.8
     - 288.7
     - 358
     - 760
     - 455 + 232
     - 4.57
     - 20
     - +19.8
     - 687 hold buffers
   * - m
     - 1.0
     - b with clk_cfg 25 ps later
     - 37.0 / 30.4
     - 49.4 / 40.0
     - 283.5
     - 204
     - 800
     - 461 + 127
     - 3.94
     - 36
     - +22.6
     - overflow 36 edges
   * - n
     - 1.2
     - k with clk_cfg 25 ps later
     - 32.9 / 29.0
     - 40.0 / 35.9
     - 287.9
     - 363
     - 735
     - 617 + 60
     - 5.31
     - 336
     - -37.4
     - setup -37.4 ps on a report-table SRAM address path
   * - o
     - 1.2
     - a with clk_cfg 25 ps later
     - 36.4 / 28.7
     - 45.7 / 39.1
     - 284.8
     - 204
     - 805
     - 565 + 54
     - 5.10
     - 133
     - +9.0
     - setup +9.0 ps at global routing
   * - p
     - 1.0
     - l with SRAM clocks two levels up
     - 44.1 / 29.9
     - 49.6 / 33.7
     - 278.1
     - 358
     - 764
     - 269 + 32
     - 4.57
     - 15
     - +17.9
     - 301 hold buffers; SRAMs 27 ps before the earliest flop
   * - q
     - 1.0
     - i with SRAM clocks two levels up
     - 44.8 / 30.1
     - 50.7 / 35.1
     - 277.5
     - 358
     - 762
     - 544 + 38
     - 4.60
     - 25
     - +14.4
     - 582 hold buffers
   * - r
     - 1.2
     - j with SRAM clocks two levels up
     - 66.1 / 37.6
     - 77.1 / 46.9
     - 315.5
     - 304
     - 751
     - 519 + 89
     - 5.36
     - 109
     - +10.7
     - 77.1 ps: SRAMs 40 ps early
   * - release 2.1
     - 1.0
     - release 2.1 settings (nearest group), the layouts of commit 0f1bd87
     - 43.9 / 28.2
     - 53.0 / 36.7
     - 278.6
     - 358
     - 726
     - 371 + 41
     - 4.48
     - 16
     - +13.6
     - released; routed 49.6 / 32.0 ps (1.0 GHz), 48.9 / 39.0 ps (1.2 GHz)
   * - release 2.1
     - 1.2
     - release 2.1 settings (nearest group), the layouts of commit 0f1bd87
     - 51.1 / 38.1
     - 57.2 / 43.3
     - 316.9
     - 363
     - 746
     - 713 + 47
     - 5.33
     - 49
     - +12.8
     - released; routed 49.6 / 32.0 ps (1.0 GHz), 48.9 / 39.0 ps (1.2 GHz)
   * - s
     - 1.2
     - k with SRAM clocks two levels up
     - 63.5 / 43.2
     - 78.7 / 48.1
     - 289.7
     - 363
     - 738
     - 525 + 46
     - 5.33
     - 39
     - +11.5
     - 78.7 ps: SRAMs 35 ps early
   * - t
     - 1.0
     - p with the SRAM lead bounded to 10 ps
     - 38.6 / 24.5
     - 44.4 / 27.9
     - 277.8
     - 358
     - 764
     - 280 + 32
     - 4.58
     - 27
     - +9.5
     - taken for the 1.0 GHz grade (first layouts)
   * - u
     - 1.0
     - q with the SRAM lead bounded to 10 ps
     - 38.8 / 24.9
     - 43.9 / 30.4
     - 277.6
     - 358
     - 762
     - 494 + 30
     - 4.58
     - 42
     - +17.8
     - overflow 42 edges; 524 hold buffers
   * - v
     - 1.2
     - s with the SRAM lead bounded to 0 ps
     - 33.3 / 28.5
     - 41.1 / 34.8
     - 286.5
     - 363
     - 738
     - 709 + 41
     - 5.32
     - 159
     - +14.7
     - taken for the 1.2 GHz grade (first layouts)
   * - w
     - 1.2
     - s with the SRAM lead bounded to 10 ps
     - 45.2 / 29.6
     - 54.4 / 36.1
     - 284.9
     - 363
     - 738
     - 611 + 47
     - 5.32
     - 216
     - +11.2
     - 54.4 ps after global routing
   * - x1
     - 1.0
     - release settings, gates barred from ICGx4, ICGx5 and SLVT
     - 72.9 / 50.4
     - 95.2 / 67.6
     - 289.1
     - 358
     - 842
     - 446 + 147
     - 4.64
     - 59
     - +27.2
     - 95.2 ps after global routing; stopped
   * - x2
     - 1.0
     - x1 with ICGx3 barred too
     - 42.8 / 30.3
     - 54.0 / 38.3
     - 312.3
     - 358
     - 974
     - 571 + 82
     - 4.90
     - 54
     - +17.1
     - 54.0 ps after global routing, 248 more tree buffers; stopped
   * - x3
     - 1.2
     - release settings with x1 bar
     - 64.8 / 44.9
     - 77.9 / 53.1
     - 315.5
     - 363
     - 896
     - 597 + 117
     - 5.76
     - 143
     - +12.1
     - 77.9 ps after global routing; stopped
   * - y1
     - 1.0
     - release settings without the span bound
     - 64.6 / 38.5
     - 77.9 / 49.3
     - 298.9
     - 204
     - 789
     - 409 + 97
     - 3.88
     - 25
     - +15.8
     - 77.9 ps after global routing; stopped
   * - y2
     - 1.0
     - release settings with a 40 um span bound
     - 56.3 / 45.1
     - 71.5 / 49.3
     - 291.7
     - 281
     - 768
     - 517 + 69
     - 4.27
     - 32
     - +22.0
     - 71.5 ps after global routing; stopped
   * - y3
     - 1.0
     - release settings with 16 flops as the least group
     - 48.5 / 32.8
     - 67.9 / 49.0
     - 290.4
     - 289
     - 788
     - 381 + 82
     - 4.34
     - 26
     - +16.3
     - 67.9 ps after global routing; stopped

What the trials showed:

- Without the builder's copies (a, b) the tree came out with 38 ps of skew
  in both grades, against 61 and 54 ps in release 2.0. Release 1.3's one
  tree without them (run records, the 1.2 GHz grade, t6) had 69.4 ps after
  routing, on another netlist and placement. The builder's copies (c) made
  992 gates and copies and 43.5 ps.
- The count bound is best at 64 flops (b against d, e, f and g). Copies of
  32 flops left the lanes' copies up to 75 ps apart in the 1.2 GHz grade.
- A span bound of 25 um (i, k) took the skew after global routing to 34 and
  39 ps. It cuts the scattered groups. In b the set-command gate's third
  group held 51 flops over 130 by 71 um, clocked at 255 to 266 ps at SS
  against a mean of 251 ps at the command receiver's flops that launch into
  them. On the 1.0 GHz grade's final layout the set-command flops have a
  mean of 240 ps against the receiver's 238 ps (release 2.0: 270 against
  247 ps).
- The hold buffers that remain after that fall into three groups, by their
  endpoints in the trials' netlists: the SRAM inputs (about 200 to 300, on
  the codebook's write data from ``u_csr`` above all), the input ports of the
  command receiver, the settings and the report stream (about 180, against
  the ports' 0 ps hold budget, so they follow how late those flops are
  clocked against the mean), and scan hops.
- A ``clk_cfg`` 25 to 50 ps after ``clk_core`` (l, m) took about 100 to
  200 hold buffers off the crossings after the tree in the 1.0 GHz grade,
  but global routing's repair gave much of it back (l: 455 + 232). In the
  1.2 GHz grade's one trial with it (n) a report-table SRAM address path,
  not a crossing, missed setup by 37 ps at global routing.
- SRAMs clocked two tree levels above their leaf (p to s) took the SRAM
  inputs' hold buffers from about 200 to about 40, but came up to 40 ps
  before the earliest flop and widened the skew to 78 ps in the 1.2 GHz
  grade. Bounding the lead over the earliest flop (t to w) keeps the skew.

Trial t became the 1.0 GHz grade's settings and trial v the 1.2 GHz grade's.
The full flow reproduces both exactly (27 and 159 edges of overflow, 312 and
750 hold buffers after global routing).

A review of the plan's section (review rows W1 to W6) found that a lane's
gate, which belongs to the lane's fenced region, kept its first group of
flops, in the register file, and was legalized back into the lane, 46 and
36 um from them. The gate now keeps the group nearest to it (commit
0f1bd87). That moved the copies and changed the trees, which the builder
does not balance to the same figure from one run to the next:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core`` skew, SS / FF (own check)
     - ``clk_cfg`` skew, SS / FF
     - Overflow after global routing (edges)
     - Hold buffers
     - Lane gates from their flops
   * - t and v, first group kept (1.0 / 1.2 GHz)
     - 41.0 / 25.4, 31.6 / 28.5 ps
     - 10.4 / 7.4, 7.3 / 7.1 ps
     - 27, 159
     - 329, 769
     - 36 to 46 um
   * - Nearest group kept, release 2.1 (1.0 / 1.2 GHz)
     - 49.6 / 32.0, 48.9 / 39.0 ps
     - 29.9 / 18.7, 6.8 / 7.4 ps
     - 16, 49
     - 448, 777
     - under 0.5 um

The release keeps the rule that places each gate with its flops, since
both layouts keep every limit and the figures between them move by what one
tree differs from the next. The first layouts' figures come from ``make
clock-structure`` on their final stage, which reads the flow's extracted
parasitics and equals the own clocks check on the same layout (release 2.0:
58.8 and 46.6 ps both ways).

Three attempts at the 1.0 GHz grade's clock power
--------------------------------------------------

The 1.0 GHz grade's target is own-cell power on the workload and at rest
no higher than release 2.0's (5.443 and 1.502 mW). Trial t's first full
layout drew 5.905 mW on the workload by sign-off's power check (``signoff
run --only power``): tree buffers 1.449 mW and gates and copies 0.534 mW,
against 1.265 and 0.274 mW in release 2.0, with the rest about equal. The
buffers above the gates, which run in every cycle, drew 1.028 mW against
0.815 mW, and most gates came out as SLVT ICGx3 to ICGx5, against ICGx2 and
ICGx3 in LVT before.

- Gate cells barred from the builder (x1, ``cts_gate_dont_use`` with
  ICGx4, ICGx5 and SLVT; x2, ICGx3 too): the builder added 116 and 248
  tree buffers to drive the same nets, the tree buffers' estimate rose more
  than the gates' fell, and the skew after global routing came to 95.2 and
  54.0 ps. Stopped at global routing.
- Fewer copies (y1, no span bound, 204 gates and copies; y2, a 40 um span
  bound, 281; y3, 16 flops as the least group, 289): the estimate of y1 came
  to release 2.0's, but with the SRAM taps and the ``clk_cfg`` offset the
  skew after global routing was 77.9, 71.5 and 67.9 ps. Stopped at global
  routing.
- The structure itself (t, and the release layout): skew and hold met,
  power over. Its figures on the release layout are below.

The target stays open for the 1.0 GHz grade: the skew and hold targets
need the copies that cost the power, and the builder, which sizes the gates
and builds the tree above them, gives no lever that keeps both.

Release 2.1 against releases 1.3 and 2.0
----------------------------------------

The release 2.1 layouts are those of the recorded sign-off runs (``signoff
run --record``: the 1.0 GHz grade at commit 3f82ba1, the 1.2 GHz grade's
layout built at commit 0f1bd87 and recorded at 02a0540). Cells, area and
power by class come from ``make breakdown`` and ``make idle-power`` on each
layout's sign-off run (own cells, mW; workload at SS, rest with both clocks
running and no traffic), gates and tree buffers from the breakdown's
classes, insertion and skew from ``check-clocks`` (``clk_core``, SS / FF),
overflow from global routing (after the recovery stage in brackets), and
timing by path class from ``make path-classes`` on each run's own
parasitics, func mode. Release 1.3's 1.2 GHz tree buffers were not
recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, 2.0
     - 1.0 GHz, 2.1
     - 1.2 GHz, 1.3
     - 1.2 GHz, 2.0
     - 1.2 GHz, 2.1
   * - Gates and copies
     - 345
     - 325
     - 358
     - 1,018
     - 1,016
     - 363
   * - Tree buffers
     - 684
     - 709
     - 721
     - not recorded
     - 156
     - 742
   * - Clock power on the workload: tree buffers, gates and copies,
       register clock pins
     - 1.228, 0.290, 1.215
     - 1.261, 0.274, 1.217
     - 1.383, 0.468, 1.219
     - 2.031, 1.405, 1.487
     - 2.040, 1.463, 1.479
     - 1.640, 0.530, 1.476
   * - Clock power at rest: tree buffers, gates and copies, register clock
       pins
     - 0.816, 0.237, 0.319
     - 0.839, 0.224, 0.318
     - 1.023, 0.314, 0.318
     - 1.934, 0.984, 0.383
     - 1.951, 1.035, 0.383
     - 1.233, 0.332, 0.383
   * - Own cells, workload and rest
     - 5.516, 1.494
     - 5.443, 1.502
     - 5.792, 1.781
     - 8.376, 3.481
     - 8.436, 3.528
     - 7.079, 2.103
   * - Insertion at most, SS; skew SS / FF (ps)
     - 278.0; 48.9 / 43.5
     - 285.0; 58.8 / 46.6
     - 260.6; 49.6 / 32.0
     - 246.6; 46.8 / 33.5
     - 257.5; 58.2 / 50.6
     - 293.3; 48.9 / 39.0
   * - Hold buffers; least hold at FF (ps)
     - 677; +4.8
     - 951; +2.2
     - 455; +7.6
     - 872; +6.3
     - 957; +5.3
     - 777; +4.0
   * - Setup at SS, worst (class)
     - +20.2 (evaluator scaling)
     - +19.1 (evaluator scaling)
     - +18.9 (lane product)
     - +16.7 (sequencer)
     - +16.5 (lane product)
     - +18.1 (evaluator scaling)
   * - Setup: lane product, sequencer, log2 and score, ranker compare
     - +20.6, +27.6, +21.6, +47.1
     - +21.9, +26.2, +26.9, +36.8
     - +18.9, +27.8, +29.0, +38.8
     - +19.5, +16.7, +20.4, +27.1
     - +16.5, +21.6, +22.6, +26.8
     - +20.4, +18.8, +25.2, +26.6
   * - Global-route overflow, edges
     - 36 (59)
     - 30 (26)
     - 16 (34)
     - 86 (97)
     - 289 (345)
     - 49 (56)
   * - Cells placed, cell area (um2)
     - 39,705, 7,039.2
     - 39,518, 7,054.8
     - 38,935, 7,025.7
     - 43,396, 7,435.5
     - 43,581, 7,452.4
     - 42,286, 7,297.2

The 1.2 GHz grade loses 653 gates and copies and 1.3 mW of clock power on
the workload, and 1.4 mW of its own cells' power at rest, and its tree
buffers rise from 156 to 742, since every copy now drives its own leaf
buffers. The 1.0 GHz grade's trees change little in count, but its gates
grew: the builder sized most of them as SLVT ICGx3 to ICGx5, against
ICGx2 and ICGx3 in LVT before, and the tree above them, which runs in every
cycle, drives their larger clock pins. Its clock network draws 0.32 mW
more on the workload and 0.28 mW more at rest than release 2.0's, and the
grade's power target stays open (Three attempts, above).

Both grades' layouts pass every own check (``make own-checks``: SLVT 1.11
and 1.21 percent, register-file net 28.59 and 33.90 um, scan shift through
all 16 chains, timed scan capture of 10,146 bits with 0 mismatches at SS
and FF, reset unknowns, clocks), the views check and the slot check
against release 1.3.

Hold at the 1.0 GHz grade
-------------------------

The first release layout of the 1.0 GHz grade, with the ECO stage's 6 ps
hold margin, read +3.1 ps at FF in sign-off (``signoff run --only slack``)
on ``cfg_wdata[6]``, where the flow read 7.2 ps, against the release's
+4 ps. The grade's ECO margin became 9 ps (plan, Hold margin): the ECO
changed 10 cells and rerouted 20 nets, and sign-off read +7.6 ps of hold and
+18.9 ps of setup. Nothing else in the layout moved.
