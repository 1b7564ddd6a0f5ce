Revision B: the pair-correlation limit in the RTL
=================================================

Release 1.4 brought the register ``CORR_LIMIT`` and its score rule
(interface notes) to both grades as a functional ECO on each grade's routed
release 1.3 layout, and its sign-off left ``equiv`` open: the ECO layouts
keep release 1.3's gates for the unchanged member-b product, while the
check's reference, a synthesis of the patched RTL, builds it another way
(``runs/eco_corr_limit.rst``). Revision B puts the change into the RTL and
builds each grade's layout from revision B's own synthesis, so that the
handed-off netlist and the equivalence reference share their structure.

The change
----------

- ``rtl/`` is what release 1.4's RTL patch makes of release 1.3's RTL, and
  nothing else: applying the patch (kept at the release 1.4 commit a7d7d89
  as ``eco/corr_limit_rtl.patch``) to the RTL of commit f2a3cc3 gives
  revision B's five changed files byte for byte (``gre.sv`` +6,
  ``gre_csr.sv`` +30 -2, ``gre_fetch.sv`` +19 -4, ``gre_group_eval.sv``
  +36 -7, ``gre_log2.sv`` +3 -1, by ``git diff --stat``).
- No line was written again. The patch was written as RTL from the start:
  the read multiplexer takes the new word as one more branch of its
  priority chain, and the rate flops load 0 under ``clear`` as RTL would
  write them; the ECO's own gate-level shortcuts were in its change
  description at the gate level, which left head with it. So there is no
  line that differs from the patched RTL for a fresh reader to review.
- The model and bench are the locked ones, equal to what release 1.4's
  bench patch made of release 1.3's; the design's bench list adds the eight
  limit tests to the twelfth run (``+then=``), as the ECO configuration
  had, and ``tb/bench.mk`` lists them as runs 13 to 20.
- RTL freeze: revision B is frozen at commit be76d98 (plan, RTL freeze).
- The clock gating is as the plan's section on the limit gives it: the
  register block's 13 flops behind a gate of their own, as each SINR entry
  has; the core's settings copy on the settings group's gate; the per-set
  copy on the gate of the set's command registers; the compare's three
  flops on the evaluator's gate.

The layouts
-----------

Both grades ran the whole flow unchanged (``flow/`` and the grade settings
as at release 1.3), from revision B's synthesis, with release 1.3's frozen
pin placement, floorplan, macro places, outline, power grid, scan plan and
each grade's tree settings. No report of this job asked for a flow change
that its limits needed, so none was made (Weaknesses below lists what the
reports show).

Both layouts were built by ``make flow`` and ``make flow GRADE=1g2``, side
by side with four threads each, from the RTL of commit be76d98 and the flow
as release 1.3 left it; the commits up to the sign-off records, 42a9155,
change the own scan-capture check, CI and documents, not the RTL,
constraints or flow, and a clean clone of 42a9155 rebuilt both synthesized
netlists and routed DEFs byte for byte (``runs/release_2.0.rst``). Revision B's 1.0 GHz synthesis is byte for byte
the netlist that release 1.4 synthesized from the patched RTL as the ECO's
equivalence reference.

The flow's own timing after each stage, worst setup at SS and hold at FF on
``clk_core`` (ps), against release 1.3's layouts:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 GHz, 1.3
     - 1.0 GHz, rev. B
     - 1.2 GHz, 1.3
     - 1.2 GHz, rev. B
   * - global placement
     - -42.9 / -5.2
     - -2.2 / -4.6
     -
     -
   * - placement
     - +34.7 / -5.3
     - +36.1 / -4.6
     - +27.6 / -4.5
     - +20.7 / -4.5
   * - clock tree and hold repair
     - +24.6 / +10.0
     - +23.7 / +10.0
     - -4.9 / +9.9
     - +22.6 / +10.0
   * - global route
     - +20.5 / +7.9
     - +20.2 / +8.1
     - +10.5 / +8.0
     - +13.1 / +8.4
   * - recovery
     - +3.4 / +8.9
     - +1.1 / +9.3
     - +1.3 / +8.7
     - +1.3 / +8.7
   * - detailed route and timing ECO
     - +8.4 / +6.3
     - +8.8 / +6.6
     - +9.1 / +7.0
     - +8.6 / +6.7

Global routing ended with 30 gcell edges one track over the adjusted
capacity in the 1.0 GHz grade (26 after the recovery; release 1.3 had 36
and 59) and with 289 in the 1.2 GHz grade (345 after the recovery; release
1.3 had 86 and 97), every one with free tracks, and detailed routing ended
with 0 violations in both. The 1.2 GHz grade's overflow lies where release
1.3's did, in a column at x = 136 to 139 um along the lanes' east edge
(``reports/congestion.rpt``: 190 of 197 markers horizontal, 192 of them at
x = 136 to 139 um), but is three times as large (Weaknesses).

