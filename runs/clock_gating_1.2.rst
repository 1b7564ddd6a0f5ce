Clock gating of release 1.2
===========================

Release 1.1 left about 2,700 flops of seven units on free-running clocks,
holding their value through an enable multiplexer, and those units' clocks
drew 2.961 mW of the block's 7.768 mW (``runs/baseline_1.1.rst``). This
record follows the runs that put them behind clock gates, from the RTL
change to the layout that was signed off. Every layout run is the flow at
eight threads from synthesis or from the first stage whose inputs changed.

The gates
---------

Every gate is a ``gre_clock_gate`` written in the RTL (plan, Clock gating).
The seven units went from 0 to 73 gates, and 2,871 of their 3,045 flops sit
behind one. With the gates the enable multiplexers left the netlist:
synthesis gave 35,140 cells against 37,980, with the same 10,117 flops.

The enable duty below is the share of the workload's time in which a gate
is open (``make gate-duty`` on the eighth sign-off's activity). The duty
counts the cycles in which a group loads, since every enable is a
synchronous load condition.

================  =====  =========  ==========================================
Unit              Gates  Mean duty  Busiest gate (duty)
================  =====  =========  ==========================================
``u_fetch``       20     0.005      ``u_gate_beam`` (0.025)
``u_csr``         28     0.004      ``u_gate_write_request`` (0.026)
``u_ranker``      15     0.284      pass gate of stage 0 (0.555)
``u_res_tx``      3      0.008      ``u_gate_output_data`` (0.017)
``u_cmd_rx``      2      0.127      ``u_gate_first_beat`` (0.250)
``u_seq``         1      0.068      ``u_gate_lane_pairs`` (0.068)
``u_rpt_table``   4      0.018      ``u_gate_delayed_address`` (0.019)
================  =====  =========  ==========================================

Groups left on the free clock, by unit: ``u_csr`` the two AXI4-Lite state
machines and ``CTRL`` (15 flops, each group under 8 bits); ``u_fetch`` the
handshake, read counter, stage valids and stage indices (30); ``u_res_tx``
the beat count and valids (8); ``u_ranker`` the valid bits and the flush
count, which shift in every cycle (23); ``u_cmd_rx`` the beat state and error
flag (5); ``u_seq`` the group issue registers, which load in about three of
four busy cycles behind a 7-bit compare, and the element counter (86);
``u_rpt_table`` the sweep and epoch state (7).

The ranker's entry gates are open 2 to 8 percent of the time, but its pass
gates about 55 percent: a pass register loads whenever a group moves on,
which in the evaluation phase is most cycles. That duty limits the ranker's
gain (clock 0.577 to 0.373 mW). The command fields' gate opens in every
cycle the port is ready (duty 0.25 on the workload, and always at rest),
because ``cmd_valid`` arrives late from its port and stays off the enable.

Results against release 1.1
---------------------------

``make breakdown`` on the eighth sign-off (layout of cd729ba), against the
release 1.1 baseline. Workload power in mW:

==========================  ===========  ===========
Class                       Release 1.1  Release 1.2
==========================  ===========  ===========
clock network               5.270        2.737
  clock tree buffers        1.865        1.228
  clock gates and copies    0.054        0.290
  register clock pins       3.347        1.215
registers                   0.666        0.800
combinational logic         1.542        1.693
other repair buffers        0.285        0.281
block's own cells           7.768        5.516
  of it leakage             0.159        0.182
==========================  ===========  ===========

==================  ============  ============  ============  ============
Unit                Clock 1.1     Clock 1.2     Total 1.1     Total 1.2
==================  ============  ============  ============  ============
``u_fetch``         1.153         0.163         1.179         0.371
``u_ranker``        0.577         0.373         0.743         0.546
``u_res_tx``        0.451         0.019         0.470         0.040
``u_csr``           0.450         0.155         0.460         0.164
``u_cmd_rx``        0.143         0.051         0.144         0.052
``u_seq``           0.120         0.119         0.171         0.170
``u_rpt_table``     0.067         0.024         0.088         0.038
seven units         2.961         0.904         3.255         1.381
shared clock tree   0.869         0.453         0.870         0.454
all units           5.270         2.737         7.768         5.516
==================  ============  ============  ============  ============

The seven units' clock power fell to 31 percent of release 1.1's (target:
at most half), and the block's own cells to 5.516 mW (target: at most
6.5 mW). The gated flops' data pins toggle a little more, since a register
that loads only when enabled now sees its new data on the edge that takes
it, and logic rose by 0.15 mW; the clock gates and their 252 copies draw
0.290 mW, every copy clocked in every cycle. ``u_seq`` gained nothing: its
one gate covers 26 of its 112 flops.

