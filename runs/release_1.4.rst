Release 1.4
===========

Release 1.4 hands off both grades' ECO layouts, which add the
pair-correlation limit ``CORR_LIMIT`` to release 1.3's routed layouts
(``runs/eco_corr_limit.rst``). Run: a fresh clone of commit 41f8b80 beside
the locked limits, with an empty ``build/`` and an empty home folder.
``make signoff`` and ``make signoff GRADE=1g2`` ran side by side in that
clone (four threads for the flow and ``SIGNOFF_JOBS=4`` each); each builds
the grade's release 1.3 layout, its own checks, sign-off, views and view
read-back, then the ECO layout with the same steps. Then ``signoff run ...
--release`` ran on each ECO configuration on that build. The commits after
41f8b80 add the member-b product's own comparison (``make
eco-cone-check``), the ECO's power breakdown, CI's order of steps, and
documents and records; none changes a layout, a layout script or a
configuration.

Both grades' synthesized netlists and routed DEFs, release 1.3's and the
ECO's, equal those of the working build from which the recorded sign-off
runs were made, byte for byte (``cmp`` on ``gre_synth.v`` and
``final.def`` of ``build/synth``, ``build/flow``, ``build/synth_eco``,
``build/flow_eco`` and the 1.2 GHz grade's folders).

``make signoff``, 165 minutes, of which the ECO's sign-off run took 98:

.. code-block:: text

   PASS slvt: 0.74% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 43.09 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   PASS scan_capture SS
   PASS scan_capture FF
   PASS reset_x: no control output unknown after reset
   PASS own checks
   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check
   applying eco/corr_limit_rtl.patch
   applying eco/corr_limit_bench.patch
   PASS slvt: 0.77% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 43.09 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow_eco/final.v shift their reported lengths
   capture SS: 10131 bits compared, 15 unknown in the reference (0.15%, limit 1%), 0 mismatches
   capture FF: 10131 bits compared, 15 unknown in the reference (0.15%, limit 1%), 0 mismatches
   PASS reset_x: no control output unknown after reset
   PASS own checks
   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   OPEN  equiv        5 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN gre_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   PASS views-check
   PASS grades: same size, pins and macro places

``make signoff GRADE=1g2``, 169 minutes:

.. code-block:: text

   PASS slvt: 2.26% of standard cells are SLVT, limit 25%
   PASS own checks
   PASS  lock         2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check
   PASS grades: same size, pins and macro places
   PASS slvt: 2.39% of standard cells are SLVT, limit 25%
   PASS rf_wire: longest storage to operand net 28.55 um, limit under 60 um
   capture SS: 10131 bits compared, 15 unknown in the reference (0.15%, limit 1%), 0 mismatches
   capture FF: 10131 bits compared, 15 unknown in the reference (0.15%, limit 1%), 0 mismatches
   PASS own checks
   PASS  frozen       6 of 6 items passed
   OPEN  equiv        5 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN gre_1g2_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   PASS views-check
   PASS grades: same size, pins and macro places

So release 1.3 stays signed off on both grades by this run: ``SIGNOFF PASS
gre: 29 passed`` and ``SIGNOFF PASS gre_1g2: 29 passed``, with the locked
files compared and every figure of the record (16 of 16) equal. The ECO
layouts' every check passed but ``equiv``, whose 13 undecided bits of the
member-b product are open in ``signoff/pending`` (reason ``tool:``); the
record check found every figure of the recorded ECO runs again (16 of 16).
The views of both ECO layouts (GDS, LEF, netlist, SPEF, and a Liberty model
and an SDC for func and shift at SS and FF) were read back by the views
check, and each ECO LEF equals release 1.3's in size, pins and macro places
(``grades``, the compare of ``make check-grades``).

The mutants check passed on both ECO configurations (27 of 30 caught, all
control mutants caught), with three survivors: 8 and 23, which survive in
release 1.3 too and need an illegal reset order, and 26, new in this draw:
``gre_res_tx.sv`` line 95, ``rank_triple[2]`` stuck at 1, which would give
a pair ranked third the UE of candidate 0 as its third member. No test
ranks a pair third in a set whose candidate 0 is a UE other than 0. That
test is not written yet (see the README's weaknesses).

The member-b product's comparison
---------------------------------

``make signoff`` at commit 41f8b80 does not yet run ``eco-cone-check``, which
came with commit 60e4449. Its command (``scripts/cone_compare.py``, with the
arguments that ``make eco-cone-check`` gives it) ran on this release build
while the release runs went on:

.. code-block:: text

   1.0 GHz: PASS cone_compare: 13 registers equal for all 536870912 values of 29 inputs (78 s)
   1.2 GHz: PASS cone_compare: 13 registers equal for all 536870912 values of 29 inputs (75 s)
   1.0 GHz, one XOR made XNOR: FAIL cone_compare: 6 of 13 registers differ (82 s)

The release runs
----------------

The two ran side by side with four jobs each, started when the ECO layouts
and their views were built and the ECO sign-off runs of ``make signoff``
were still going (97.2 minutes for the 1.0 GHz grade, 100.3 for
the 1.2 GHz grade). Both reports say ``release: true``, with nothing left
unrun. A release run does not accept an open item, so ``equiv``, open in
the sign-off runs above, fails here:

.. code-block:: text

   $ signoff run signoff/gre_eco.toml -j 4 --release --out build/signoff/release_eco
   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   ERROR equiv        5 of 6 items passed
           error registers: 13 of 10159 registers' next states are undecided:
           u_group_eval.scaled_b_q[10], ... [open: tool: ...]
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL gre_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

   $ signoff run signoff/gre_1g2_eco.toml -j 4 --release --out build/signoff/release_eco_1g2
   SIGNOFF FAIL gre_1g2_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every other check of both runs passed (placement, size, grid, structure,
design, frozen, LVS, crossings, parasitics, electrical, slack, corners,
routing, macros, bench, power, exceptions, clocks, constraints, SDC,
coverage, IR drop, RTL match, gate-level simulation, DRC, mutants, goals,
record), with the figures of the recorded runs.

Release 1.4 is therefore released with its ECO layouts not signed off:
every check and target holds but the equivalence proof of the member-b
product's 13 bits, which ``signoff/pending`` lists and the own comparison
above stands in for. Release 1.3's layouts, signed off, stay buildable from
the same tree.

After the release
-----------------

Later commits change no layout, layout script, configuration, patch or
limit, so the runs above stand for them. What they add:

- Survivor 26 of the mutants check, described above as a test not yet
  written, is equivalent: the check's mutated netlist ties the triple bit
  in the term for position 13 only, and a ranked pair carries position
  c = 0. ``make eco-pair-proof`` (part of the ECO's own checks and of CI)
  proves that the transmitter and a copy with the mutant send the same
  stream from reset, given the evaluator's rule, which it proves too, and
  sets of at least eight groups, which it assumes; ``make
  eco-pair-proof-fails`` shows each dropped assumption failing the proof
  (``runs/eco_corr_limit.rst``, Survivor 26 of the mutants check). These
  targets ran on the working build's patched sources, which the same
  patches make; ``make signoff`` at commit 41f8b80 did not run them.
- ``signoff run --only equiv`` on this release build, in a later session
  with the same sign-off version (1.6d), left the same 13 bits undecided on
  both grades (1,452 s and 1,374 s). The item stays open.

``make signoff`` at commit ac1e7e5
----------------------------------

Run: a fresh clone of commit ac1e7e5 beside the locked limits, with an
empty ``build/`` and home folder, ``make signoff SIGNOFF_JOBS=4`` and ``make
signoff GRADE=1g2 SIGNOFF_JOBS=4`` side by side (177 and 181 minutes). This
commit's ECO own checks hold the member-b product's comparison and the
pair-position proofs, which ``make signoff`` at 41f8b80 did not run. No
``--release`` run followed; the release runs above stand.

.. code-block:: text

   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS cone_compare: 13 registers equal for all 536870912 values of 29 inputs (91 s)
   pass  evaluator / ranker / reply / evaluator_cover / ranker_cover / reply_cover
   PASS own checks
   OPEN  equiv        5 of 6 items passed, 2882 s
   SIGNOFF OPEN gre_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

   SIGNOFF PASS gre_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS cone_compare: 13 registers equal for all 536870912 values of 29 inputs (77 s)
   OPEN  equiv        5 of 6 items passed, 3307 s
   SIGNOFF OPEN gre_1g2_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Both grades' synthesized netlists and routed DEFs, release 1.3's and the
ECO's, equal those of the release runs above byte for byte; the record
check passed 16 of 16 on all four runs; the own checks, the views check and
the LEF compare passed on all four layouts. ``equiv`` left the same 13 bits
undecided, with sign-off 1.6d.

