Atitlan-GRE plan
================

Atitlan-GRE scores groups of two and three UEs for co-scheduling on one
100 MHz carrier of a 64T64R radio. It keeps the latest wideband Type I CSI
report of 256 UEs, takes candidate sets of n UEs from the MAC scheduler,
correlates the candidates' beams, rates every pair and every triple, and
returns the best eight groups of each set. The SoC carries two instances.

The block is one flat level ``gre`` in ASAP7 at 1.0 GHz, with a second speed
grade at 1.2 GHz (Speed grade 1.2 GHz below), and with four SRAM
macros and about 50,000 placed standard cells. Ports, registers and
result formats are in the interface notes. This document is the
specification behind them: units, number formats, schedule, memories,
resets, modes, floorplan and clocking.

Data flow
---------

A set moves through the block from west to east.

#. The report ingest writes one 32-bit entry per UE into the fill half of the
   ping-pong report table.
#. The command receiver takes a two-beat command and holds one more command
   while a set runs.
#. The fetch unit reads each candidate's entry from the active table, maps CQI
   to SINR, reads the beam at address ``i1`` from both codebook SRAMs and
   writes the 256 bits into word k of the beam register file. Candidates are
   fetched in list order, one per cycle.
#. The sequencer issues pairs in column order to the two correlation lanes,
   alternately.
#. Each lane reads element pair p of both beams per cycle, for p = 0 to 7,
   applies the co-phase term and accumulates the 32-port inner product. It
   then squares and scales it and writes the squared correlation to the
   correlation store.
#. The group evaluator scores one group per cycle, column by column, as soon
   as the column's correlations are stored.
#. The ranker keeps the best eight groups of the set.
#. The result transmitter sends the eight beats.

Number formats
--------------

Every narrowing truncates (rounds towards minus infinity). There is no
rounding anywhere in the block.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Beam element I, Q
     - signed 8 bit
     - -128 to 127
   * - SINR
     - unsigned Q8.8
     - 0 to 255.996
   * - Squared correlation
     - unsigned Q1.12, 13 bits
     - 0 to 8191/4096, saturated
   * - Member factor
     - unsigned Q1.12
     - 0 to 1.0 (0 to 4096)
   * - Member rate
     - unsigned Q4.10, 14 bits
     - 0 to 8.0 (0 to 8192)
   * - Group score
     - unsigned Q6.10, 16 bits
     - 0 to 24.0 (0 to 24576)

Beams and the standard codebook
-------------------------------

A beam is 16 complex elements of one polarization. Element e (0 to 15) of beam
word w sits in bits 16e+15 to 16e, with I in the low byte and Q in the high
byte. Elements 0 to 7 are held in the low codebook SRAM, elements 8 to 15 in
the high one, at address ``i1``. The second polarization is not stored: it is
the first one times the UE's co-phase term phi = j^i2.

The block accepts any codebook, but the scaling of the correlation assumes
that every element has I^2 + Q^2 = 5525 exactly. The standard codebook meets
this. It is the 4 x 4 port DFT codebook with fourfold oversampling in both
dimensions, quantized to the 16 lattice points of norm 5525 nearest to the
phases k x 22.5 + 11.25 degrees:

- P0 = (73, 14), P1 = (62, 41), P2 = (41, 62), P3 = (14, 73), and
  P(t+4) = (-Q, I) of P(t), a turn of 90 degrees;
- beam ``i1`` = 16 l2 + l1 (l1, l2 = 0 to 15), element e = 4 n2 + n1
  (n1, n2 = 0 to 3), holds P(t) with t = (l1 n1 + l2 n2) mod 16.

The common rotation of 11.25 degrees cancels in every correlation. Software
that loads full-scale beams of amplitude 127 gets larger values and
saturates the correlation, so the driver loads the standard codebook, or any
codebook of the same element norm.

Correlation lane
----------------

For the pair (a, c) with a < c, let delta = (i2[c] - i2[a]) mod 4, so that
q = conj(phi_a) phi_c = j^delta. The lane forms, for each element e,
d_e = c_e + q c_e by sign and swap:

.. list-table::
   :header-rows: 1

   * - delta
     - d_e (I, Q)
   * - 0
     - (2 cI, 2 cQ)
   * - 1
     - (cI - cQ, cQ + cI)
   * - 2
     - (0, 0)
   * - 3
     - (cI + cQ, cQ - cI)

It then accumulates the exact inner product over the 16 elements,

- SR = sum over e of (aI dI + aQ dQ),
- SI = sum over e of (aI dQ - aQ dI),

which is the 32-port inner product of the two UEs' dual-polarized beams.
SR and SI fit in 22 signed bits. The squared magnitude X = SR^2 + SI^2 is
scaled to the 32-port norm by a constant:

- corr = 8191 if X >= 2^36,
- otherwise corr = min(8191, floor(X x 9005 / 2^36)).

With elements of norm 5525 the 32-port norm of a beam is 2 x 16 x 5525 =
176,800, and the product of two such norms is 31,258,240,000. The factor
9005 / 2^36 is that product's reciprocal times 4096, rounded up, so two UEs
on the same beam give exactly 4096 (1.0) with equal i2, 2048 (0.5) with i2
one apart and 0 with i2 two apart. The scaled value overshoots the exact
ratio by less than 0.002 percent. A candidate whose entry has never been
written has an all-zero beam in the register file, so it correlates to 0 with
every partner.

Group evaluator
---------------

Candidate k has the SINR s_k = SINR table[cqi_k] if its entry is valid and 0
otherwise. For each member m of a group, with the other members p:

#. f_m = max(0, 4096 - sum of corr(m, p)), the member factor in Q1.12;
#. x_m = floor(s_m x f_m / 4096), Q8.8;
#. y = x_m + 256, a 17-bit value, the Q8.8 form of 1 + x_m;
#. L = position of the leading one of y (8 to 16), e = L - 8;
#. i = bits L-1 down to L-5 of y, the five bits below the leading one;
#. rate_m = 1024 e + FRAC[i], Q4.10.

The group score is the sum of its members' rates. FRAC[i] =
floor(1024 log2(1 + i/32)):

