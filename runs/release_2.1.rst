Release 2.1
===========

Release 2.1 hands off both grades of revision B with the clock-gate
structure planned by the layout flow (``runs/clock_structure.rst``). Run: a
fresh clone of commit 1245d0c beside the locked limits, with an empty
``build/`` and an empty home folder. ``make signoff GRADE=1g2`` (``SIGNOFF_JOBS=4``)
and ``make flow views`` for the 1.0 GHz grade, which the 1.2 GHz grade's
``check-grades`` reads, started side by side, and ``signoff run
signoff/gre_1g2.toml --release -j 4`` started on the same build once the
grade's views were written. Once the 1.0 GHz grade's record had landed, the
clone was moved to commit 3f82ba1, which adds only those records to
``runs/signoff.csv``, and ``make signoff`` (``SIGNOFF_JOBS=4``) and
``signoff run signoff/gre.toml --release -j 4`` started on the same build.
Up to four sign-off runs shared the machine. The commits after 3f82ba1
change documents and records only.

Both grades' synthesized netlists and routed DEFs equal those of the
working build from which the recorded sign-off runs were made, byte for
byte (``cmp`` on ``gre_synth.v`` and ``final.def`` of ``build/synth_1g2``,
``build/flow_1g2`` and ``build/flow``).

``make signoff``, 115 minutes of the clone's build (its layout and views
were already built there):

.. code-block:: text

   PASS slvt: 1.11% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 28.59 um, limit under 60 um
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
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_set=392 synth_cells=35333 die_area_um2=22135 core_area_um2=20851 cell_area_um2=7025.7 wire_length_um=3.1564e+05 power_mw=28.26 period_ns=1 setup_slack_ns=0.018857 hold_slack_ns=0.007563 timed_endpoints=42298 exceptions=6 excepted_endpoints=2860 max_delays_ns=13
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check
   lef gre 175.176 x 126.36 um, 419 pins; 4 macros
   PASS grades: same size, pins and macro places

``make signoff GRADE=1g2``, 130 minutes:

.. code-block:: text

   PASS slvt: 1.21% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 33.90 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow_1g2/final.v shift their reported lengths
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
   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_set=392 synth_cells=36636 die_area_um2=22135 core_area_um2=20851 cell_area_um2=7297.2 wire_length_um=3.2185e+05 power_mw=33.953 period_ns=0.8333 setup_slack_ns=0.018121 hold_slack_ns=0.00402 timed_endpoints=42307 exceptions=6 excepted_endpoints=2868 max_delays_ns=12.5
   SIGNOFF PASS gre_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check
   lef gre 175.176 x 126.36 um, 419 pins; 4 macros
   PASS grades: same size, pins and macro places      (check-slot, against release 1.3)
   lef gre 175.176 x 126.36 um, 419 pins; 4 macros
   PASS grades: same size, pins and macro places      (check-grades, against the 1.0 GHz grade)

The figures of both runs equal the recorded runs' (``runs/signoff.csv``,
``runs/clock_structure.rst``) digit for digit.

Release runs on the same build, 109 and 108 minutes:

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
7.7 ps of slack at 1.0 GHz and 4.2 ps at 1.2 GHz, AXI4-Lite input hold at
FF), and the GDS and LEF as the integration notes give them. The hand-off
views of each grade are in ``build/flow/views`` and ``build/flow_1g2/views``:
GDS, LEF, netlist, SPEF at SS and FF, and a Liberty model and a standalone
SDC for func and shift at SS and FF.

Release 2.1's targets for the clock structure are met on both grades but
one: the 1.0 GHz grade's own cells draw 5.792 mW on the workload and
1.781 mW at rest, above release 2.0's 5.443 and 1.502 mW. Three attempts
are recorded (``runs/clock_structure.rst``), and the release goes on with
this layout, which keeps every limit and meets the skew and hold targets.

Not run for this release: the mutants check outside sign-off (it is part of
each sign-off run above), ``make bench`` and ``make bench GRADE=1g2`` (the
RTL, model and bench are revision B's, unchanged; sign-off's bench ran at
each grade's period), and ``make idle-power`` and ``make breakdown`` on the
clone (they ran on the working build's recorded layouts, which the clone
rebuilt byte for byte).
