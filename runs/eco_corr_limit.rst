ECO: pair-correlation limit
===========================

Release 1.4 adds ``CORR_LIMIT`` and its score rule (interface notes) to both
grades as a functional ECO on each grade's routed release 1.3 layout. The
plan's section Pair-correlation limit gives the design of the change.

This is the record of release 1.4. Revision B (``runs/revision_b.rst``)
holds the same change in the RTL, and the ECO's patches, configurations,
make rules and scripts named below left head with it; they are at release
1.4's release commit a7d7d89, and ``make eco-pair-proof`` is now ``make
pair-proof`` on the RTL.

The change
----------

The frozen RTL, bench, model and own tests stay in the repository as they
are. ``eco/`` holds the change:

.. list-table::
   :header-rows: 1

   * - File
     - What it changes
     - Lines
   * - ``eco/corr_limit_rtl.patch``
     - register block, fetch, group evaluator and top
     - 287
   * - ``eco/corr_limit_bench.patch``
     - reference model, bench monitor and new tests
     - 1029
   * - ``eco/corr_limit.eco``
     - which registers change, for the gate-level change
     - 18
   * - ``eco/eco.mk``
     - the make rules of the ECO
     -

By file, the RTL patch adds and removes: ``gre.sv`` +6, ``gre_csr.sv``
+28 -2, ``gre_fetch.sv`` +16 -3, ``gre_group_eval.sv`` +27 -9 and
``gre_log2.sv`` +2 -1. The bench patch: ``gre_model_pkg.sv`` +10 -3,
``gre_model_test.sv`` +62, ``bench.mk`` +3 -1, ``gre_tb.sv`` +19 -1,
``gre_tb_pkg.sv`` +37 -11 and ``gre_tb_tests.svh`` +640. The test tasks of
release 1.3 are unchanged. The bench may have twelve runs at most, so the
eight limit tests run in one simulation after ``write_timing``
(``+then=``), each from its own ``start_run``; for that, ``start_run`` turns
the checks off before it resets, and the watchdog counts from each test's
start, which changes nothing for a run of one test.

``make eco-source`` copies ``rtl``, ``model``, ``tb`` and ``tests`` to
``build/eco/src`` and applies both patches with no fuzz and no offset; a
patch that does not apply stops the build. The patched RTL is synthesized
with the grade's own script and constraints (``build/synth_eco`` and
``build/synth_eco_1g2``), and that netlist is the reference of the
equivalence check.

The gate-level change
---------------------

Synthesis keeps register names, so the change is found by register.
``scripts/eco_cones.py`` compares the frozen and the patched netlist. Every
register that is new (43) and every register that ``eco/corr_limit.eco``
names (the write channel's state, ready, response and request flops and the
read error flop, 8 in all) gets the fan-in cone of its D pin copied from the
patched netlist. A cone ends at register, clock gate and macro outputs and at
ports. Two edits are smaller by hand and are written in the description:
the read data's bits 12:0 get the limit ORed in when the read word is 5
(the word read 0 before), and the 16 score flops get an AND with the inverse
of the compare's last stage. The new clock gate gets the cone of its enable.

``flow/eco_function.tcl`` then works on a copy of the grade's routed
database:

- the new cells go into free sites next to the mean of the pins that they
  connect to, with every standing cell locked and the register file's
  padding released, as in the flow's last stages;
- each new register is clocked beside the nearest register that its RTL
  gate clocks: it hangs on a copy of the cell that drives that register's
  clock net (the gate, a copy of the gate that the tree builder made, or a
  tree buffer), with the same inputs, and takes that register's scan enable
  through a buffer of its own; the new clock gate hangs on the clock net of
  the nearest clock gate on its clock, as an x4 gate, since it drives its 13
  flops itself;
- each new scan flop joins the chain of its clock just ahead of the nearest
  chain flop that is not a chain head;
- the old logic that no longer reaches anything is removed;
- repair works with every standing cell held at its size and place, so it
  only sizes new cells and inserts buffers, and a second round follows on
  the extracted layout if the first misses setup or the hold margin;