.. list-table::
   :header-rows: 0

   * - i 0 to 7
     - 0, 45, 89, 132, 174, 214, 253, 292
   * - i 8 to 15
     - 329, 366, 401, 436, 470, 503, 536, 567
   * - i 16 to 23
     - 599, 629, 659, 688, 717, 745, 773, 800
   * - i 24 to 31
     - 826, 852, 878, 903, 928, 953, 977, 1000

The largest member rate is 8192 (x = 0xFFFF gives y = 0x100FF), so the
largest score is 3 x 8192 = 24576 (24.0), inside Q6.10. Rank does not weight
the score.

Groups are evaluated, and numbered from 0, in this order: for c = 1 to n-1,
first the pairs (a, c) for a = 0 to c-1, then the triples (a, b, c) for
0 <= a < b < c, with a as the major and b as the minor key. For n = 4 the
order is (0,1), (0,2), (1,2), (0,1,2), (0,3), (1,3), (2,3), (0,1,3), (0,2,3),
(1,2,3). A set of n candidates has n(n-1)/2 pairs and n(n-1)(n-2)/6 triples:
286 groups at n = 12, 680 at n = 16, so the index has 10 bits.

Ranker
------

The ranker keeps the best eight groups of the set. Group A is better than
group B if its score is higher, or if the scores are equal and A's index is
lower. The reply lists the eight in that order.

We build it (``gre_ranker``) as a linear sorting network: a chain of eight
compare-exchange cells (``DEPTH`` = 8), each with its own register stage. It
is the insertion sorting network folded in time. Cell k holds one entry
(``entry_q[k]``) and compares it with the group arriving from cell k-1 in
every cycle. It keeps the better of the two and passes the other on to cell
k+1 through ``pass_q[k]``, one cycle later. Cell 0 takes the evaluator's
output registers, and cell 7 drops the group it loses. The network is thus
eight compare-exchange stages deep, with one compare-exchange per stage in
each cycle. After the last group has passed, cell k holds the (k+1)-th best
group of the set.

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - Key
     - ``{score, ~index}``, 26 bits: the 16-bit Q6.10 score above the
       complement of the 10-bit group index (function ``better``)
   * - Compare
     - the arriving group is taken (``take``) if its key is strictly greater
       than the held key, or if the cell is empty (``entry_valid_q[k]`` low)
   * - Entry
     - ``group_t``, 39 bits: score 16, index 10, triple 1, and the positions
       ``pos_a``, ``pos_b``, ``pos_c`` of 4 bits each
   * - Passed on
     - the loser, registered in ``pass_q[k]``, valid only if the cell already
       held an entry (``pass_valid_q[k]``)
   * - Registers
     - 8 x 39 entry bits, 7 x 39 pass bits, 15 valid bits, the 7-bit
       ``flush_q`` and ``rank_valid``: 608 flops, all in the routed netlist
       of the sixth sign-off (commit f2c447f)
   * - Reset
     - ``rst_n`` or ``set_start`` clears the valid bits, ``flush_q`` and
       ``rank_valid``. The entries and pass registers are not reset.

The complemented index makes the lower index the larger key when two scores
are equal, so the comparator itself gives a tie to the lower group index,
whatever the order of arrival. No two groups of a set have the same index,
so two keys are never equal. The evaluator delivers groups in index order,
so an arriving group never displaces a held group of the same score.

Throughput. Each cell makes one compare-exchange per cycle against a single
held entry and hands at most one group per cycle to a register. It
therefore takes a new group in every cycle, whatever the data and however
many groups the set has. The sequencer issues at most one group per cycle
and the evaluator keeps that rate, so the ranker has no ready signal and
never stalls the evaluator. The ranker adds only its flush to the time of
a set, however the evaluator spaces the groups. The arriving group loads
only the comparator and select of its own cell, where an insertion into a
shift register would broadcast it to all eight entries.

Timing. The logic between two registers is one compare-exchange: the 26-bit
comparison, its AND with the valid bits into ``take``, and ``take`` driving
the 2:1 select of the 39 bits of ``pass_q[k]`` and the load of the 39 bits of
``entry_q[k]``, 78 loads. Every cell has this depth, and it does not grow
with ``DEPTH`` or N, because a longer chain adds cycles, not logic per cycle.
Cell 0 starts from the evaluator's output flops and the outputs
``rank_*`` come straight from ``entry_q``, so no path crosses two cells. At
SS the period less 30 ps of uncertainty, clock-to-output, setup and the
5 percent derate leaves about 830 ps for one compare-exchange (see Budgets).
A 26-bit comparison is about five levels of logic as a tree. Synthesis had
slack to spare and built it as a ripple chain of about fifteen gates, and
the sixth sign-off (commit f2c447f) still timed the worst ranker endpoint at
+146 ps at SS, in cell 6. The worst path of the block in that run had
+39.0 ps, in a lane (run records, worst paths).

The last group of a set reaches cell 7 seven cycles after it enters cell 0,
and the entries are final at the end of that cycle. ``flush_q`` counts these
cycles from ``in_valid`` and ``in_last``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - s
     - The sequencer issues the last group (``grp_valid``, ``grp_last``)
   * - s + 6 = t
     - The group reaches the ranker (``out_valid``, ``out_last`` of
       ``gre_group_eval``, ``STAGES`` = 6)
   * - t + 7
     - It reaches cell 7. The eight entries are final at the end of the cycle
   * - t + 8
     - ``rank_valid``. The result transmitter loads its buffer if it is empty
       (``rank_load``)
   * - t + 10
     - First result beat, ``res_tvalid``

The first result beat therefore leaves 10 ``clk_core`` cycles after the last
group enters the ranker, and 16 after the sequencer issues it. If the output
buffer still holds the previous reply, ``rank_valid`` waits for it.

Schedule and throughput
-----------------------

The sequencer's schedule is fixed by n and never stalls inside a set. The
lanes take eight cycles per pair and run two pairs at a time, so the pairs of
a set take 8 ceil(n(n-1)/4) lane cycles. Column c of correlations holds the
pairs (a, c). The evaluator starts column c once every pair up to column c is
stored, and takes c + c(c-1)/2 cycles for it.

.. list-table::
   :header-rows: 1

   * - n
     - pairs
     - triples
     - lane cycles
     - evaluator cycles
     - planned cycles per set
   * - 12
     - 66
     - 220
     - 264
     - 286
     - about 400
   * - 16
     - 120
     - 560
     - 480
     - 680
     - about 800

