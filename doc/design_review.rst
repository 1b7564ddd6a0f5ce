Design review
=============

The plan was reviewed twice against the requirements by readers who had no
part in it. Each finding below gives the failing case, its severity, what we
changed, and the test or run that covers it. Bench runs are named by their
``+test`` value. The first review's findings are R1 to R11, the second's
S1 to S6. The change of the clock plan for release 1.2 (plan, Clock gating)
got a review of its own, T1 to T6, and the 1.2 GHz grade's section of the
plan (plan, Speed grade 1.2 GHz) one more, U1 to U4. The functional ECO of
release 1.4 (plan, Pair-correlation limit) was reviewed with its RTL patch,
V1 to V6. Revision B holds that patch in the RTL line for line, so no RTL
line is new to review; rows V1 to V6 now name the runs on revision B's
layouts, and the release 1.4 runs that covered them first. Release 2.1's gate
structure (plan, Gate structure) was reviewed in the same way, W1 to W6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Co-phase applied to both beams cancels, so two UEs on one beam with i2
       0 and 2 correlate to 1.0 instead of 0.
     - high
     - The lane forms S + qS with q = conj(phi_a) phi_c by sign and swap,
       scaled to the 32-port norm.
     - ``correlation``: equal beams at every i2 difference, random beams
       against the model.
   * - R2
     - A rank weight overflows the Q6.10 score and wraps strong groups.
     - high
     - No rank weight. The score is the sum of the members' rates, at most
       24.0.
     - ``range``: SINR 0xFFFF with zero correlation, reports of every rank.
   * - R3
     - The codebook stacked on the report tables is taller than the core and
       covers the west pins.
     - high
     - Three 84 um macro columns in the south-west, report pins north of
       them.
     - CI floorplan check (core height, halos, pin sides, orientation) and
       the layout picture.
   * - R4
     - A ``clk_cfg`` reset alone zeroes the SINR table while ``cmd_ready``
       stays high, and results go out wrong without an error.
     - high
     - The core keeps its own copy of every setting, loaded by handshake.
     - ``cfg_reset``: a ``clk_cfg`` reset in mid-traffic, results against
       the model.
   * - R5
     - An asynchronously asserted reset reaches flops untimed, gated flops
       miss it, and SRAM enables can glitch.
     - high
     - Synchronizers assert and release on their clock, gate enables are
       forced on and SRAM enables off in reset.
     - ``reset_phases`` and ``reset_length``: resets at random phases and in
       every cycle of a codebook write, codebook read back.
   * - R6
     - A port accepts a transfer on the edge where reset takes effect, and
       the transfer is lost.
     - medium
     - Ready outputs close from the second synchronizer flop, before the
       logic enters reset, until initialization ends.
     - ``reset_phases``: each reset in each cycle of a handshake on every
       interface, nothing accepted and lost.
   * - R7
     - A core reset during a codebook write answers SLVERR although the line
       was written.
     - medium
     - No core-bound access is accepted during a core reset. A cut access
       answers SLVERR and the beam is wholly old or wholly new.
     - ``reset_phases``: both outcomes accepted, a mixed beam rejected.
   * - R8
     - Clearing the fill table at each swap drops UEs that report less often,
       and a cleared entry correlates as beam 0.
     - medium
     - A copy sweep after each swap. An invalid candidate has SINR 0 and an
       all-zero beam.
     - ``epochs``: UEs on report periods of 1, 2 and 4 epochs and UEs that
       never report.
   * - R9
     - The IR-drop limit was taken at 0.7 V.
     - medium
     - IR drop is judged at SS, 2 percent of 0.63 V.
     - Sign-off ``ir`` check at SS.
   * - R10
     - Choosing N by cell count alone could pick N = 11 and leave the n = 12
       workload unmeasurable.
     - medium
     - N is chosen from 12 to 16.
     - Trial synthesis record, with the cell count at each N tried.
   * - R11
     - A 10 percent derate on the typical-only SRAM views understates their
       SS delay, and the register-file budget left out the gated clock
       branches.
     - medium
     - The constraints derate the SRAMs 40 percent late at SS and 22 percent
       early at FF. The register-file read budget is about 815 ps.
     - Placed and routed timing reports of the SRAM and register-file paths
       in the run records.
   * - S1
     - A fetch between the writes of a beam's two 128-bit lines reads new
       elements 0 to 7 and old 8 to 15.
     - high
     - The register block stages all 256 bits. The core writes both codebook
       SRAMs in one cycle, outside a set's fetch.
     - ``codebook_replace``: a beam replaced while sets run, each set sees it
       wholly old or wholly new.
   * - S2
     - Ready outputs driven from the first synchronizer flop can change late
       after a metastable sample.
     - high
     - The close signal comes from the second flop, and the logic reset three
       core cycles later.
     - ``reset_phases``: ready falls two cycles after assertion in every
       phase, and nothing is accepted and lost.
   * - S3
     - A reset discards accepted commands and partial replies, and a B
       response, without a rule for the other side.
     - medium
     - The interface notes state what each reset discards and that the
       scheduler and the NoC bridge discard their outstanding state with it.
     - ``reset_phases`` and ``cfg_reset`` check the documented outcomes.
   * - S4
     - One misplaced ``cmd_last`` misaligns every later command if the
       receiver counts two beats.
     - high
     - A command always ends at ``cmd_last``. Surplus beats are discarded and
       each malformed command gets one error reply.
     - ``malformed``: a one-beat command followed by good ones, a missing
       ``cmd_last``, counts out of range.
   * - S5
     - A ``clk_cfg``-registered ready can accept a core-bound write after the
       core reset has begun.
     - high
     - The core logic enters reset three core cycles after its ports close,
       after the control domain has lowered its readies.
     - ``reset_length``, ``reset_phases`` and ``write_timing``: core resets
       in every phase of ``clk_cfg`` against core-bound writes, with the
       accept latency checked on every write.
   * - S6
     - The correlation norm was undefined, and a plain shift gives 0.969 for
       two UEs on one beam of amplitude 127.
     - medium
     - The standard codebook has elements of norm 5525, and the lane scales
       by 9005 / 2^36, so one beam gives exactly 1.0, 0.5 and 0.
     - ``correlation`` and the model's self-test on the standard codebook.
   * - T1
     - The correlation store's 1,560 entry flops seemed clocked in every busy
       cycle behind one idle gate, though each entry loads once a set.
     - medium
     - None. The store's gate opens only in cycles that write a pair (duty
       0.068 on the workload). A gate per block of eight entries was tried
       and raised the unit's clock power from 0.144 to 0.240 mW, because the
       tree builder copied the fifteen gates 99 more times.
     - ``make breakdown`` and ``make gate-duty`` on the eighth sign-off; the
       clock-gating record.
   * - T2
     - A gate's clock leads its flops by more than one level's delay, and
       nothing checked the edge at a gate's own output.
     - medium
     - The plan gives the lead by branch depth from the routed layout and
       takes it out of every enable's budget. Sign-off times every enable pin
       against the gate's own clock and checks every gate output's slew.
     - ``make clock-gates`` on the eighth sign-off's layout (lead 21 to
       165 ps and GCLK slew at most 49 ps at SS); sign-off ``slack``,
       ``electrical`` and ``clocks``.
   * - T3
     - The change from shift to capture is untimed, since each sign-off mode
       holds ``scan_en`` constant, so a late ``scan_en`` at a gate whose
       clock comes early could clip a capture pulse.
     - medium
     - The layout flow's SDC times ``scan_en`` as a ``clk_core`` input with
       half the period of input delay, ten times the shift rate, to every SE
       pin of flops and gates, at SS and FF. Release 1.3 adds a timed
       gate-level capture: every chain is loaded at 100 MHz, ``scan_en``
       drops for one capture pulse, and every unloaded bit is compared with
       the synthesized netlist's state from the same load.
     - ``make clock-gates``: SE setup and hold at every gate and copy on the
       final layout; ``check-scan-shift`` for shift alone;
       ``check-scan-capture`` on each grade's routed netlist with its SDF at
       SS and FF, in ``make signoff`` (fails with one gate's test enable cut
       from ``scan_en``).
   * - T4
     - Input ports now reach gate enables, while the interface notes said
       every input is registered first.
     - low
     - The interface notes and the plan name the four ports
       (``cfg_awvalid``, ``cfg_wvalid``, ``cfg_arvalid``, ``res_tready``).
       ``cmd_valid`` stays off the command gates.
     - Sign-off ``slack`` and ``constrained``, which time each input port to
       every endpoint, enable pins included.
   * - T5
     - The ranker's entry gates take the 26-bit compare as enable, against
       the plan's own rule, with a budget the plan no longer described.
     - low
     - The plan states the exception. The compare is the entry's load
       condition either way.
     - ``make clock-gates``: the entry gates have the least ENA setup slack
       of any gate in the flow's view; sign-off ``slack``.
   * - T6
     - The settings gate, if opened by the request alone, could change the
       table in the middle of a fetch.
     - low
     - The enable is the cycle that takes the request: request high, not yet
       acknowledged, core open and no fetch running. It is timed in one core
       cycle.
     - ``random``: register writes between and during sets, every result
       checked against the model; ``cfg_reset``; sign-off ``crossings`` and
       ``slack``.
   * - U1
     - The register-file read's budget at 833.3 ps is about 656 ps, while
       the plan's split (320 ps of fan-out and 420 ps of multiplexer) needs
       740 ps before any wire: the 1.0 GHz margin of 106 ps becomes
       -60.7 ps.
     - high
     - The plan states that the split came from an early 1.0 GHz layout,
       gives the grade's measured read, and names the RTL step that would
       have followed a miss (address copies for each row of slices, with a
       review).
     - Sign-off ``slack`` on the grade's layout (register-file group
       +33.2 ps at SS, ``runs/worst_paths.rst``); ``check-rf-wire``
       (28.55 um).
   * - U2
     - "Only threshold voltage and sizing differ" was unsupported: the
       released layout's worst lane path, taken to 833.3 ps, reads
       -127.7 ps.
     - medium
     - The plan gives the evidence: the class map of the released layout at
       1.2 GHz (the main classes 89 to 147 ps short, from the recovery's
       margin), synthesis at 833.3 ps (+52 ps) and the signed-off layout.
     - ``make path-classes GRADE=1g2`` on release 1.2's layout; the grade's
       sign-off (+16.7 ps at SS, 2.26 percent SLVT by ``check-slvt``).
   * - U3
     - 0.8333 and 1.6667 ns are not exactly 2:1, so a timer given both would
       see the edges 0.1 ps apart.
     - low
     - The constraints give 833.3 and 1666.6 ps, exactly 2:1; the plan says
       the table's figures are rounded and 1666.6 ps is within the limit.
     - Sign-off ``sdc`` (periods no easier than the limits) and ``slack``
       on the grade's layout.
   * - U4
     - Ports that drive clock-gate enables keep only about 250 ps of the
       433 ps that the plan gave every port at 1.2 GHz, shared by the gate's
       copies.
     - low
     - The plan states the budget of a port-driven enable. Sign-off times
       every port to every enable pin.
     - Sign-off ``slack`` and ``constrained`` on the grade's layout (gate
       enables +26.4 ps at SS, ports +74.7 ps).
   * - V1
     - The ECO's build named a bench patch that was not there yet, so
       ``make eco-source`` stopped; the release 1.3 bench on the patched RTL
       fails ``range``, ``cfg_reset``, ``random`` and ``write_timing`` with
       "read of unmapped 0x014", and the model had no limit.
     - high
     - The bench patch gives the model the limit, the monitor the register
       (RW, 0x1FFF, in the settings group), and adds the limit's own tests.
       The locked test tasks run unchanged in the patched bench.
     - Sign-off ``bench``, ``coverage`` and ``mutants`` on both grades of
       revision B (``signoff/gre.toml``, ``signoff/gre_1g2.toml``), as
       before on the ECO configurations; the limit tests ``limit_reset``,
       ``limit_zero``, ``limit_edge``, ``limit_triple``, ``limit_repeat``,
       ``limit_change``, ``limit_midset`` and ``limit_access``.
   * - V2
     - Clearing the score after the sum of the rates leaves about 1 ps of
       setup (an AND2 of 21 to 23 ps on +21.6 and +20.5 ps), while the
       ECO's goals allow no resized cell; the first ECO layouts missed by
       12.7 ps (1.0 GHz) and 7.8 ps (1.2 GHz) there.
     - medium
     - The rates are cleared instead, one stage earlier, on paths with +415
       and +296 ps; the sum keeps its path.
     - Sign-off ``slack`` on both grades of revision B (``runs/revision_b.rst``),
       as before on the ECO layouts (``runs/eco_corr_limit.rst`` at the
       release 1.4 commit).
   * - V3
     - The new flops join the nearest chains, so the chains are no longer
       within one flop of each other (the clk_cfg chain grows by 13).
     - medium
     - Revision B's layouts stitch the new flops by the flow's scan plan
       like every other flop: the 15 core chains are within one flop of
       each other again, and the ``clk_cfg`` chain, which holds every
       ``clk_cfg`` flop, has the 13 new ones (644 against 633 and 634).
     - ``check-scan-shift`` and ``check-scan-capture`` on both grades of
       revision B, which read the lengths from the flow's chain report.
   * - V4
     - Figures of the plan's section: 39 flops (43, then 42), the compare's
       150 ps (about 300 ps), the read multiplexer's "more than 500 ps"
       (+299 and +110 ps with ``STATUS.ACTIVE_TABLE``), and the factor path
       named as the product.
     - low
     - The section gives the measured figures and the RTL's 94 clock
       gates.
     - Sign-off ``slack`` on both grades of revision B, as before on both
       ECO layouts.
   * - V5
     - The reset value was said to be above the largest corr; it equals it
       (8191), and every group passes only because an equal corr passes.
     - low
     - The interface notes say so.
     - The limit's reset-value test ``limit_reset`` in the bench.
   * - V6
     - The integration notes' Software section did not say that a core
       reset returns the core's limit to 0x1FFF while the register reads
       back the written value.
     - low
     - The section gives the default, the two resets and what software
       writes again.
     - The limit's reset tests in the bench: ``limit_access`` (a core
       reset in every cycle of a write: the register reads the written
       value, the core holds 0x1FFF unless the write reached it after the
       reset) and ``limit_reset`` (the control reset).
   * - W1
     - The span rule was said to halve groups until each keeps both bounds.
       The code cuts by count in proportion (154 flops become 51 and 103)
       and never cuts a group of 8 flops or fewer, so 36 groups still span
       more than 25 um, one of them 6 set-command flops over 112 um, two
       buffers below its copy.
     - low
     - The section describes the cut as coded and counts the wide groups
       that remain (37 and 35 on the two layouts); the code comment says
       the same.
     - ``make clock-structure`` on both grades' release 2.1 layouts; the
       own ``check-clocks`` and sign-off ``clocks`` for the skew they leave.
   * - W2
     - A lane's gate belongs to the lane's fenced region, yet it kept the
       first group of its flops, in the register file. Legalization left it
       46 and 36 um from those flops.
     - medium
     - The gate keeps the group nearest to it; the other groups get copies,
       which join no region.
     - ``make clock-structure`` on both release 2.1 layouts: each lane's
       gate stands within 0.4 um of its group's centre.
   * - W3
     - The SRAM lead was said to widen the skew by at most the lead. It is
       measured after the tree on the placement estimate, and routed it came
       to 12.7 ps in the 1.0 GHz grade. In the 1.2 GHz grade two levels are
       always too early, so every SRAM hangs one level up and is clocked with
       its flops, not ahead. The hold figures credited the SRAM change with
       all of release 2.0's difference.
     - medium
     - The section says where the lead is measured, gives the routed lead,
       the skew among flops alone (36.9 and 48.9 ps), the 1.2 GHz case, and
       the hold buffers of the SRAM change by trial.
     - Own ``check-clocks`` and sign-off ``clocks`` (SRAM clock pins
       included) on both grades; ``make clock-structure``.
   * - W4
     - The ``clk_cfg`` offset's costs were not given: routed it came to
       52 ps at SS on the first layout, outside the stated window, the
       crossings into ``clk_core`` lose setup by as much and those into
       ``clk_cfg`` lose hold. The balance loop could end outside its window
       unseen. The 1.2 GHz grade's reason (37 ps of setup) was not a
       crossing. The integration notes still said 0 to 25 ps.
     - medium
     - The section gives the routed offset (47.8 ps at SS, 30.1 ps at FF),
       the crossings' slack in both directions (257.4 ps setup, 22.2 ps
       hold) and the 1.2 GHz trial's real miss, a report-table address
       path. The tree stage stops if eight rounds leave ``clk_cfg`` outside
       its window. The integration notes give each grade's offset.
     - Sign-off ``slack`` and ``crossings`` in both modes on both grades.
   * - W5
     - Trades that the trials do not support: the 128-flop figure was the
       1.0 GHz grade's, a 32-flop bound there gave 44 ps, the hold buffers
       of the span bound were not mostly scan hops, the setup lost at global
       routing and the clock power were missing.
     - low
     - Each trade names its trials and figures, with the setup at global
       routing and the measured clock power of the 1.0 GHz grade, whose
       target stays open.
     - The trials of the run records (clock structure); sign-off ``power``
       with ``make breakdown`` and ``make idle-power`` on both grades.
   * - W6
     - Stale or loose statements: the builder was still said to copy gates
       (Floorplan, Clock gating), release 2.0's 1.2 GHz builder was given
       202 gates (it was 204), the word groups span up to 25 um, the 55 ps
       skew aim of the release was not stated, and the mean insertion falls
       under the 250 to 300 ps aim.
     - low
     - The text is corrected and states the 55 ps figure and the mean
       insertion.
     - Own ``check-clocks`` on both grades.