Sign-off
--------

``signoff run signoff/gre.toml --record`` and ``signoff run
signoff/gre_1g2.toml --record`` on those layouts, side by side with
``-j 4`` each, wrote the figures to ``runs/signoff.csv`` (commit 42a9155):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        36 of 36 items passed, 3023 s
   PASS  rtl          7 of 7 items passed, 5104 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_set=392 synth_cells=35333 die_area_um2=22135 core_area_um2=20851 cell_area_um2=7054.8 wire_length_um=3.0924e+05 power_mw=27.91 period_ns=1 setup_slack_ns=0.019047 hold_slack_ns=0.002201 timed_endpoints=42232 exceptions=6 excepted_endpoints=2794 max_delays_ns=13
   SIGNOFF PASS gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 253 s
   PASS  slack        36 of 36 items passed, 2156 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_set=392 synth_cells=36636 die_area_um2=22135 core_area_um2=20851 cell_area_um2=7452.4 wire_length_um=3.2917e+05 power_mw=35.308 period_ns=0.8333 setup_slack_ns=0.016462 hold_slack_ns=0.00534 timed_endpoints=43613 exceptions=6 excepted_endpoints=4174 max_delays_ns=12.5
   SIGNOFF PASS gre_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``equiv`` now proves each routed netlist equal to its own synthesis, which
is also the reference that release 1.4's ECO layouts could not be matched
with. ``rtl`` matches the routed netlist with revision B's RTL. The bench
(16 of 16 runs, with the eight limit tests in the twelfth), coverage
(99.4 percent of lines and 98.5 of branches), mutants (90 percent, 27 of
30; control 100 percent, 20 of 20) and gate-level simulation pass at both
grades' periods. ``make bench`` ran the 20 bench runs of ``tb/bench.mk`` in
Verilator and in the four-state simulator at 1.0 GHz: 20 and 20 passed
(15 minutes).

The mutants that survive are 8 (the ranker's pass-valid clear, unreachable
with legal resets), 23 (the fetch unit's old stage-2 reset) and 26 (the
transmitter's triple bit of the group ranked third in its term for position
13), each as in the release 1.4 ECO configurations' run: 8 and 23 since
release 1.2 (``runs/signoff_8.rst``), 26 shown unreachable by ``make
pair-proof`` (``runs/eco_corr_limit.rst``, Survivor 26 of the mutants
check). Three more were set aside by the command (a clock gate's test pin,
an SRAM address bit, report-table write data while idle).

Before and after
----------------

Each grade against release 1.3 and the release 1.4 ECO layout. Cells and
area are ``make breakdown``'s placed standard cells (fill, decap and taps
aside); timing by path class from ``make path-classes`` on each layout's
own sign-off parasitics, func mode (worst class first, then the classes
that changed most); insertion and skew from ``check-clocks`` (SS / FF,
``clk_core``); power from ``make breakdown`` and ``make idle-power`` on
each layout's sign-off run. The ECO layouts kept release 1.3's global
routes, so they have no overflow of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, ECO
     - 1.0 GHz, rev. B
     - 1.2 GHz, 1.3
     - 1.2 GHz, ECO
     - 1.2 GHz, rev. B
   * - Cells synthesized
     - 35,136
     - 35,136 + 391 by the ECO
     - 35,337
     - 36,392
     - 36,392 + 470 by the ECO
     - 36,640
   * - Cells placed, cell area
     - 39,705, 7,039.2 um2
     - 40,064, 7,083.0 um2
     - 39,518, 7,054.8 um2
     - 43,396, 7,435.5 um2
     - 43,831, 7,488.8 um2
     - 43,581, 7,452.4 um2
   * - Setup at SS, worst (class)
     - +20.2 (evaluator scaling)
     - +17.9 (evaluator scaling)
     - +19.1 (evaluator scaling)
     - +16.7 (sequencer)
     - +16.0 (sequencer)
     - +16.5 (lane product)
   * - Setup: lane product, sequencer, log2 and score, ranker compare
     - +20.6, +27.6, +21.6, +47.1
     - +20.7, +27.6, +21.5, +47.1
     - +21.9, +26.2, +26.9, +36.8
     - +19.5, +16.7, +20.4, +27.1
     - +19.4, +16.0, +20.4, +27.0
     - +16.5, +21.6, +22.6, +26.8
   * - Hold at FF, worst (class)
     - +4.8 (SRAM pins)
     - +4.8 (SRAM pins)
     - +2.2 (ports)
     - +6.3 (ports)
     - +4.7 (SRAM pins)
     - +5.3 (ports)
   * - Hold: SRAM pins, ports, scan hops, fetch unit
     - +4.8, +7.3, +9.4, +15.6
     - +4.8, +5.6, +7.3, +5.5
     - +11.9, +2.2, +8.1, +13.9
     - +6.6, +6.3, +8.7, +19.4
     - +4.7, +6.4, +8.7, +17.8
     - +9.2, +5.3, +8.1, +12.4
   * - Hold buffers
     - 677
     - 708
     - 951
     - 872
     - 920
     - 957
   * - Clock gates in the netlist (RTL)
     - 345 (93)
     - 348 (94)
     - 325 (94)
     - 1,018 (93)
     - 1,026 (94)
     - 1,016 (94)
   * - Insertion at most, SS; skew SS / FF
     - 278.0 ps; 48.9 / 43.5 ps
     - 282.4 ps; 53.1 / 43.6 ps
     - 285.0 ps; 58.8 / 46.6 ps
     - 246.6 ps; 46.8 / 33.5 ps
     - 253.4 ps; 53.6 / 39.6 ps
     - 257.5 ps; 58.2 / 50.6 ps
   * - Global-route overflow, edges (after recovery)
     - 36 (59)
     - as 1.3
     - 30 (26)
     - 86 (97)
     - as 1.3
     - 289 (345)
   * - Own cells' power on the workload (SoC figure)
     - 5.516 mW (16.5 mW)
     - 5.557 mW (16.6 mW)
     - 5.443 mW (16.4 mW)
     - 8.376 mW (21.6 mW)
     - 8.441 mW (21.6 mW)
     - 8.436 mW (21.6 mW)
   * - Own cells' power at rest
     - 1.494 mW
     - 1.516 mW
     - 1.502 mW
     - 3.481 mW
     - 3.532 mW
     - 3.528 mW