At n = 12 the lanes finish column 11 at about cycle 273 after the set
starts. The evaluator is the bottleneck from column 10 on: it ends column 10
at about cycle 293 and column 11 (66 groups) at 359. With its six-cycle
latency and the ranker's eight-cycle flush, the eight results are final 373
cycles after the set starts. The fetch (n + 3 cycles) and the handover to the
output buffer come on top. The result
beats leave from the output buffer while the next set runs. The limit is
600 cycles per set at n = 12 in a sustained run with ``res_tready`` high.
Sets are not overlapped inside the engine.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_rpt_table/u_sram0``, ``u_sram1``
     - fakeram7_256x32
     - 8.36 x 42.0
     - One entry per UE: bits 7:0 i1, 9:8 i2, 11:10 rank, 15:12 cqi,
       16 valid, 31:17 zero
   * - ``u_codebook/u_sram_lo``, ``u_sram_hi``
     - fakeram_256x128
     - 16.72 x 84.0
     - Beam elements 0 to 7 and 8 to 15 at address i1

All four are single-port, clocked by ``clk_core`` and behind wrappers. A read
returns data in the cycle after it, and the data is captured only then. The
kit's behavioural model returns X after a cycle with chip enable low and ORs a
write into the old word, so the testbench uses a corrected model that
replaces the word. The Liberty views are typical only. The constraints derate
them by 40 percent late at SS and 22 percent early at FF, because the kit's
cells are 1.32 to 1.45 times slower at SS than at TT. Figures that depend on
them are estimates.

Report table epochs
~~~~~~~~~~~~~~~~~~~

One SRAM is the fill table, the other the active table. Reports are written
to the fill table. A closing beat (``rpt_tlast`` with ``SWAP_ON_TLAST``) sets
a swap request. The swap waits until no fetch is in progress, then exchanges
the two roles. A copy sweep then reads the new active table, address 0 to
255, and writes each entry to the same address of the new fill table, reading
only in cycles when the fetch does not. The ingest is closed from the closing
beat to the end of the sweep, so the new fill table starts the next epoch
holding every UE's latest report. After a core reset both tables are cleared
to zero (invalid) in 256 cycles, and table 0 is active.

Codebook loading
~~~~~~~~~~~~~~~~

Software writes ``CB_INDEX`` and ``CB_DATA0`` to ``CB_DATA7``. The write of
``CB_DATA7`` starts a request to the core domain carrying all 256 bits. The
core writes both SRAMs in the same cycle, in a cycle when no set is being
fetched, and then acknowledges. A beam is therefore never half old and half
new, for any candidate of any set. The codebook keeps its contents over a core
reset.

Register file
-------------

The file holds N beams of 256 bits in flip-flops, with one 256-bit write port
and four 32-bit read ports. Read port 2l reads beam a and port 2l+1 beam c
for lane l, both at element pair p. A port returns bits 32p+31 to 32p of the
word, elements 2p and 2p+1. Every port bit j therefore selects among the
8N storage bits at position j mod 32 of every element pair of every word.

The file is built as 32 bit slices. Slice j holds those 8N storage flops and
the four port multiplexers for bit j. The read path runs from the registered
port address to the lane operand flop in exactly one cycle. There is no
multicycle path. The address flops sit in the sequencer: one word address per
port and one element-pair address shared by the four ports, since both beams
of both lanes are read at the same pair. Each slice first selects the pair
within every word, then each port selects its word, with both selects decoded
inside the slice. The operand flops (32 bits of beam a and 32 of beam c for
each lane) belong to the lanes, but the floorplan places bit j of all four
inside slice j, so that every net from a storage flop to an operand flop stays
inside its slice. The co-phase term is applied in the next stage, inside the
lane. Writes are whole words, one clock gate per word.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period func
     - Period shift
     - Setup / hold uncertainty
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 30 ps / 8 ps
   * - ``clk_cfg``
     - 2.0 ns
     - 10 ns
     - 60 ps / 8 ps

The two clocks come from one PLL with aligned rising edges and are timed as
synchronous clocks, with no synchronizer between them. A level that crosses
from ``clk_cfg`` to ``clk_core`` lasts at least two core cycles. Every
transfer between the domains is a four-phase handshake: the request is a
level held until the acknowledge, the data is held stable with it, and the
acknowledge falls after the request. Both sides return to idle when either
domain is reset.

The core works from its own copy of the settings (``CTRL`` and the SINR table),
loaded through that handshake. A ``clk_cfg`` reset alone therefore leaves the
core running on its last settings.

The sign-off modes are ``func`` (``scan_en`` = ``scan_mode`` = 0) and
``shift`` (both 1, both clocks at 100 MHz, reset synchronizers bypassed by
``scan_mode``).

Clock gating
~~~~~~~~~~~~

Every register group that holds its value in most cycles sits behind a clock
gate. A group is a set of flops that load under one condition. Its gate is a
``gre_clock_gate`` instance written in the RTL, with the group's load
condition as enable and ``scan_en`` as test enable, and the flops behind it
load on every edge that the gate passes. We write the gates in the RTL rather
than let synthesis infer them for three reasons:

- the gate count follows the data flow. Synthesis would give every distinct
  enable a gate, the narrow ones too, and the tree builder then copies each
  gate it finds. In the RTL, a group narrower than 8 bits stays on the free
  clock, and per-entry arrays get one gate per entry.
- the enable's timing is visible. A gate's clock arrives one or two tree
  levels ahead of its flops' (up to about 60 ps at SS), so its enable has
  less than the period. We take enables from flops through at most a few
  gates, and leave a group free where the only exact enable is a deep
  compare.
- the test enable is on ``scan_en`` by construction, as for the register
  file's word gates since the first release, and the equivalence check pairs
  the same gates in RTL and netlist.