At rest (``make idle-power``, same method as the baseline) the block's own
cells draw 1.494 mW against 4.289 mW: clock network 1.376 (4.137), of it
0.319 at the flops' clock pins (2.655) and 0.237 in the gates and copies
(0.046). The largest units at rest are the shared tree (0.453 mW),
``u_cmd_rx`` (0.171, its field gate open while the port is ready),
``u_ranker`` (0.167, its gate copies), ``u_fetch`` (0.157) and ``u_csr``
(0.156). 19,619 nets are unknown in the idle window, against 350 in
release 1.1: flops without a reset value behind gates load the SRAM models'
unknown read data during reset, when every enable is forced on, and keep it
behind their closed gates. Their clock pins are still, so only their
leakage state is unknown.

Cells and area: 37,980 to 35,136 synthesized, 42,568 to 39,705 placed, cell
area 7,243.7 to 7,039.2 um2; hold buffers 746 to 677; clock gates 44 to 345
in the netlist (98.2 um2).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - g1
     - the seven units gated, ranker pass registers too (4703ffa)
     - The floorplan check failed: the frozen core starts at 44.7 percent,
       not 46. Sign-off's RTL reader stopped on the ranker's entry and pass
       arrays, which it read as memories written on eight clocks.
   * - g2
     - registers of each gated stage in their own generate block; 15 gates
       on the correlation store's entries; recovery repaired after its new
       routes by the tool's setup repair (3ed61f6)
     - Sign-off passed all but ``record``. Own cells 5.914 mW, the seven
       units' clocks 0.846 mW. But 834 hold buffers, clk_core skew 65.7 ps at
       SS, and leakage up from 0.159 to 0.445 mW.
   * - g3, g4
     - threshold voltages restored on the missing paths instead of the
       repair; clk_cfg balanced at or after clk_core; request registers of
       ``u_csr`` on their handshake (20d0e78)
     - Sign-off passed all but ``record``: setup +22.1 ps, hold +5.3 ps, own
       cells 5.573 mW, leakage 0.204 mW, 650 hold buffers, skew 44.6 ps.
       The store's clock drew 0.250 mW against 0.144 in release 1.1.
   * - nt
     - g4 without the tree's twins
     - skew 39.6 ps at SS and 38.7 at FF, 655 hold buffers, 39,450 cells
   * - g5
     - the store's entry gates taken out again (9ab4f64), without twins
     - skew 60.7 ps at SS: word gate 14 of the register file was left
       uncopied, 50 um from its one buffer, which drove 16 leaf buffers
       across the file
   * - g6
     - g5 with the twins
     - skew 59.7 ps, but ``check-rf-wire`` failed at 89.45 um
   * - g7
     - each chain ends in a buffer beside its last flop (7c2cbfa)
     - the eighth sign-off's layout (below)

The floorplan check
~~~~~~~~~~~~~~~~~~~

The outline was sized at 46 percent for the netlist of the first RTL freeze
and is frozen with the locked die-area goal. The gated netlist has 2,800
fewer cells, so the same core starts at 44.6 percent. The check now fails
only if a netlist fills the frozen core beyond its sizing (2462d08).

The recovery stage's margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovery stage raises threshold voltages while every path keeps 10 ps,
then routes again, and the new routes moved the worst slack down by up to
16 ps. In g2 the tool's setup repair followed those routes: from -4.5 ps it
resized 2,597 cells, 1,666 of them back to a lower threshold voltage, and
reworked the clock tree on the way. Leakage more than doubled and the skew
rose to 65.7 ps. From g3 on, only the cells that the stage raised and that
lie on a path below the margin return to their first threshold voltage,
round by round. No cell moves and the routes stay. In g4 the routes left
-4.8 ps and 5 cells restored +6.2 ps; in g7, 20 cells restored +3.4 ps. The
tool's repair stays behind it for a miss that this cannot mend, and did not
run in g3 to g7.

Hold buffers
~~~~~~~~~~~~

The enable multiplexers had put a gate's delay on every path into a
register that holds its value. Without them the direct paths need their own
hold delay, and g2 took 834 hold buffers: 340 on functional register paths
(173 in release 1.1), 313 at SRAM pins, 104 on scan hops. Most of the
functional ones were on the settings copy in ``u_fetch`` (152), whose data
comes from ``u_csr`` on ``clk_cfg``. clk_cfg's tree was balanced to end
14 ps before clk_core's, so at FF the launch came 20 to 25 ps early:

.. code-block:: text

   Startpoint: u_csr/sinr_q[125]$_DFF_P_
   Endpoint: u_fetch/sinr_table_q[125]$_DFF_P_
     113.2  113.2   clock network delay (propagated)
      42.8  156.0 ^ u_csr/sinr_q[125]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
      14.3  180.7 v hold5418/Y (HB1xp67_ASAP7_75t_R)
     136.4  136.4   clock network delay (propagated)

The wide buses cross from clk_cfg to clk_core and few cross back, so the
tree now balances clk_cfg to arrive with clk_core or up to 25 ps after it
(d2dab50). With that and the recovery change the hold buffers fell to 650
(g4) and 677 on the final layout, under release 1.1's 746. The command
fields in ``u_cmd_rx`` (147 buffers in g2) load straight from the port and
keep their buffers.