Other figures of revision B (sign-off and own checks): SLVT 0.75 and 1.89
percent; register-file net 44.09 and 29.21 um; IR drop 6.7 mV (1.06
percent) and 8.04 mV (1.28 percent); clock slew at the registers 45.1 and
51.2 ps at TT; clk_cfg skew 8.9 / 8.6 ps and 13.6 / 8.7 ps (SS / FF); 0
router and 0 DRC violations; 392 cycles per set; timed scan capture 10,146
of 10,146 bits compared with 0 mismatches and 0 timing-check violations at
SS and FF on both grades (``runs/scan_capture.rst``); every own check
passes (``runs/release_2.0.rst``). The scan chains: 15 ``clk_core`` chains
of 633 and 634 flops and the ``clk_cfg`` chain of 644.

Revision B's layouts land between release 1.3's and the ECO's: the 1.0 GHz
grade's own cells draw 0.073 mW less than release 1.3's on the workload
(logic 1.630 against 1.693 mW, registers 0.766 against 0.800 mW, the clock
network 0.020 mW more), while the ECO had added 0.041 mW. The 1.2 GHz grade
draws 0.060 mW more than release 1.3's, about as much as the ECO added.

Weaknesses
----------

- Hold buffers in the 1.0 GHz grade rose from 677 to 951 (73.1 um2, 0.002
  mW). 203 of the new ones sit on the fetch unit's set-command registers
  (``set_ue_q`` 171, ``set_corr_limit_q`` 17, ``set_tag_q`` 9,
  ``set_n_q`` 6), whose data come straight from the command receiver's
  flops. A timing query at FF on the sign-off parasitics shows why: the
  tree builder left the set-command gate (now 154 flops with the 13 new
  ones) as one cell early in the tree, at 85.2 ps, with a deep branch below
  it, so those flops' clocks come at 159 to 161 ps against 122 to 127 ps
  at the launching flops; in release 1.3 it had copied the gate and they
  came at about 150 ps. The next fix is the 1.2 GHz grade's setting that
  copies gates over 64 flops into groups before the tree, for this gate
  alone; it was not tried, since no limit asks for it.
- The 1.2 GHz grade's global routing ends with 289 gcell edges over (345
  after the recovery) against release 1.3's 86 (97), in the same column
  along the lanes' east edge, and detailed routing again starts from there
  and ends clean. The aim of starting detailed routing with no overflow
  stays unmet in both grades.
- Skew rose to 58.8 ps (1.0 GHz) and 58.2 ps (1.2 GHz) at SS, within the
  80 ps limit and the 60 ps aim, but with 1.2 and 1.8 ps of the aim left;
  the tree builder's copies, which placement decides, set it.
- The 1.0 GHz grade's least hold slack is +2.2 ps at FF, on ``cfg_wdata``
  into ``u_csr/write_data_q`` against the port's 0 ps hold budget (release
  1.3: +4.8 ps on the SRAM pins).

Release 1.4's ECO
-----------------

The ECO's patches, configurations, pending rows, make rules and the scripts
only it used (the ECO stage script, the cone extraction and the cone
comparison) left head at commit 0931420; they stay at release 1.4's
release commit a7d7d89, from which release 1.4 is rebuilt. The proofs that
mutant 26 cannot change a reply moved to ``formal/`` and run on the RTL
(``make pair-proof``, in ``make signoff`` and CI). The flow's own timing ECO
stage stays.