During reset every enable is forced on (``| ~rst_n``), so the synchronous
reset reaches gated flops. Registers without a reset value therefore load
their data input during reset instead of holding. No output depends on them
until they are written after reset, and the bench and the reset check show
the ports unchanged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Gates
     - Left on the free clock
   * - ``u_csr`` (``clk_cfg``)
     - 631
     - 616
     - 28
     - AXI4-Lite state machines and ``CTRL``, each under 8 bits
   * - ``u_fetch``
     - 989
     - 959
     - 20
     - handshake, read counter and stage valids, under 8 bits
   * - ``u_res_tx``
     - 488
     - 480
     - 3
     - beat count and valids, under 8 bits
   * - ``u_ranker``
     - 608
     - 585
     - 15
     - valid bits and the flush count, which shift in every cycle
   * - ``u_cmd_rx``
     - 146
     - 141
     - 2
     - beat state and error flag, under 8 bits
   * - ``u_seq``
     - 112
     - 26
     - 1
     - group issue registers, which load in about three of four busy cycles
       behind a 7-bit compare, and counters that move every cycle
   * - ``u_rpt_table``
     - 71
     - 64
     - 4
     - sweep and epoch state, under 8 bits

The correlation store, the lanes and the evaluator keep the gates they had.
The store's gate opens only in the cycles that write a pair (duty 0.068 on
the workload). A gate for each block of eight store entries was tried: the
blocks' clocks fell to about 0.005 of the cycles, but the tree builder copied
the fifteen gates 99 more times, each copy clocked in every cycle, and the
store's clock power rose from 0.144 to 0.240 mW (run records, clock gating).
With the register file's 16 word gates, the RTL holds 93 gates (94 since
revision B). The layout copies a gate into groups of nearby flops (Gate
structure), and every copy takes the same enable.

A few enables deserve note:

- Each ranker entry loads when the arriving group beats it, so its gate's
  enable is the 26-bit compare itself, against the rule above. The compare is
  the entry's load condition either way, and the entry gates keep the widest
  setup margin of any enable we checked (run records, clock gating).
- The settings gate in ``u_fetch`` opens for the one cycle that takes a
  settings request: request high, not yet acknowledged, core open and no
  fetch running. It takes the request from a ``clk_cfg`` flop, so that
  synchronous crossing ends at a gate and is timed in one core cycle.
- The write and read request registers of ``u_csr`` load in the idle cycle
  that takes a request, so their gates see ``cfg_awvalid``, ``cfg_wvalid``
  and ``cfg_arvalid``. The read-data gate sees ``cfg_arvalid`` and the result
  beat's gate ``res_tready``, each through one or two gates.

A gate's clock arrives ahead of its flops' by the depth of the branch below
it. The routed layout shows 20 to 80 ps for a gate with one level of
buffers or none, about 130 ps for a register-file word gate, whose branch
spans the file, and 165 ps for the correlation store's gate with its 1,567
flops (eighth sign-off, ``make clock-gates``). An enable therefore has the period less that lead, the gate's
setup of 40 to 55 ps at SS and the uncertainty. Sign-off times every enable
pin against the gate's own clock, and the slew at every gate output falls
under its electrical checks.

Gate structure
~~~~~~~~~~~~~~

Which gates are copied, into groups of how many flops and where, is decided
by the layout flow before the tree is built, by one rule for both grades. Up
to release 2.0 the tree builder made the copies. Its copies follow the
placement, so every new netlist got a different tree. In release 2.0 the
1.0 GHz tree left the fetch unit's set-command gate whole, its 154 flops were
clocked about 35 ps after the command receiver's flops that launch into them,
and 203 hold buffers went onto that one path. The 1.2 GHz tree copied the 204
gates and copies it was given into 1,016, each clocked in every cycle, and
the clock network drew 5.0 of the own cells' 8.4 mW.

The tree stage finds the gates by their cell and their flops by the gate's
output net, and then:

- copies a gate that has more than 64 flops, or whose flops spread more than
  25 um along either side of their bounding box. A group over 64 flops is cut
  across the longer side of its box into as many groups as the count needs,
  in proportion (154 flops become 51 and 103, then 51, 51 and 52). A group
  within the count but over the span is halved the same way, unless it has
  8 flops or fewer.
- places each copy, with the gate's clock, enable and test enable, at the
  centre of its group's box. The gate itself keeps the group nearest to it,
  because a lane's gate belongs to the lane's fenced region and would be
  legalized back into it, up to 50 um from a group in the register file.
  Copies join no region, so the copies of register-file groups are legalized
  onto the file's edge.
- lets the tree builder copy no gate. The builder builds the branch below
  each gate and copy, sizes the gates for their load, and balances the
  branches against one another and against the ungated flops.
- gives each SRAM a clock buffer of its own on the tree net two levels above
  the leaf of the nearest ungated flop, or one level where two would bring
  its edge more than the grade's lead before the earliest flop. The lead is
  measured right after the tree, on the placement estimate: 10 ps in the
  1.0 GHz grade and 0 in the 1.2 GHz grade. One level up, the SRAM's buffer
  stands beside the leaf's, so the SRAM is clocked with its flops rather
  than ahead of them.
- balances ``clk_cfg`` to arrive 25 to 50 ps after ``clk_core`` in the
  1.0 GHz grade, and 0 to 25 ps after it in the 1.2 GHz grade, each on the
  placement estimate after the tree. The stage stops if eight buffers at the
  early root do not bring it there.

The bound of 64 flops is four leaf buffers of 16 flops, the tree's cluster
size, so a copy drives at most one level of leaf buffers. The bound of
25 um leaves whole the register file's 64-flop word groups, which span 23 to
25 um of slices, and cuts the scattered groups, such as the set-command
gate's 51 flops across 130 by 71 um. Groups of 8 flops or fewer are not cut
for their span, so that scattered small gates do not turn into many one-flop
copies: 37 such groups (208 flops) span more than 25 um in the 1.0 GHz
layout and 35 in the 1.2 GHz layout, and the builder hangs them a buffer or
two below their gate.

On the layouts the builder's balance holds. The register-file copies get
their clock at about 168 ps at SS in the 1.0 GHz grade (189 ps in the
1.2 GHz grade) and take about 82 ps more to their flops, while the gates
with 16 flops or fewer get theirs at about 210 ps (227 ps) and take about
34 ps. The skew that remains among the flops (36.9 ps at 1.0 GHz,
48.9 ps at 1.2 GHz, SS) comes from within the larger groups, from the
ungated flops, which lie all over the die, and from the balance, which the
builder does not make exact. In the 1.0 GHz grade two SRAMs come 12.7 ps
before the earliest flop once routed, which takes that grade's skew to
49.6 ps.