- every net that touches a new, moved or removed cell is routed again, from
  the incremental global route to detailed routing.

Targets
-------

The targets were derived from the size of the change before the first ECO
run and are goals of the ECO configurations. The change script's counts:

.. list-table::
   :header-rows: 1

   * - Grade
     - logic cells
     - registers
     - clock gates
     - old cone cells, synthesis
   * - 1.0 GHz
     - 297
     - 43
     - 1
     - 41
   * - 1.2 GHz
     - 307
     - 43
     - 1
     - 42

- ``cells_added``: the change's cells, plus up to two hold buffers for each
  new register (86) and 24 repair buffers: at most 460 (1.0 GHz) and 470
  (1.2 GHz).
- ``cells_removed``: the old cone cells that feed only the changed
  registers (41 and 42 in synthesis), at most doubled by the layout's repair
  and hold buffers on them, and rounded up: at most 100.
- ``cells_resized`` and ``cells_moved``: 0, since standing cells are held.
- ``nets_rerouted``: the new cells' output nets (up to 470), the boundary
  nets that the copied logic reads (148 register outputs and 7 ports), the
  clock, scan enable and chain nets of the new registers (up to 100) and the
  input nets of the removed cells (up to 200): at most 1000.

Runs
----

Each try ran on both grades from the release 1.3 databases, and was judged
with ``signoff run ... --only frozen,goals``, ``--only equiv`` and the own
checks. Slacks below are the flow's own view after the ECO, whose SDC also
times ``scan_en`` at the functional period.

.. list-table::
   :header-rows: 1

   * - Try
     - What it showed
     - Fix that followed
   * - 1
     - Copied cones took the reset bypass from the raw ``rst_core_n`` and
       ``scan_mode`` ports, hold repair put buffers on scan enable nets shared
       with standing flops, and setup read -176 ps (1.0 GHz) on those nets;
       575 cells added.
     - New loads of an input go on its port buffer's output; new flops take
       the scan enable of their clock sibling.
   * - 2, 3
     - Hanging 13 new flops on a gate net of 25 delayed the standing flops'
       clock and their scan enable hold; -145 ps on the same nets.
     - A buffer of its own for the new flops' scan enable; copies of the
       siblings' clock gates for the new flops.
   * - 4
     - The cones reuse standing gates of the same cell and inputs: 39 of 297
       cells. The clear after the sum of the rates missed by 12.7 ps
       (1.0 GHz) and 7.8 ps (1.2 GHz), and the review found the same (V2).
     - The RTL patch clears the member rates instead; a second repair round
       on the extracted layout.
   * - 5
     - ``frozen`` failed: 133 and 162 standing cells moved. The count after
       each step showed that design repair legalized them, because the
       register file's padding was still set.
     - Padding released as in the flow's ECO stage, standing cells locked
       through repair. ``frozen`` then passed with 0 cells moved on both
       grades.
   * - 6
     - ``check-clocks`` failed: the gate copies drove their few flops early
       (clk_core skew 132.2 ps at 1.0 GHz), and the new register block gate,
       hung on a flop's leaf net, drove its flops late (clk_cfg 85.9 and
       91.6 ps).
     - New flops back on their siblings' clock nets, and the new gate on
       the clock net of the nearest gate: skew 60.0 / 61.6 ps (1.0 GHz) and
       73.9 / 59.3 ps (1.2 GHz).
   * - 7
     - ``equiv`` found 34 registers of the register block and the fetch
       unit's settings copy unequal, and the timed scan capture found the 13
       new register block flops capturing 1 where the reference captured 0.
       Both came from one reused gate: repair had put an inverter ahead of
       the gate ``_37371_`` (``~scan_mode`` in synthesis) and let it drive
       ``scan_mode``, so its name no longer gave its function.
     - A standing gate is reused only where each input reaches the same
       driver as in synthesis through buffers and an even number of
       inverters, and that driver passes the same test: 30 (1.0 GHz) and 26
       (1.2 GHz) gates reused.
   * - 8
     - With the reuse fixed: ``equiv``, ``frozen``, ``lvs``, ``slack`` and the
       own checks passed on both grades, but ``clocks`` failed on the
       1.2 GHz layout: 55 clock pins over the 60 ps slew limit at TT, the 13
       new register block flops behind their x1 gate (105.8 ps) and the
       standing flops of the gate nets that new flops had joined. Cells
       added had risen to 563 and 622, most of it hold buffers for the
       standing flops whose clocks the extra load had delayed.
     - Each new register hangs on a copy of its sibling's clock driver, the
       new gate is an x4 gate. Skew 53.1 / 17.9 ps (1.0 GHz) and 53.6 /
       16.1 ps (1.2 GHz) at SS; cells added 391 and 470.