The final layout's hold buffers by the path they serve (``make breakdown``
on the eighth sign-off):

========================================  =======  =========================
Path                                      Buffers  Stage (tree / route / rest)
========================================  =======  =========================
functional, SRAM pin                      324      304 / 15 / 5
functional, register D                    209      163 / 31 / 15
scan hop, across different gates          60       48 / 12 / 0
functional, through logic to register D   21       20 / 1 / 0
scan hop from logic                       14       6 / 7 / 1
scan hop, same gate copy, other leaf      13       5 / 7 / 1
functional, through logic to SRAM pin     11       8 / 3 / 0
functional, through logic to register SI  6        6 / 0 / 0
input port to data pin                    6        3 / 3 / 0
scan hop, gated and ungated               6        5 / 1 / 0
scan hop, same leaf net                   3        3 / 0 / 0
scan hop, across copies of one gate       2        2 / 0 / 0
scan hop, both ungated, other leaf        1        1 / 0 / 0
scan input port                           1        0 / 1 / 0
all hold buffers                          677      574 / 81 / 22
========================================  =======  =========================

The SRAM pins' 324 serve the 50 ps hold of the typical-only views. Of the
209 on register D pins, the command fields take most: they now load straight
from ``cmd_data``, whose hold budget of 0 ps counts from the mean clock
arrival, while their gate's branch comes later than the mean.

The tree and its twins
~~~~~~~~~~~~~~~~~~~~~~

The twins of release 1.1 split a tree buffer whose slowest edge at a leaf
buffer passes 60 ps. They were tried away twice. On g4's placement the tree
builder alone gave 39.6 ps of skew at SS, better than with twins (44.6 ps).
On g5's it left word gate 14 uncopied: the gate stood 50 um from its only
buffer, which drove 16 leaf buffers spread over 60 um, and the skew read
60.7 ps, over the plan's aim. With the twins that placement read 59.7 ps
(g6) and the final one 48.9 ps. Which word gates the builder copies follows
the placement, so the twins stay for the word gates that it leaves alone.
Moving every gate to the middle of its flops before the tree was tried as
well; the tree stage's own estimate of the skew rose from 61 to 66 ps, and
the change was dropped.

The correlation store
~~~~~~~~~~~~~~~~~~~~~

The store was not among the seven units, but the review of the plan (T1)
read its one gate as open in every busy cycle. In fact it opens only in
cycles that write a pair (duty 0.068). A gate for each block of eight
entries cut each block's clock to about 0.005 of the cycles, but the tree
builder copied the 15 gates 99 more times, each copy clocked in every cycle,
and the store's clock rose from 0.144 to 0.240 mW (g2) and 0.250 mW (g4).
The store is as in release 1.1 again.

The register-file read net
~~~~~~~~~~~~~~~~~~~~~~~~~~

On g6 a storage flop ended a scan chain, and its read net carried the wire
to the scan output's port buffer on the south edge:

.. code-block:: text

   length_um  net  driver -> sinks
       89.45  net3385  load_slew3461/Y -> output2404/A, _58402_/A1
   FAIL rf_wire: longest storage to operand net 89.45 um, limit under 60 um

Every chain now ends in a buffer beside its last flop, which drives the
port. The final layout reads 43.09 um, against 33.73 um in release 1.1: the
reorder follows different gate groups now, and the sweep through the file's
word groups crosses more of it.

Not done
--------

- The equivalence check of the routed netlist directly against the RTL did
  not decide. Three runs on the eighth sign-off's netlist (``make eqcheck
  EQ_NETLIST=build/flow/final.v``, then the same job with copies of clock
  gates allowed, then with both resets named and held 16 cycles) each ended
  with no answer (exit 2) after 10 to 39 minutes:

  .. code-block:: text

     diagnosis: 345 points rest on registers without partner and were not compared in full
     diagnosis: 777 registers have no partner
     Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
     share at 2345 s; no-proof no relation between the registers was found

  The 345 points match the gates and copies of the routed netlist. The
  sign-off command's RTL check matches the same routed netlist with the RTL
  by proof for all but 258 of 30,824 compare points (bits of the
  evaluator's products), which pass 64 random runs of 20,000 cycles, and
  its equivalence check proves the routed netlist equal to the synthesized
  one in full (all 10,117 registers, every output and macro input). CI's
  check proves the placed netlist equal to the RTL. A complete proof of the
  routed netlist against the RTL is still missing.

- No gate-level simulation of a shift, a capture and a shift again checks
  what each gated flop captures; the change from shift to capture is timed
  in the flow only (review T3).
- 86 flops of ``u_seq`` stay on the free clock, since their only exact
  enable is a 7-bit compare that is true in three of four busy cycles.
- The tree builder copies gates where it sees fit: the 93 gates of the RTL
  became 345 in the final layout, and each copy is clocked in every
  cycle.