Each choice trades as follows, by the trials of the run records (clock
structure):

- Copies made before the tree, against copies by the builder: 204 gates and
  copies against 992 for the same 64-flop bound in the 1.0 GHz grade, with
  38 against 44 ps of skew after the tree. Every copy is clocked in every
  cycle, so fewer copies spend less clock power at rest. The builder's
  copies drive their flops directly and need few tree buffers (119 against
  799).
- The count bound: 128 flops gave 53 ps of skew after the tree and 32 flops
  44 ps in the 1.0 GHz grade, and 32 flops 82 ps in the 1.2 GHz grade, where
  the lanes' copies came up to 75 ps apart.
- The span bound took the skew after global routing from 44.8 to 34.3 ps in
  the 1.0 GHz grade, for 154 more copies and 103 more hold buffers after the
  tree. The SRAM and ``clk_cfg`` changes below then took setup at global
  routing from +26.0 to +9.5 ps, which the recovery and the routes gave back
  (+19.5 ps at sign-off on the first layout of trial t).
- SRAM clocks ahead of their flops took the hold buffers on SRAM inputs
  from about 200 to about 40 after the tree (1.0 GHz trials), and to 107 on
  the final layout (release 2.0: 395). The inputs keep 78 ps of setup or
  more at 1.0 GHz (the report table's address, at SS in the flow's view). The lead widens the skew by
  about itself, and two levels came 35 to 40 ps early in the 1.2 GHz grade,
  whose register-file copies come latest, so that grade takes no lead.
- A later ``clk_cfg`` takes hold repair off the crossings into ``clk_core``
  (codebook words, settings): after global routing 312 hold buffers against
  524 with the SRAM change, 687 against 721 without it. Routed, ``clk_cfg``
  comes 47.8 ps after ``clk_core`` at SS and 30.1 ps at FF. The crossings
  into ``clk_core`` keep 257.4 ps of setup at SS (release 2.0: 240.5 ps),
  and those from ``clk_core`` into ``clk_cfg`` (the read data and the
  handshake acknowledges) 22.2 ps of hold at FF (release 2.0: 42.6 ps). The
  1.2 GHz grade's one trial with the offset missed setup by 37 ps on a
  report-table address path, and that grade has no hold-buffer target, so it
  keeps release 2.0's balance.
- Clock power: the structure costs the 1.0 GHz grade clock power on the
  workload. On the first layout of trial t the tree buffers drew 1.449 mW
  and the gates 0.534 mW, against 1.265 and 0.274 mW in release 2.0. The
  builder sizes most gates as SLVT ICGx3 to ICGx5 to drive their leaf
  buffers, and the tree above the gates is larger. Barring those sizes made
  the builder add 116 and 248 tree buffers and took the skew after global
  routing to 54 and 95 ps. On the release layout the 1.0 GHz grade's clock
  network draws 3.08 mW on the workload against 2.76 mW, and its own cells
  5.792 and 1.781 mW on the workload and at rest against 5.443 and
  1.502 mW, a target of the release that stays open. The 1.2 GHz grade's
  clock network drops from 4.99 to 3.65 mW, and its own cells at rest from
  3.528 to 2.103 mW, since it loses 653 gates and copies.

.. list-table::
   :header-rows: 1

   * - Release 2.1 layout
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - Gates and copies (RTL gates copied)
     - 358 (77 of 94)
     - 363 (79 of 94)
   * - Tree buffers above the gates, below them (balance buffers included)
     - 143, 583
     - 152, 594
   * - ``clk_core`` insertion at most, skew SS / FF
     - 260.6 ps, 49.6 / 32.0 ps
     - 293.3 ps, 48.9 / 39.0 ps
   * - ``clk_cfg`` insertion at most, skew SS / FF
     - 305.7 ps, 29.9 / 18.7 ps
     - 272.1 ps, 6.9 / 7.3 ps
   * - Hold buffers
     - 455
     - 777

Release 2.1 holds ``clk_core`` skew to 55 ps at SS and FF in both modes,
inside the plan's 60 ps aim and the 80 ps limit. The mean insertion of
``clk_core`` fell to 244 and 264 ps at SS, at or under the 250 to 300 ps
aim, which no limit binds. The SoC sees each clock's insertion in the
block's timing models.

Resets
~~~~~~

``rst_core_n`` and ``rst_cfg_n`` are asynchronous. Each passes through its
own ``gre_reset_sync``, a two-flop synchronizer followed by a delay line, so
every reset path inside the block is timed. The second synchronizer flop gives
the close signal, which closes the domain's ports. The core has three such
synchronizers, one each for the report port on the west edge, the command and
result ports on the east edge and the core side of the handshakes, so that
each ready output has a short path. After a metastable first flop they can
resolve one cycle apart, so the delay to the logic reset counts from the last
of them to close. The logic reset follows
three core cycles later in the core and two ``clk_cfg`` cycles later in the
control domain. Three core cycles cover the worst phase: the control domain
samples the close at most two core cycles after it rises and lowers its ready
outputs at that edge, so a core-bound access can only be accepted before the
core logic enters reset. The close signal never comes from the first
synchronizer flop, which can be metastable.

The logic uses synchronous resets, because the kit has no scan flop with an
asynchronous reset. During reset the clock gate enables are forced on, so
gated flops see the reset, and the SRAM chip enables are forced off.

The minimum low times are in the interface notes, Resets. For the core,
8 cycles covers the two synchronizer flops, the three-cycle delay and at least
three cycles of reset at the logic. For the control domain, 4 ``clk_cfg``
cycles covers the two flops, the two-cycle delay and two cycles of the core
seeing the control domain closed.

Test
~~~~

Every flop outside the reset synchronizers is a scan flop. There are 16
chains: chains 0 to 14 hold ``clk_core`` flops and chain 15 holds ``clk_cfg``
flops, so no chain mixes clocks. The layout flow swaps in the scan flops after
the floorplan and stitches the chains by location after the first global
placement. Every clock gate is a ``gre_clock_gate`` with its test enable on
``scan_en`` (Clock gating above). In shift, ``scan_en`` holds every gate open,
so every flop shifts on every edge. In capture, ``scan_en`` is low and each
gate follows its functional enable, which comes from scan-loaded flops, the
logic reset (the reset pins themselves in scan mode) and the input ports. The
ASAP7 gate samples ``ENA`` or ``SE`` while its clock is low, so when
``scan_en`` falls between the last shift edge and the capture edge, the
capture edge sees the functional enable.

