Run records
===========

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, setup) and the fast corner (FF, hold) in functional mode.
A figure marked (flow) is the layout flow's own analysis; one marked (sign-off)
is the sign-off command's, on parasitics that it extracted itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_, N = 12 to 16
     - 616721b
     - synthesis
     - 0 to +4 (estimate)
     - 0
     -
     -
     -
     - 9,528 at N = 16, macros included
   * - `First layout <first_layout.rst>`_, N = 12
     - 616721b
     - GDS
     - +28.0 (flow)
     - 0
     - +11.5 (flow)
     - 188 edges by one track
     - 0
     - 8,447 synthesized
   * - `First sign-off <signoff_1.rst>`_, N = 16
     - a64d83c
     - whole sign-off
     - +35.4 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0 after detailed route
     - 0
     - 7,497 cells, 3,511 macros
   * - `Register-file slices <rf_slices.rst>`_
     - 1474fb4
     - GDS
     - +14.7 (flow)
     - 0
     - +8.1 (flow)
     - 0 after detailed route
     - not run
     - 7,479 cells
   * - `Third sign-off <signoff_3.rst>`_
     - 1474fb4
     - whole sign-off
     - +24.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0 after detailed route
     - 1 (V0.M1.AUX.3)
     - 7,479 cells
   * - `Clock edges <clock_slew.rst>`_, six runs
     - 8fea31f to acacd0f
     - GDS
     - +19.3 to +28.7 (flow)
     - 0
     - +3.2 to +7.0 (flow)
     - one run stopped in detailed placement
     - not run
     -
   * - `Fourth sign-off <signoff_4.rst>`_, and make signoff from a clean checkout
     - acacd0f, e40bc97
     - whole sign-off
     - +32.4 (sign-off)
     - 0
     - -2.8 (sign-off)
     - 0 after detailed route
     - 0
     - 45,898 placed cells
   * - `Fifth sign-off <signoff_5.rst>`_
     - 116248c
     - whole sign-off
     - +32.3 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0 after detailed route
     - 0
     - 48,133 placed cells
   * - `Clean build <signoff_5.rst>`_, make signoff
     - a5b8a13
     - whole sign-off
     - +32.3 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0 after detailed route
     - 0
     - 48,133 placed cells
   * - `Flow and sign-off views <view_comparison.rst>`_, per endpoint
     - 116248c
     - timing sessions on the fifth sign-off's layout
     - +23.1 (flow), +32.3 (sign-off)
     - 0
     - near-critical hold 16.1 ps worse in sign-off, 4.9 ps after the fix
     -
     -
     -
   * - `Clock skew <clock_skew.rst>`_, six tree settings
     - f2c447f and scratch settings
     - clock tree
     - +20.4 to +22.3 (flow, estimate)
     - 0
     - +9.3 to +10.0 (flow, estimate)
     -
     -
     - clk_core skew 34.0 to 73.9 ps (own measure)
   * - `Sixth sign-off <signoff_6.rst>`_
     - f2c447f
     - whole sign-off
     - +39.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0 after detailed route
     - 0
     - 45,358 placed cells
   * - `Worst paths <worst_paths.rst>`_
     - f2c447f
     - sign-off timing facts
     - +39.0 (sign-off), all ten worst in the lanes
     - 0
     - +7.1 (sign-off)
     -
     -
     -
   * - `Hand-off views read back <view_readback.rst>`_
     - f2c447f layout, 968c379 scripts
     - views
     - +39.02 (views)
     - 0
     - +7.11 (views)
     -
     -
     -
   * - `Release 1.0 <release_1.0.rst>`_, make signoff and the release run
     - c998c42
     - whole sign-off, release bars, views read back
     - +39.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0 after detailed route
     - 0
     - 45,358 placed cells
   * - `Baseline 1.0 <baseline_1.0.rst>`_, power, area and hold buffers by class
     - c998c42 runs
     - breakdown of the release 1.0 layout and sign-off run
     - +39.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     -
     -
     - 45,358 placed cells, 7,497 cells, 8.097 mW own cells
   * - `Scan chains by clock group <scan_chains_1.1.rst>`_, two orders and four repairs
     - 03eff79 to da92c8e
     - tree stage, then GDS
     - +5.3 to +35.4 (flow)
     - 0
     - +6.2 to +8.9 (flow)
     - 0 after detailed route
     - 0 (router)
     - hold buffers 3,667 to 746; 42,126 to 43,999 cells in the flow netlist
   * - `Power and area recovery <recovery_1.1.rst>`_, three sign-off runs that failed only the record, one tree trial
     - bb7737f to 57dcb85
     - whole sign-off
     - +17.7 to +32.3 (sign-off)
     - 0
     - +5.3 to +7.2 (sign-off)
     - 0 after detailed route
     - 0
     - 7,251 to 7,273 cells
   * - `Seventh sign-off <signoff_7.rst>`_
     - da92c8e
     - whole sign-off
     - +20.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0 after detailed route
     - 0
     - 42,568 placed cells, 7,244 cells
   * - `Release 1.1 <release_1.1.rst>`_, make signoff and the release run
     - b230d26
     - whole sign-off, release bars, views read back
     - +20.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0 after detailed route
     - 0
     - 42,568 placed cells
   * - `Baseline 1.1 <baseline_1.1.rst>`_, power by class and unit, idle power
     - b230d26 runs, 5768f8a
     - breakdown and idle simulation of the release 1.1 layout
     - +20.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     -
     -
     - 42,568 placed cells, 7.768 mW own cells, 4.289 mW at rest
   * - `Clock gating <clock_gating_1.2.rst>`_, seven layout runs, two sign-off runs that failed only the record, one that stopped
     - 4703ffa to cd729ba
     - GDS, and whole sign-off for g2 and g4
     - +20.2 to +27.2 (sign-off)
     - 0
     - +4.8 to +7.2 (sign-off)
     - 0 after detailed route
     - 0
     - 39,322 to 39,705 placed cells; 5.5 to 5.9 mW own cells
   * - `Eighth sign-off <signoff_8.rst>`_
     - cd729ba
     - whole sign-off
     - +20.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0 after detailed route
     - 0
     - 39,705 placed cells, 7,039 cells, 5.516 mW own cells
   * - `Release 1.2 <release_1.2.rst>`_, make signoff and the release run
     - 959b214
     - whole sign-off, release bars, views read back
     - +20.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0 after detailed route
     - 0
     - 39,705 placed cells
   * - `1.2 GHz grade <grade_1g2.rst>`_: release 1.2's layout timed at 1.2 GHz
     - 995ac76
     - sign-off slack on the routed layout
     - -146.5 (sign-off)
     - -80,885
     - +4.8 (sign-off, unchanged)
     - as release 1.2
     - as release 1.2
     - 982 of 20,933 endpoints fail setup
   * - `1.2 GHz grade <grade_1g2.rst>`_, r1 and r2
     - 995ac76
     - GDS; whole sign-off on r2
     - +8.6 and +7.5 (flow); r2 passed sign-off's slack check
     - 0
     - +7.4 and +7.2 (flow)
     - 86 to 111 gcell edges one track over the adjusted capacity
     - 0
     - r2: 16 open inputs after the scan restitch
   * - `1.2 GHz grade <grade_1g2.rst>`_, t1, t2 and t6 (branch buffers, no builder copies)
     - edde80b to 1d301e6
     - GDS
     - +6.6, +8.1, +3.9 (flow)
     - 0
     - +6.2, +7.2, +6.8 (flow)
     - as r2
     - 0
     - skew 64.9, 66.9, 69.4 ps at SS
   * - `1.2 GHz grade <grade_1g2.rst>`_, r3, and its sign-off record
     - 29ef201
     - whole sign-off
     - +16.7 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 86 gcell edges one track over the adjusted capacity; 0 after detailed route
     - 0
     - 43,396 placed cells, 7,435 um2, 8.376 mW own cells
   * - `Timed scan capture <scan_capture.rst>`_, both grades
     - 970944a, 29ef201
     - gate-level simulation with SDF
     -
     -
     -
     -
     -
     - 0 mismatches, 0 timing-check violations at SS and FF
   * - `Release 1.3 <release_1.3.rst>`_, make signoff and the release runs of both grades
     - 3b08c9c
     - whole sign-off, release bars, views read back, both grades
     - +20.2 and +16.7 (sign-off)
     - 0
     - +4.8 and +6.3 (sign-off)
     - 0 after detailed route
     - 0
     - 39,705 and 43,396 placed cells
   * - `1.2 GHz grade <grade_1g2.rst>`_, t7 (global-route adjustment 20 percent on M2, M4, M6), taken back
     - ee02754 with the change
     - GDS
     - +11.0 (flow)
     - 0
     - +8.4 (flow)
     - 32 and 38 gcell edges one track over the adjusted capacity
     - 0
     - a new tightest area at 104 percent by the south pins
   * - `ECO, pair-correlation limit <eco_corr_limit.rst>`_, 1.0 GHz, tries 1 to 8
     - a19aa6d
     - sign-off: 28 passed, equiv failed (13 bits undecided)
     - +17.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - not measured
     - 0 router violations, DRC passed
     - 40,068 cells without fill and taps
   * - `ECO, pair-correlation limit <eco_corr_limit.rst>`_, 1.2 GHz, tries 1 to 8
     - a19aa6d
     - sign-off: 28 passed, equiv failed (13 bits undecided)
     - +16.0 (sign-off)
     - 0
     - +4.7 (sign-off)
     - not measured
     - 0 router violations, DRC passed
     - 43,835 cells without fill and taps

   * - `ECO, pair-correlation limit <eco_corr_limit.rst>`_, equivalence tries 2 and 3 and the product's exhaustive comparison, both grades
     - 41f8b80 (comparison at 60e4449)
     - sign-off equiv alone; own comparison of the member-b product
     -
     -
     -
     -
     -
     - 13 bits undecided with either reference; 13 registers equal for all 2^29 inputs
   * - `Release 1.4 <release_1.4.rst>`_, make signoff and the release runs of both grades
     - 41f8b80
     - whole sign-off of release 1.3 and ECO layouts, release bars, views read back, both grades
     - +17.9 and +16.0 (sign-off, ECO)
     - 0
     - +4.8 and +4.7 (sign-off, ECO)
     - 0 after detailed route
     - 0
     - 40,064 and 43,831 placed cells (ECO)
   * - `ECO, pair-correlation limit <eco_corr_limit.rst>`_, equivalence try 1 again, both grades
     - 41f8b80 (release build)
     - sign-off equiv alone, signoff 1.6d, a later session
     -
     -
     -
     -
     -
     - the same 13 bits undecided (1,452 s and 1,374 s)
   * - `ECO, pair-correlation limit <eco_corr_limit.rst>`_, survivor 26 of the mutants check
     - cc8c95e
     - proofs on the patched RTL (evaluator, ranker, transmitter against a copy with the mutant); three faults
     -
     -
     -
     -
     -
     - mutant proved unable to change a reply from reset (sets of eight groups or more assumed); each fault fails
   * - `Release 1.4 <release_1.4.rst>`_, make signoff again with the ECO's newer own checks, both grades
     - ac1e7e5
     - whole sign-off of release 1.3 and ECO layouts, own checks with the cone comparison and the pair-position proofs, views read back
     - +17.9 and +16.0 (sign-off, ECO)
     - 0
     - +4.8 and +4.7 (sign-off, ECO)
     - 0 after detailed route
     - 0
     - the same netlists and DEFs as the release runs; equiv open as before
   * - `Revision B <revision_b.rst>`_, both grades laid out from revision B's synthesis, sign-off records
     - 42a9155 (layouts of the RTL of be76d98)
     - whole sign-off, both grades
     - +19.0 and +16.5 (sign-off)
     - 0
     - +2.2 and +5.3 (sign-off)
     - 30 and 289 edges by one track at global route; 0 after detailed route
     - 0
     - 39,518 and 43,581 placed cells; 7,054.8 and 7,452.4 um2
   * - `Timed scan capture <scan_capture.rst>`_, SRAM read data held
     - 832c774
     - own check on revision B's layouts, both grades, SS and FF
     -
     -
     -
     -
     -
     - 10,146 of 10,146 bits compared, 0 mismatches; one SRAM's data inverted gives 128
   * - `Release 2.0 <release_2.0.rst>`_, make signoff and the release runs of both grades
     - 42a9155
     - whole sign-off, release bars, views read back, slot check, both grades
     - +19.0 and +16.5 (sign-off)
     - 0
     - +2.2 and +5.3 (sign-off)
     - as revision B
     - 0
     - the same netlists and DEFs as the recorded layouts; SIGNOFF PASS on both, release true
   * - `Clock structure <clock_structure.rst>`_, release 2.1: 29 trials of the gate structure at the tree and global routing, both grades, and the sign-off records
     - 3f82ba1 and 02a0540 (layouts of 12d5b64 and 0f1bd87)
     - whole sign-off, both grades
     - +18.9 and +18.1 (sign-off)
     - 0
     - +7.6 and +4.0 (sign-off)
     - 16 and 49 edges by one track at global route; 0 after detailed route
     - 0
     - 38,935 and 42,286 placed cells; 7,025.7 and 7,297.2 um2
