Release 2.0
===========

Release 2.0 hands off both grades of revision B, the pair-correlation limit
in the RTL (``runs/revision_b.rst``). Run: a fresh clone of commit 42a9155
beside the locked limits, with an empty ``build/`` and an empty home folder.
``make signoff`` and ``make signoff GRADE=1g2`` ran side by side in that
clone (four threads for the flow and ``SIGNOFF_JOBS=4`` each). Once each
grade's layout was built there (its views being written), ``signoff run
signoff/gre.toml --release`` and ``signoff run signoff/gre_1g2.toml
--release`` started on the same build with ``-j 4`` each, so four sign-off
runs shared the machine. The commits after 42a9155 change documents and
records only.

Both grades' synthesized netlists and routed DEFs equal those of the
working build from which the recorded sign-off runs were made, byte for
byte (``cmp`` on ``gre_synth.v`` and ``final.def`` of ``build/synth``,
``build/flow``, ``build/synth_1g2`` and ``build/flow_1g2``). The GDS files
differ only in the dates of their library and structure records (records
BGNLIB and BGNSTR; every other record equal).

``make signoff``, 134 minutes:

.. code-block:: text

   PASS slvt: 0.75% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 44.09 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   capture SS: 10146 bits compared, 0 unknown in the reference (0.00%, limit 1%), 0 mismatches
   capture FF: 10146 bits compared, 0 unknown in the reference (0.00%, limit 1%), 0 mismatches
   PASS reset_x: no control output unknown after reset
   PASS own checks
   pass  evaluator
   pass  ranker
   pass  reply
   pass  evaluator_cover
   pass  ranker_cover
   pass  reply_cover
   PASS  lock         3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_set=392 synth_cells=35333 die_area_um2=22135 core_area_um2=20851 cell_area_um2=7054.8 wire_length_um=3.0924e+05 power_mw=27.91 period_ns=1 setup_slack_ns=0.019047 hold_slack_ns=0.002201 timed_endpoints=42232 exceptions=6 excepted_endpoints=2794 max_delays_ns=13
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check
   lef gre 175.176 x 126.36 um, 419 pins; 4 macros
   PASS grades: same size, pins and macro places

``make signoff GRADE=1g2``, 142 minutes:

.. code-block:: text

   PASS slvt: 1.89% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 29.21 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow_1g2/final.v shift their reported lengths
   capture SS: 10146 bits compared, 0 unknown in the reference (0.00%, limit 1%), 0 mismatches
   capture FF: 10146 bits compared, 0 unknown in the reference (0.00%, limit 1%), 0 mismatches
   PASS reset_x: no control output unknown after reset
   PASS own checks
   pass  reply
   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_set=392 synth_cells=36636 die_area_um2=22135 core_area_um2=20851 cell_area_um2=7452.4 wire_length_um=3.2917e+05 power_mw=35.308 period_ns=0.8333 setup_slack_ns=0.016462 hold_slack_ns=0.00534 timed_endpoints=43613 exceptions=6 excepted_endpoints=4174 max_delays_ns=12.5
   SIGNOFF PASS gre_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check
   PASS grades: same size, pins and macro places      (check-slot, against release 1.3)
   PASS grades: same size, pins and macro places      (check-grades, against the 1.0 GHz grade)

(The 1.2 GHz block shows one of its six proof lines; all six passed.) The
figures of both runs equal the recorded runs' (``runs/signoff.csv``,
``runs/revision_b.rst``) digit for digit.

Release runs on the same build, 114 and 113 minutes:

.. code-block:: text

   signoff run signoff/gre.toml --release -j 4 --out build/signoff/release
   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/gre_1g2.toml --release -j 4 --out build/signoff/release_1g2
   PASS  lock         2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give ``release: true`` and nothing left out; their figures equal
the recorded ones.

The views read back (``make views-check``): setup and hold WNS of the
netlist, SPEF and standalone SDC within 0.1 ps of sign-off in both modes at
SS and FF, every Liberty model within every port group's budget (at least
2.3 ps of slack at 1.0 GHz and 5.8 ps at 1.2 GHz, input hold at FF), and
the GDS and LEF as the integration notes give them. The hand-off views of
each grade are in ``build/flow/views`` and ``build/flow_1g2/views``: GDS,
LEF, netlist, SPEF at SS and FF, and a Liberty model and a standalone SDC
for func and shift at SS and FF.

Not run for this release: the mutants check outside sign-off (it is part of
each sign-off run above), and ``make bench GRADE=1g2`` (the sign-off bench
ran at the grade's period; ``make bench`` ran at 1.0 GHz,
``runs/revision_b.rst``).