Once the clock tree is built, the chains are stitched again by clock group.
A hop between flops of two clock-gate copies sees the skew between the
copies, and in release 1.0 such hops took about 2,000 hold buffers. The
``clk_core`` flops are cut into 15 strips of equal count from west to east,
one chain each, and within a strip:

- the flops under one clock-gate copy follow each other, and every ungated
  leaf is a group of its own;
- the groups follow a U through the strip, up its west half and down its
  east half, so both ends of the chain lie near the scan ports on the south
  edge;
- the leaves of a group follow a south-north sweep, in the direction nearest
  to where the chain stands, and the flops of a leaf follow each other
  nearest first.

A hop then leaves a group only where the group ends. Chain lengths stay
within one flop of each other (631 or 632) and the ports keep their places.
The sweep matters in the register file, whose word groups span its height:
every hop from a storage flop hangs on that flop's read net, so a hop back
across the file would lengthen the one-cycle read path's wire.

Size
----

N (``NUM_CANDIDATES``) is the largest set the hardware takes, planned at 12.
A value below 12 could not run the n = 12 workload, so N is chosen from 12 to
16, the value whose cell count after the first synthesis comes nearest
50,000. If N = 12 already exceeds 50,000, N stays 12 and the planned size is
corrected. The trial synthesis gave 31,300 cells at N = 12 and 38,081 at
N = 16, so N is 16. The counts at each N tried are in the run records.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5222998 with N = 16. It synthesizes to 37,984
cells (10,117 flops) and places to about 45,000 with taps, buffers and the
clock trees. At 46 percent starting utilization and 1.4 : 1 the core is
170.856 x 122.040 um and the die 175.176 x 126.360 um. After the freeze an
RTL change needs a reason from a report, a review finding or a failing test.

Release 1.2 changed the RTL for one reason, clock gating throughout (Clock
gating above), and froze it again at commit 9ab4f64. It synthesizes to
35,140 cells with the same 10,117 flops. The outline stays as frozen, so the
core now starts at 44.6 percent.

Revision B changes the RTL for one reason, the pair-correlation limit
(Pair-correlation limit below), which release 1.4 had brought to the
layouts as a functional ECO, and freezes it again at commit be76d98. Its RTL
is release 1.4's RTL patch applied to release 1.3's RTL, with no line
written otherwise. It synthesizes to 35,337 cells with 10,159 flops at
1.0 GHz and 36,640 cells at 1.2 GHz, in the same outline. Later RTL changes
again need a reason from a report, a review finding or a failing test.

Floorplan
---------

The core is a rectangle 1.4 wide to 1 high at 46 percent starting
utilization. With about 6,000 um2 of cells at N = 16 and 3,511 um2 of
macros that is 170.9 x 122.0 um. The core must be at least 84 um plus the macro halos high,
and the floorplan script checks this.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Macro band
     - south-west, about 60 um wide and 84 um high
     - from west to east: codebook lo (pins east), a channel of 20 um,
       codebook hi (pins west), then the two report tables stacked as one
       84 um column with pins east
   * - Ingest and fetch
     - north and east of the macro band
     - report ingest by the north-west edge, fetch by the codebook channel
   * - Register file
     - centre
     - 32 slice fences in four rows of eight, at half density for the
       crossbar wiring
   * - Lanes
     - east of the register file
     - lane 0 north, lane 1 south; their operand flops sit in the slices
   * - Store and evaluator
     - centre east
     - correlation store, evaluator
   * - Ranker and ports
     - east edge
     - command receiver, ranker, result transmitter
   * - Register block
     - south centre
     - AXI4-Lite slave by its pins

The report stream pins are on the west edge north of the macro band, the
command and result pins on the east edge, and the AXI4-Lite, clock, reset and
scan pins on the south edge, with the clocks in the middle. Stacking a macro
column on another is not possible: 84 + 42 um leaves no room for halos and
would cover the west edge that the 67 report pins need.

Both clock trees are built to about the same insertion delay from LVT
buffers, with clock wires on M5 and above. ``clk_cfg`` is balanced to arrive
after ``clk_core``, because the wide buses cross from ``clk_cfg`` to
``clk_core`` (the settings copy, the codebook words into the SRAMs) and an
early ``clk_cfg`` costs a hold buffer on every bit (Gate structure gives the
offset of each grade). The plan aims at 250 to 300 ps with skew under 60 ps.
A leaf buffer drives at most 16 flops. An SRAM clock pin loads a net as much
as fifty flops do, so the buffer that clocks an SRAM is the strongest of the
tree.

The register file sets the skew of ``clk_core``. Each of its sixteen word
clock gates clocks 256 flops, eight in every slice, spread over the whole
48 x 49 um file. Behind one gate the tree builder first laid a single level of
sixteen leaf buffers across the file, so the flops of one word arrived up to
28 ps apart and the file as a whole 55 ps apart and 30 ps after the rest of the
tree. From the sixth sign-off the tree builder copied the word gates, so
that each copy clocked a compact group of slices, and bounded the tree's own
skew at 52 ps. Since release 2.1 the layout makes those copies itself (Gate
structure). On the sixth
sign-off's layout ``clk_core`` had a mean arrival of 233 ps at SS and 42 ps of
skew (44 ps at SS and 39 ps at FF by the project's own check, SRAM clock pins
included), against 64 ps before (run records, clock skew).

Up to release 2.0 the tree builder did not copy every word gate, and which
it copied followed the placement. Since release 2.1 the flow copies the
gates itself (Gate structure), and the twins below stay as a guard. An uncopied gate drives its sixteen leaf buffers across the
file through one buffer and one net, and the far leaves then see slow edges.
After the tree, every buffer whose slowest edge at a leaf buffer exceeds
60 ps at SS gets a twin on the same input, beside it, and the two share the
leaf buffers by halves across the longer side of their spread. No level is
added, so the branch keeps its insertion delay. On one placement this took
the latest flops from 289 to 271 ps at SS (run records, recovery). With the
gates of release 1.2 the builder alone met the 60 ps aim on one placement
and missed it on the next, where it left a word gate 50 um from its only
buffer, so the twins stay (run records, clock gating). On the eighth
sign-off's layout ``clk_core`` has 48.9 ps of skew at SS and 43.5 ps at FF
by the project's own check, with a mean arrival of 249.9 ps at SS.