Results
-------

The layouts of commit a19aa6d, from the release 1.3 databases that ``make
flow`` rebuilt without a change of stamp (the same layouts as the recorded
release 1.3 runs). Timing by path class is from ``make path-classes`` and
``make eco-path-classes`` on each layout's own sign-off parasitics, func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, ECO
     - 1.2 GHz, 1.3
     - 1.2 GHz, ECO
   * - Cells added, removed, resized, moved (ECO run's count)
     -
     - 391, 32, 0, 0
     -
     - 470, 35, 0, 0
   * - Nets rerouted (ECO run's count)
     -
     - 612
     -
     - 742
   * - Cells without fill and taps
     - 39,709
     - 40,068
     - 43,400
     - 43,835
   * - Hold buffers
     - 677
     - 708
     - 872
     - 920
   * - SLVT cells (share, own check)
     - 295 (0.74 percent)
     - 308 (0.77 percent)
     - 981 (2.26 percent)
     - 1,048 (2.39 percent)
   * - Setup at SS, worst (class)
     - +20.2 (evaluator scaling)
     - +17.9 (evaluator scaling)
     - +16.7 (sequencer)
     - +16.0 (sequencer)
   * - Setup, sum of the rates into the score
     - +21.6
     - +21.5
     - +20.4
     - +20.4
   * - Hold at FF, worst (class)
     - +4.8 (SRAM pins)
     - +4.8 (SRAM pins)
     - +6.3 (ports)
     - +4.7 (SRAM pins)
   * - Hold, fetch unit
     - +15.6
     - +5.5
     - +19.4
     - +17.8
   * - Skew at SS, clk_core / clk_cfg (own check)
     - 48.9 / 8.0
     - 53.1 / 17.9
     - 46.8 / 8.4
     - 53.6 / 16.1
   * - Register-file net
     - 43.09 um
     - 43.09 um
     - 28.55 um
     - 28.55 um
   * - Scan chain lengths that changed
     -
     - 12: 654, 14: 637, 15: 644
     -
     - 12: 657, 13: 635, 15: 644
   * - Timed scan capture at SS and FF
     - 10,089 bits, 0 mismatches
     - 10,131 bits, 0 mismatches
     - 10,072 bits, 0 mismatches
     - 10,131 bits, 0 mismatches

Power on the workload, as sign-off gives it with the SRAMs' own Liberty
power added to the assumed figure: 28.0 mW (1.0 GHz, release 1.3 28.0 mW)
and 35.3 mW (1.2 GHz, release 1.3 35.2 mW). The block's own cells, split
by ``make eco-breakdown`` from each ECO configuration's recorded sign-off
run, and at rest by ``make eco-idle-power`` (the routed ECO netlist
simulated with both clocks running and no traffic), against release 1.3's
``make breakdown`` and ``make idle-power``:

.. list-table::
   :header-rows: 1

   * - Own cells (mW)
     - 1.0 GHz, 1.3
     - 1.0 GHz, ECO
     - 1.2 GHz, 1.3
     - 1.2 GHz, ECO
   * - Workload, all own cells
     - 5.516
     - 5.557
     - 8.376
     - 8.441
   * - Workload, clock network
     - 2.737
     - 2.765
     - 4.927
     - 4.969
   * - Workload, SoC figure (SRAMs as assumed)
     - 16.5
     - 16.6
     - 21.6
     - 21.6
   * - At rest, all own cells
     - 1.494
     - 1.516
     - 3.481
     - 3.532

The ECO adds 0.041 and 0.065 mW on the workload, most of it in the clock
network (the 42 new flops' clock pins, the new gate and the copies of
clock drivers), and 0.022 and 0.051 mW at rest. Hold buffers by stage in
the ECO's breakdown: the functional ECO stage added 32 (1.0 GHz) and 49
(1.2 GHz) and removed one that only fed removed logic; of the 1.0 GHz
ones, 14 serve register D pins, 10 scan hops across gates, 3 logic into
register D, 2 logic into scan inputs, 2 scan hops from logic and 1 a scan
hop across copies of one gate.

Sign-off of the ECO configurations (``signoff run signoff/gre_eco.toml
--record`` and ``signoff/gre_1g2_eco.toml --record`` on the layouts above):

.. code-block:: text

   SIGNOFF FAIL gre_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL gre_1g2_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
   ERROR equiv        5 of 6 items passed
           error registers: 13 of 10159 registers' next states are undecided:
           u_group_eval.scaled_b_q[10], u_group_eval.scaled_b_q[11], ...

Everything else passed on both: bench (16 of 16, the limit tests among
them), coverage, mutants (90 percent, control 100 percent), gate-level
simulation, frozen (ports, pins, pin order, outline and placement unchanged,
the removed cells excepted), goals, slack (setup +17.9 / +16.0 ps at SS,
hold +4.8 / +4.7 ps at FF), clocks, electrical, power, IR drop (6.7 mV,
1.06 percent / 8.0 mV, 1.27 percent), DRC, LVS, routing, crossings and RTL.
The undecided product bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 13 undecided bits are the member-b product ``sinr_b2_q x factor_b_q``,
which the patch does not touch. The ECO keeps release 1.3's gates for it,
while the patched RTL's synthesis, the check's reference, builds it anew,
and the check's prover stops at its conflict limit between two structures
of one multiplier. The RTL check passes on these bits on both grades.
Three tries to have sign-off prove them:

1. The reference as specified, the patched RTL's own synthesis with the
   grade's script and settings: the recorded runs above, 13 bits undecided
   on both grades.
2. An own proof of the two extracted cones (402 and 433 cells) in
   ``yosys-abc`` (``iprove``): no answer after 15 minutes.
3. A synthesis of the patched RTL told to build its operators as release
   1.3's synthesis had built them (the synthesis writes its choice of each
   operator to a file, which a later run can follow; the same run on the
   frozen RTL gave release 1.3's netlist byte for byte). It followed 58 of
   the 64 operators, but the product's cone still came out at 435 cells
   against release 1.3's 399, and ``signoff run --only equiv`` with it as
   the reference (1.0 GHz ECO layout, 1,501 s) left the same 13 bits
   undecided. Not kept.

4. The first try again, at the start of the next working session, with the
   same sign-off version (1.6d): ``signoff run --only equiv`` on the release
   build of commit 41f8b80 left the same 13 bits undecided on both grades
   (1,452 s and 1,374 s).

Not taken: a reference made from release 1.3's synthesized netlist with the
ECO's change applied. The check would then pass because the layout and the
reference share the product's structure, which moves the product's proof
out of the check instead of making it; and the reference would no longer be
the patched RTL's synthesis.

The items stay open in ``signoff/pending`` with reasons that start with
``tool:``, since the design holds what the check cannot decide. In their
place, ``make eco-cone-check`` (``scripts/cone_compare.py``, run by ``make
eco-own-checks``) takes the 13 registers' next-state cones from the ECO's
routed netlist and from the patched RTL's synthesis, which end at the same
29 register outputs (``sinr_b2_q``, ``factor_b_q``), and compares them for
all 2^29 values of those inputs, 64 at a time, with each cell's function
read from the kit's Liberty. That is a complete proof for these bits:

.. code-block:: text

   1.0 GHz: reference 433 gates, routed 402 gates, 29 inputs
   PASS cone_compare: 13 registers equal for all 536870912 values of 29 inputs (93 s)
   1.2 GHz: reference 536 gates, routed 480 gates, 29 inputs
   PASS cone_compare: 13 registers equal for all 536870912 values of 29 inputs (82 s)

With one XOR gate of the routed cone made an XNOR (``make
eco-cone-check-fails``) it found 6 of the 13 registers different and
failed, each with an input value that shows it.

Survivor 26 of the mutants check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check on both ECO configurations caught 27 of 30 mutants. Two
survivors, 8 and 23, survive in release 1.3 too and need an illegal reset
order. The third, 26, is new in this draw (``gre_res_tx.sv`` line 95,
``rank_triple[2]`` stuck at 1 in ``rank_triple[g] && pos_c == 4'(k)``). The
mutated netlist that the check simulates (``mutants/mutated.v`` of its run)
ties the bit in one term of the loop only, the term for position 13
(``pos_c == 4'hd``): a group ranked third that is a pair would show
candidate 13's UE as its third member if its position c were 13.

A pair never carries c = 13. The evaluator hands a pair on with c = 0
(its output stage loads ``out_pos_c`` with 0 where the group is not a
triple), and the ranker moves the triple bit and the positions only as one
group, so every entry that it shows is a triple or has c = 0. The mutant
therefore cannot change a reply from reset in functional operation, and no
test can catch it. The first account of it in the release record (a pair
would show candidate 0's UE) read the RTL line, not the mutated netlist.
With the triple bit of group 2 tied to 1 in every term, a copy of the
patched RTL does fail the patched bench (write_timing, limit_zero,
limit_edge, limit_triple and limit_change, each on a pair ranked third;
Verilator, seeds as in the bench list).

``make eco-pair-proof`` proves it on the patched RTL with sby (harnesses in
``eco/formal/pair_position.sv``, scan enable held at 0, each run starting in
reset, property-directed reachability in ABC), in three steps, and shows
with a cover each that the proved states are reached:

.. code-block:: text

   pass  evaluator        every group handed on after reset is a triple or has c = 0
   pass  ranker           every entry shown while rank_valid is high is a triple or has c = 0
   pass  reply            the transmitter and its copy with mutant 26 send the same stream
   pass  evaluator_cover  a pair handed on with position b other than 0 (step 13)
   pass  ranker_cover     rank_valid with a pair in entry 2 (step 31)
   pass  reply_cover      a pair sent as beat 2 of a reply (step 39)

The ranker's and the reply's proofs assume the evaluator's rule on the
ranker's input (proved by the first) and at least eight groups in a set
before its last; the second assumption is not proved, and rests on the
sequencer, which gives 10 groups at n = 4, the smallest legal set. The
mutant copy is made from the patched RTL by ``make``, which fails if the
change does not apply. The reply proof compares the valid, the ready
outputs, and the data and last bit of every beat while valid is high, so a
reply's data are compared as the bench reads them. The six tasks took
1 minute 44 s side by side (the reply proof about 95 s).

``make eco-pair-proof-fails`` drops the evaluator's rule from the ranker's
proof, and the eight-group floor from the ranker's and the reply's, and
each then fails with a trace (the reply's at step 25, 117 s, where a reply
of a short set sends an entry from before the reset that is a pair at
position 13). The equivalence tool of the tool notes, run on the mutated
RTL against the patched RTL's netlist, gave no answer (``tools/README.rst``).

So survivor 26 is equivalent in functional operation from reset, given
sets of at least eight groups, and no test can catch it. The mutants check still counts it as a survivor (its
report: 0 others proved equivalent).

The ECO LEFs equal the release 1.3 LEFs in size, pins and macro places
(``make eco-check-pins``, both grades). The view read-back of the ECO views,
the release runs from a clean checkout and ``--release`` are in
``runs/release_1.4.rst``: the same verdicts and figures on a clean build,
``SIGNOFF OPEN`` for each ECO configuration with the open item listed, and
``SIGNOFF FAIL ... failed: equiv`` in the release runs, which take no open
item.

Goals against their derivation, as sign-off counts them: cells added 391
and 470 against 460 and 470; removed 32 and 35 against 100; resized and
moved 0; nets rerouted 682 and 836 against 1000. The ECO run's own count of
rerouted nets (612 and 742) leaves out the nets that the router moved.