The power grid uses M1 and M2 rails and M5, M6 and M7 straps. The block's supply pins are its M7 straps,
because signals use M1 to M7 and the SoC grid owns M8 and M9. The IR-drop
analysis feeds the grid where the SoC's M8 straps would cross the M7 straps.

Budgets
-------

- The register file read has 1000 ps less 68 ps of clock-to-output for an LVT
  scan flop at SS, 26 ps of setup, 30 ps of uncertainty and 5 percent derate
  on the data path and on the unshared clock branches behind the word and lane
  clock gates, about 815 ps. About 200 ps go to the address fan-out across the
  slices and about 200 ps to the 96-input multiplexer at N = 12 (128 inputs
  at N = 16). The rest is wire and margin. The routed layout spends about
  320 ps on the address fan-out and 420 ps on the multiplexer and still
  meets with 106 ps to spare (run records, register-file read).
- The report stream has 1000 - 450 = 550 ps from the port to the first
  register, and the command and result ports 600 ps. Each of these ports is
  registered directly.
- The AXI4-Lite port has 2000 - 1100 = 900 ps on each side, so the slave
  registers every input and drives every output from a register.
- SLVT is used only where a path needs it and stays under 25 percent of cells.
  LVT is the default for flops, clock buffers and logic.
- Static IR drop is at most 2 percent per rail at SS (12.6 mV at 0.63 V), with
  4 mW per fakeram_256x128 and 1.5 mW per fakeram7_256x32.

Hold margin
~~~~~~~~~~~

The layout flow closes hold on its own extraction, with both corners loaded
in one session, while sign-off extracts again and times one corner a session.
We compared the two views endpoint by endpoint on one routed layout
(``make compare-views``, run records, flow and sign-off views).

- Before the flow read the constraints after the parasitics, its port budgets
  counted from a reference register chosen without wires, 12.8 to 16 ps later
  than the mean. Every input-port path then read that much better hold in the
  flow than in sign-off, which was the largest difference found.
- With that fixed, the remaining difference comes from the two extractors.
  Sign-off's has 14 percent less capacitance per net at the median. On the
  sixth sign-off's layout, of the 8,325 endpoints under 30 ps of hold in either
  view, sign-off reads at most 4.4 ps and at the median 0.5 ps below the flow.
  On the fifth sign-off's layout the figure was 4.9 ps.
- Setup reads better in sign-off on every endpoint under 50 ps (by 9.5 ps on
  the worst).

The ECO stage therefore keeps 6 ps of hold slack in the flow's view, the
larger of the two measured differences rounded up with 1 ps to spare, and no
setup margin. Since release 2.1 the 1.0 GHz grade holds at least +4 ps at
sign-off, so its ECO stage keeps 9 ps. On release 2.1's first layout with
6 ps, sign-off read +3.1 ps on ``cfg_wdata[6]`` where the flow read 7.2 ps;
with 9 ps the ECO changed 10 cells and sign-off read +7.6 ps. The clock-tree and global-route stages keep their own 10 ps of
hold, which covers the estimate of wires before routing.

Every hold repair pads only the ends under its margin and keeps no further
slack in hand, and it may use the kit's RVT delay cells (HB1xp67 to HB4xp67),
which the other weak cells' bar would otherwise keep out. One HB4xp67 gives
the FF hold delay of three BUFx2 in 1.4 times the area of one.

Recovery
~~~~~~~~

Repair before the routes sizes cells up and lowers threshold voltages on
paths that later have slack. A recovery stage between global and detailed
routing gives that back on the global-route estimates. Every path keeps
10 ps of setup slack, twice the largest change that routing made to the
global-route estimate of the worst slack in our runs, and the ECO stage
restores its own margin after routing. The repair's power recovery runs
first. Then every cell outside the clock network moves to the next higher
threshold voltage (SLVT to LVT, then LVT to RVT), in order of falling slack,
where the worst setup slack through its pins stays above the margin. The
footprint stays, so no cell moves. Hold is then repaired again under its
margin. Leakage is a small share of the block's power (0.35 mW of 8.1 mW in
release 1.0), but SLVT cells drew 61 percent of it from under 5 percent of
the cells, so the threshold-voltage mix is where recovery pays.

Speed grade 1.2 GHz
-------------------

The block has a second speed grade with ``clk_core`` at 1.2 GHz. It has the
same function, RTL, outline, pin positions and macro places as the 1.0 GHz
grade, so the SoC can take either layout in the same slot. The 1.0 GHz grade
stays the default build.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period func, 1.0 GHz grade
     - Period func, 1.2 GHz grade
     - Period shift
   * - ``clk_core``
     - 1.0 ns
     - 0.8333 ns
     - 10 ns
   * - ``clk_cfg``
     - 2.0 ns
     - 1.6667 ns (600 MHz)
     - 10 ns

``clk_cfg`` stays half of ``clk_core``, from the same PLL with aligned
edges, so every crossing is still the 2:1 synchronous one of Clocks and modes.
The periods in the table are rounded. The constraints give the two clocks
833.3 and 1666.6 ps, exactly 2:1, so that the edges stay aligned in the
timer; 1666.6 ps is within the limit of 1.6667 ns. The SRAM power assumption scales with the clock:
4.8 mW per fakeram_256x128 and 1.8 mW per fakeram7_256x32, for the power
figure and the IR-drop analysis.

Every other target is the same figure in both grades: the uncertainties of
30, 60 and 8 ps, 5 percent OCV at SS with hold at FF too, the port budgets in
ps (450 ps on the report stream, 400 ps on the command and results, 1.1 ns on
AXI4-Lite), insertion delay at most 350 ps and skew within 80 ps per clock and
mode, SLVT at most 25 percent of cells, signals on M1 to M7, static IR drop at
most 2 percent per rail, at most 100,000 cells, at most 600 cycles per set at
n = 12, the die area of the frozen outline, and the one-cycle register-file
read with its net under 60 um. The grade's limits are the 1.0 GHz limits with
the two periods and the two SRAM figures changed, and nothing else. The
static IR drop rises with the clock: 6.7 mV at 1.0 GHz and 8.0 mV
(1.27 percent) at 1.2 GHz, against 12.6 mV.

The budgets shrink by the 166.7 ps of the period, and the port budgets,
being absolute, take it all from the block's side:

- The register file read has about 650 ps for the address fan-out, the
  multiplexer and the wire, against about 815 ps at 1.0 GHz.
- The report stream has 383 ps from the port to its first register, and the
  command and result ports 433 ps. Each is still registered directly.
- The AXI4-Lite port has 567 ps on each side.
- A port that drives a clock gate's enable (``res_tready`` and the AXI4-Lite
  valids, see Clock gating) has its budget less the gate's lead and the
  gate's setup, about 250 ps at SS, and the copies of that gate share it.
  Sign-off times every port to every enable pin.

The split of the register-file read in Budgets (about 320 ps of address
fan-out and 420 ps of multiplexer) was measured on an early 1.0 GHz layout
and does not fit 650 ps. The grade's read meets on threshold voltage and
sizing alone, with the file placed as in the 1.0 GHz grade: +33.2 ps at SS
on the signed-off layout, with a read net of 28.55 um (run records, the
1.2 GHz grade). Had it missed, the next step would have been an RTL change
that keeps the read at one cycle, such as a copy of the element-pair address
registers for each row of slices, with a review of its own.

The grade uses the same RTL, schedule and cycle counts. Release 1.2's layout
timed at 1.2 GHz missed by 89 to 147 ps in each of its main path classes, because
its recovery had left every path about 10 ps at 1.0 GHz. Synthesis at
833.3 ps met with +52 ps before wires, and the signed-off layout has +16.7 ps
at SS with 2.26 percent SLVT. Only the layout's threshold-voltage mix and
sizing differ: synthesis and repair work to the
shorter period, and the recovery stage keeps its margin on the grade's own
routes. The grade's settings are the 1.0 GHz settings with a short file of
its own appended (``flow/grade_1g2.tcl``), chosen by ``make GRADE=1g2``. Both
grades read their pins from one frozen pin placement, taken from the release
1.2 layout, because the pin placer otherwise follows the netlist and put 329
of the 419 pins of the 1.2 GHz netlist elsewhere.

The register file's word gates and the lanes' gates each clock 256 to 460
flops. On the 1.2 GHz grade's placement in release 1.3 the tree builder left
both lane gates and five word gates whole, and ``clk_core`` came out with
66.6 ps of skew, so the grade copied every gate with more than 64 flops
before the tree (run records, the 1.2 GHz grade). The builder still copied
those copies further, to 1,016 gates. Since release 2.1 both grades build the
structure of Gate structure, and the grade differs only in the SRAM lead and
the ``clk_cfg`` offset.

Pair-correlation limit
----------------------

The register ``CORR_LIMIT`` and its score rule (interface notes, Control
registers and Result stream) are part of the RTL from revision B on.
Release 1.4 first brought them to both grades as a functional ECO on each
grade's routed release 1.3 layout; revision B holds the same change in the
RTL itself, line for line as the ECO's patch wrote it, and each grade's
layout is built from revision B's own synthesis by the whole flow, with
release 1.3's floorplan, pins, macro places, power grid, scan plan and tree
settings. Release 2.0 hands off those layouts.

The limit takes the settings path of the SINR table:

- The register block holds ``CORR_LIMIT`` in 13 flops behind a clock gate of
  their own, as each SINR entry has. Address 0x014 joins the settings group,
  so a write to it raises the settings request and waits for the core's
  acknowledge.
- The core's settings copy gets 13 flops on the gate that loads the SINR
  table, so it changes only when no set is being fetched.
- The fetch unit keeps a per-set copy in 13 flops on the gate of the set's
  command registers, loaded in the cycle a fetch starts. A transfer taken in
  that same cycle is loaded directly from the request, because the settings
  copy is written one cycle later and the set maps its CQIs with the new
  table. A transfer taken while the set is evaluated therefore changes only
  the settings copy, and the next set.

The compare sits in the evaluator's stage 2, beside the member factors. It
reads the three stage-1 correlation flops and the per-set limit, and one flop
holds the result: ``corr_ac > limit`` for a pair, and the same for any of
``corr_ab``, ``corr_ac`` and ``corr_bc`` for a triple. The result passes
stages 3 and 4 in one flop each, beside the group's tag, and at stage 5 it
clears the three member rates as ``gre_log2`` loads them. FRAC and the
exponent give no rate for a cleared member, so the sum of the three, the
group score, is 0. The product stage and the sum of the rates keep their
paths. No cycle is added, so a set still takes 392 cycles at n = 12.

The timing of the change, at SS, from the release 1.3 layouts:

- Compare: from the correlation flops and the per-set limit, three 13-bit
  magnitude compares and an OR of four inputs, about 8 gate levels or
  300 ps, against 1000 and 833 ps. The per-set limit is static through a
  set. The correlation flops also start the member factors (+32.0 ps at
  1.0 GHz, +38.5 ps at 1.2 GHz), which see one more gate input each.
- Rates: the clear adds one two-input gate, about 22 ps, in front of each
  rate flop, whose paths have +415 ps (1.0 GHz) and +296 ps (1.2 GHz). The
  sum of the rates into the score, with +21.6 and +20.5 ps, is not touched.
  Clearing the sum instead would have left about 1 ps there.
- Register block: the write decode gets one more settings address, and the
  read multiplexer one more word, on paths with +299 and +110 ps, which
  also carry ``STATUS.ACTIVE_TABLE`` from the core.
- Settings copy: the per-set copy's select has about 295 ps, and the copy
  itself has more than 600 ps.

Size: 42 flops (13 in the register block, 26 in the fetch unit, 3 in the
evaluator), one clock gate (the RTL holds 94) and about 250 gates of logic.
The new flops are scan flops like every other, so the flow's scan plan puts
them into the chains by clock group and keeps the chains within one flop of
each other. Revision B's layouts and their figures against release 1.3 and
the release 1.4 ECO layouts are in the run records (revision B).
