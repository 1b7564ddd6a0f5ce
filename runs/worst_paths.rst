Worst paths
===========

The first part is release 2.1's, both grades; the parts after it are
revision B's (release 2.0), the 1.0 GHz grade's eighth sign-off (release
1.2, kept by release 1.3), the 1.2 GHz grade's release 1.3 layout, and the
groups that the release 1.4 ECO touched. Each is from its own sign-off's
timing facts, grouped by path type with ``make worst-paths``, func mode;
full paths on the sign-off parasitics go to ``build/checks/paths``
(``build/checks_1g2/paths``).

Release 2.1, both grades
------------------------

From ``signoff run --record`` on release 2.1's layouts (commits 3f82ba1 and
02a0540; ``make worst-paths COMPARE_SIGNOFF=`` the record run's folder, and
the same with ``GRADE=1g2``). Only the clock structure changed from
revision B, so the setup groups stay where they were, and hold moves with
the trees.

Setup at SS
~~~~~~~~~~~

.. code-block:: text

   1.0 GHz: setup func SS: 10 worst endpoints (ps)
     +18.9  lane       u_lane0/a_rot_q[10]         -> u_lane0/prod_re_q[0][17]
     +20.4  lane       u_lane0/square_q[2]         -> u_lane0/scale_low_q[38]
     +20.5  evaluator  u_group_eval/sinr_c2_q[10]  -> u_group_eval/scaled_c_q[8]
     +20.8  lane       u_lane0/low_sq_q[13]        -> u_lane0/square_over_q
     +21.1  evaluator  u_group_eval/sinr_a2_q[3]   -> u_group_eval/scaled_a_q[8]
     +21.3  evaluator  u_group_eval/sinr_c2_q[10]  -> u_group_eval/scaled_c_q[13]
     +21.7  lane       u_lane0/a_rot_q[10]         -> u_lane0/prod_re_q[0][15]
     +22.1  lane       u_lane0/a_rot_q[10]         -> u_lane0/prod_im_q[0][17]
     +23.1  lane       u_lane1/acc_im_q[13]        -> u_lane1/high_sq_q[18]
     +23.4  evaluator  u_group_eval/sinr_b2_q[4]   -> u_group_eval/scaled_b_q[8]

   1.2 GHz: setup func SS: 10 worst endpoints (ps)
     +18.1  evaluator  u_group_eval/sinr_c2_q[7]   -> u_group_eval/scaled_c_q[15]
     +18.8  control    u_seq/pair_a_q[1][2]        -> u_seq/lane_delta[2]
     +19.1  evaluator  u_group_eval/sinr_b2_q[4]   -> u_group_eval/scaled_b_q[13]
     +19.1  evaluator  u_group_eval/sinr_b2_q[3]   -> u_group_eval/scaled_b_q[8]
     +19.3  evaluator  u_group_eval/sinr_b2_q[4]   -> u_group_eval/scaled_b_q[12]
     +19.7  evaluator  u_group_eval/sinr_b2_q[4]   -> u_group_eval/scaled_b_q[15]
     +20.1  evaluator  u_group_eval/sinr_b2_q[4]   -> u_group_eval/scaled_b_q[14]
     +20.1  evaluator  u_group_eval/sinr_c2_q[8]   -> u_group_eval/scaled_c_q[5]
     +20.4  control    u_seq/pair_a_q[1][2]        -> u_seq/lane_delta[3]
     +20.4  lane       u_lane1/acc_re_q[3]         -> u_lane1/cross_q[18]

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz (ps)
     - 1.2 GHz (ps)
     - What limits it, and the next fix
   * - Lane
     - +18.9, ``a_rot_q`` to ``prod_re_q``
     - +20.4, ``acc_re_q`` to ``cross_q``
     - The lane products, held at the recovery stage's 10 ps margin on the
       global routes. Next: none needed.
   * - Evaluator
     - +20.5, ``sinr_c2_q`` to ``scaled_c_q``
     - +18.1, ``sinr_c2_q`` to ``scaled_c_q``
     - The SINR scaling product, as in revision B. Next: none needed.
   * - Control
     - +27.8
     - +18.8
     - ``u_seq/pair_*_q`` to ``u_seq/lane_delta``, the sequencer's pair
       count compare. Next: none needed.
   * - Ranker
     - +37.8
     - +26.6
     - A ranker entry into its stage's clock-gate enable, the 26-bit compare
       timed against the gate's earlier clock. Next: none needed.
   * - Register file
     - +39.5
     - +30.6
     - The operand into the lane's first product stage (1.0 GHz) and the
       element-pair address across the slices (1.2 GHz); read nets of 28.59
       and 33.90 um. Next: none needed at N = 16.
   * - SRAM (estimate)
     - +80.9
     - +37.3
     - The report table's address (1.0 GHz) and its copy sweep's write
       data (1.2 GHz), against the typical-only view derated at SS. The
       1.0 GHz grade's SRAMs are clocked ahead of their flops, which takes
       setup off these paths. Next: none until a real SRAM view is known.
   * - Ports
     - +127.6
     - +47.5
     - ``rpt_tlast`` into the report stream's ready flop (1.0 GHz) and
       ``res_tready`` into a copy of the result beat's gate (1.2 GHz), within
       the port budgets. Next: none needed.
   * - Clock crossing
     - +403.7
     - +245.8
     - Report-table status into the ``clk_cfg`` register block. Next: none
       needed.

Hold at FF
~~~~~~~~~~

.. code-block:: text

   1.0 GHz: hold func FF: 10 worst endpoints (ps)
     +7.6  ports          cfg_wdata[15]  -> u_csr/write_data_q[15]
     +8.2  ports          cmd_data[75]   -> u_cmd_rx/ue_q[59]
     +8.3  register file  u_lane1/operand_c_q[11] -> u_beam_rf/g_slice[12].g_word[11].storage_q[0] SI
     +8.4  ports          rpt_tdata[22]  -> u_rpt_ingest/beat_fields_q[14]
     +8.5  SRAM           u_rpt_table/sweep_data_q[29] -> u_rpt_table/u_sram1/u_macro/wd_in[29]
     +8.5  ports          cfg_awaddr[5]  -> u_csr/write_word_q[3]
     +8.8  SRAM           u_rpt_table/sweep_data_q[30] -> u_rpt_table/u_sram1/u_macro/wd_in[30]
     +8.9  ports          cmd_data[5]    -> u_cmd_rx/tag_q[5]
     +9.3  ports          scan_in[6]     -> u_seq/index_q[6] SI
     +9.6  ports          cmd_data[34]   -> u_cmd_rx/ue_q[18]

   1.2 GHz: hold func FF: 10 worst endpoints (ps)
     +4.0  ports  cfg_wdata[6]    -> u_csr/write_data_q[6]
     +6.3  ports  scan_in[4]      -> u_group_eval/tag_q[3][5] SI
     +7.1  ports  rpt_tdata[6]    -> u_rpt_ingest/beat_ue_q[6]
     +7.4  SRAM   u_rpt_table/sweep_data_q[6] -> u_rpt_table/u_sram1/u_macro/wd_in[6]
     +7.6  ports  cfg_awaddr[4]   -> u_csr/write_word_q[2]
     +7.6  ports  cfg_wdata[18]   -> u_csr/write_data_q[18]
     +7.7  SRAM   u_rpt_table/sweep_data_q[7] -> u_rpt_table/u_sram1/u_macro/wd_in[7]
     +8.1  ports  cfg_wdata[0]    -> u_csr/write_data_q[0]
     +8.8  ports  rpt_tdata[18]   -> u_rpt_ingest/beat_fields_q[10]
     +8.9  ports  scan_in[8]      -> u_ranker/pass_valid_q[3] SI

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz (ps)
     - 1.2 GHz (ps)
     - What limits it, and the next fix
   * - Ports
     - +7.6
     - +4.0
     - Inputs with a hold budget of 0 ps against the mean clock arrival,
       into flops whose clock comes after the mean; ``cfg_wdata`` in both
       grades, whose ``clk_cfg`` flops spread 29.9 ps (1.0 GHz). The
       1.0 GHz grade's ECO stage keeps 9 ps in the flow's view for its
       +4 ps target, the 1.2 GHz grade's 6 ps. Next: 9 ps in the 1.2 GHz
       grade too, if the SoC asks for more.
   * - Register file
     - +8.3
     - +10.3
     - Scan hops from a lane's operand flops into a word's chain (1.0 GHz)
       and between words. Next: none needed.
   * - SRAM (estimate)
     - +8.5
     - +7.4
     - The copy sweep's write data into the second report-table SRAM
       against the typical-only view's 50 ps hold. Next: none until a real
       SRAM view is known.
   * - Control
     - +10.3
     - +9.2
     - Scan hops in the fetch unit; the set-command flops, the worst group
       of release 2.0's hold repair, now hold with the command receiver's
       clock (plan, Gate structure).
   * - Evaluator, lane, ranker
     - +10.2, +10.7, +10.5
     - +10.8, +11.5, +11.2
     - Scan hops. Next: none needed.
   * - Clock crossing
     - +12.0
     - +15.2
     - The codebook words from ``u_csr`` into the codebook SRAM (1.0 GHz)
       and the SINR entries into the core (1.2 GHz).

Revision B, both grades
-----------------------

From ``signoff run --record`` on revision B's layouts (commit 42a9155;
``make worst-paths COMPARE_SIGNOFF=`` the record run's folder, and the same
with ``GRADE=1g2``).

Setup at SS
~~~~~~~~~~~

.. code-block:: text

   1.0 GHz: setup func SS: 10 worst endpoints (ps)
     +19.0  evaluator  u_group_eval/sinr_c2_q[4]   -> u_group_eval/scaled_c_q[15]
     +20.7  evaluator  u_group_eval/sinr_b2_q[3]   -> u_group_eval/scaled_b_q[11]
     +21.9  lane       u_lane0/acc_im_q[2]         -> u_lane0/cross_q[21]
     +22.7  lane       u_lane0/a_rot_q[12]         -> u_lane0/prod_re_q[0][15]
     +22.8  lane       u_lane0/acc_im_q[2]         -> u_lane0/cross_q[18]
     +22.8  evaluator  u_group_eval/corr_ab_q[2]   -> u_group_eval/factor_b_q[4]
     +23.2  evaluator  u_group_eval/sinr_a2_q[3]   -> u_group_eval/scaled_a_q[14]
     +23.4  lane       u_lane1/a_rot_q[25]         -> u_lane1/prod_im_q[1][17]
     +23.8  evaluator  u_group_eval/sinr_c2_q[11]  -> u_group_eval/scaled_c_q[13]
     +23.9  lane       u_lane1/a_rot_q[25]         -> u_lane1/prod_im_q[1][16]

   1.2 GHz: setup func SS: 10 worst endpoints (ps)
     +16.5  lane       u_lane1/acc_re_q[3]         -> u_lane1/cross_q[14]
     +16.9  lane       u_lane1/acc_re_q[3]         -> u_lane1/cross_q[13]
     +17.4  evaluator  u_group_eval/sinr_b2_q[2]   -> u_group_eval/scaled_b_q[14]
     +17.7  evaluator  u_group_eval/sinr_b2_q[2]   -> u_group_eval/scaled_b_q[13]
     +18.2  evaluator  u_group_eval/sinr_b2_q[2]   -> u_group_eval/scaled_b_q[9]
     +18.4  lane       u_lane0/acc_im_q[1]         -> u_lane0/cross_q[8]
     +18.6  evaluator  u_group_eval/sinr_b2_q[2]   -> u_group_eval/scaled_b_q[12]
     +18.6  evaluator  u_group_eval/sinr_b2_q[2]   -> u_group_eval/scaled_b_q[15]
     +19.1  lane       u_lane0/acc_im_q[5]         -> u_lane0/cross_q[21]
     +19.1  evaluator  u_group_eval/sinr_b2_q[4]   -> u_group_eval/scaled_b_q[11]

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz (ps)
     - 1.2 GHz (ps)
     - What limits it, and the next fix
   * - Evaluator
     - +19.0, ``sinr_c2_q`` to ``scaled_c_q``
     - +17.4, ``sinr_b2_q`` to ``scaled_b_q``
     - The SINR scaling product, unchanged by revision B, held at the
       recovery stage's 10 ps margin on the global routes and given back
       less by routing. The limit's compare reads the correlation flops
       beside it; their factor paths are at +22.8 ps (1.0 GHz), not the
       worst. Next: none needed; a larger recovery margin buys setup for
       leakage.
   * - Lane
     - +21.9, ``acc_im_q`` to ``cross_q``
     - +16.5, ``acc_re_q`` to ``cross_q``
     - The cross product of the correlation accumulators, at the same
       margin. At 1.2 GHz it is the worst group, by 0.9 ps. Next: none
       needed.
   * - Control
     - +26.2
     - +21.6
     - ``u_seq/pair_a_q`` to ``u_seq/lane_delta``, the sequencer's pair
       count compare. Next: none needed.
   * - Ranker
     - +36.8
     - +26.8
     - An entry to its stage's loser register, the 26-bit compare. Next:
       none needed.
   * - Register file
     - +41.9
     - +24.7
     - Operand to lane product (1.0 GHz) and the element-pair address
       across the slices to ``operand_c_q`` (1.2 GHz); read nets of 44.09
       and 29.21 um. Next: none needed at N = 16.
   * - SRAM (estimate)
     - +60.2
     - +46.8
     - The report table's address from ``u_fetch/set_ue_q`` (1.0 GHz) and
       its copy sweep's write data (1.2 GHz), against the typical-only SRAM
       view derated at SS. Next: none until a real SRAM view is known.
   * - Ports
     - +152.2
     - +71.0
     - ``cmd_last`` and ``rpt_tvalid`` into their ready flops, within the
       port budgets. Next: none needed.
   * - Clock crossing
     - +295.0
     - +167.0
     - ``u_rpt_table/active_q`` into the ``clk_cfg`` register block's read
       data. Next: none needed.

Hold at FF
~~~~~~~~~~

.. code-block:: text

   1.0 GHz: hold func FF: 10 worst endpoints (ps)
     +2.2  ports  cfg_wdata[6]   -> u_csr/write_data_q[6]
     +4.2  ports  scan_in[0]     -> u_ranker/flush_q[1] SI
     +4.5  ports  scan_in[3]     -> u_seq/engine_busy SI
     +5.3  ports  cmd_data[9]    -> u_cmd_rx/ue_q[121]
     +5.7  ports  scan_in[9]     -> u_ranker/entry_valid_q[6] SI
     +6.3  ports  cmd_data[5]    -> u_cmd_rx/tag_q[5]
     +6.4  ports  cfg_wdata[7]   -> u_csr/write_data_q[7]
     +7.1  ports  cmd_data[9]    -> u_cmd_rx/count_q[1]
     +7.3  ports  cmd_data[10]   -> u_cmd_rx/count_q[2]
     +7.4  ports  rpt_tdata[12]  -> u_rpt_ingest/beat_fields_q[4]

   1.2 GHz: hold func FF: 10 worst endpoints (ps)
     +5.3  ports          rpt_tdata[3]   -> u_rpt_ingest/beat_ue_q[3]
     +5.9  ports          rpt_tdata[14]  -> u_rpt_ingest/beat_fields_q[6]
     +7.2  ports          scan_in[3]     -> u_group_eval/u_log2_b/exponent_q[3] SI
     +7.5  ports          cfg_wdata[10]  -> u_csr/write_data_q[10]
     +7.8  ports          rpt_tdata[0]   -> u_rpt_ingest/beat_ue_q[0]
     +7.8  ports          cmd_data[7]    -> u_cmd_rx/ue_q[119]
     +8.1  register file  u_beam_rf/g_slice[29].g_word[3].storage_q[4] -> u_beam_rf/g_slice[29].g_word[1].storage_q[0] SI
     +8.2  ports          scan_in[4]     -> u_group_eval/u_log2_c/rate[9] SI
     +8.2  ports          cmd_data[106]  -> u_cmd_rx/ue_q[90]
     +8.3  ports          scan_in[0]     -> u_beam_rf/g_slice[6].g_word[0].storage_q[2] SI

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz (ps)
     - 1.2 GHz (ps)
     - What limits it, and the next fix
   * - Ports
     - +2.2
     - +5.3
     - Inputs with a hold budget of 0 ps against the mean clock arrival,
       into flops whose clock comes after the mean. The flow's view read
       the worst at +6.7 ps (1.0 GHz), inside its 6 ps ECO margin's reach,
       and sign-off reads it 4.5 ps worse. Next: a larger hold margin on
       input ports in the timing ECO stage, if the SoC asks for more.
   * - Register file
     - +8.1
     - +8.1
     - Scan hops between two words' gate copies. Next: none needed.
   * - Evaluator
     - +10.7
     - +10.3
     - A scan hop from the evaluator into the sequencer (1.0 GHz), a tag
       stage (1.2 GHz).
   * - Lane
     - +11.2
     - +10.4
     - Scan hops inside a lane.
   * - Ranker
     - +9.0
     - +11.7
     - Scan hops in the transmitter's and ranker's registers.
   * - SRAM (estimate)
     - +11.9
     - +9.2
     - The copy sweep's write data against the typical-only view's 50 ps
       hold. Next: none until a real SRAM view is known.
   * - Clock crossing
     - +16.2
     - +18.5
     - SINR entries and the codebook index from ``u_csr`` (``clk_cfg``)
       into the core.

The set-command registers of the fetch unit, whose data come straight from
the command receiver, hold at +13.9 ps (1.0 GHz) with 203 hold buffers,
since the tree builder left their gate uncopied (``runs/revision_b.rst``,
Weaknesses).

1.0 GHz grade, eighth sign-off
------------------------------

This part and the next two are the records of the earlier releases. The ten worst setup endpoints at SS and the ten worst hold endpoints at FF in
func mode, from the eighth sign-off's timing facts (layout of commit
cd729ba, release 1.2), grouped by path type with ``make worst-paths``. Full
paths on the sign-off parasitics go to ``build/checks/paths``. The sixth
sign-off's version of this record (release 1.0) is in the history of this
file.

Setup at SS
~~~~~~~~~~~

.. code-block:: text

   setup func SS: 10 worst endpoints (ps)
     +20.2  evaluator  u_group_eval/sinr_c2_q[4]  -> u_group_eval/scaled_c_q[10]
     +20.6  lane       u_lane0/d_re_q[0][2]       -> u_lane0/prod_re_q[0][17]
     +21.0  evaluator  u_group_eval/sinr_c2_q[4]  -> u_group_eval/scaled_c_q[15]
     +21.0  evaluator  u_group_eval/sinr_a2_q[3]  -> u_group_eval/scaled_a_q[10]
     +21.2  lane       u_lane0/d_re_q[0][2]       -> u_lane0/prod_re_q[0][16]
     +21.3  lane       u_lane0/square_q[6]        -> u_lane0/scale_high_q[42]
     +21.6  evaluator  u_group_eval/u_log2_c/rate[1] -> u_group_eval/out_score[14]
     +22.7  evaluator  u_group_eval/sinr_c2_q[4]  -> u_group_eval/scaled_c_q[12]
     +22.9  lane       u_lane0/square_q[6]        -> u_lane0/scale_high_q[43]
     +24.6  evaluator  u_group_eval/sinr_c2_q[4]  -> u_group_eval/scaled_c_q[14]

Every group's worst endpoint:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
     - What limits it, and the next fix
   * - Evaluator
     - +20.2
     - ``sinr_c2_q`` to ``scaled_c_q``, the SINR scaling product, 42 cells
     - The recovery stage: it raises threshold voltages until each path
       keeps 10 ps on the global routes, and routing then gave back less
       than it took. Next: none needed; a larger recovery margin buys
       setup for leakage.
   * - Lane
     - +20.6
     - ``d_re_q`` to ``prod_re_q``, the complex product, 36 cells
     - As for the evaluator. Next: none needed.
   * - Control
     - +27.6
     - ``u_seq/pair_a_q`` to ``u_seq/lane_delta``
     - The sequencer's pair count compare, also at the recovery margin.
       Next: none needed.
   * - Ranker
     - +41.4
     - ``g_stage[7].entry`` to the stage's own entry gate (ENA)
     - The 26-bit compare now ends at a clock gate whose clock comes early
       (plan, Clock gating). Next: none needed; an enable taken from the
       arriving valid alone would free it, at the cost of the entries'
       clock power.
   * - Register file
     - +49.9
     - element-pair address ``u_seq/element_pair_q`` to
       ``u_lane0/operand_c_q``
     - Wire across the slices and the 128-input multiplexer (run records,
       register-file read); the read net is 43.09 um. Next: none needed at
       N = 16.
   * - SRAM (estimate)
     - +77.5
     - ``u_fetch/set_ue_q`` to a report table's address
     - The typical-only SRAM view, derated by 1.4 at SS. Next: none needed
       until a real SRAM view is known.
   * - Ports
     - +224.7
     - ``scan_in[11]`` to ``u_fetch/beam_q`` (SI)
     - Half the core period as input delay on a scan input. Next: none
       needed.
   * - Clock crossing
     - +298.7
     - ``u_rpt_table/active_q`` to ``u_csr/rdata_q``
     - A status level into the ``clk_cfg`` register block. Next: none
       needed.

Hold at FF
~~~~~~~~~~

.. code-block:: text

   hold func FF: 10 worst endpoints (ps)
     +4.8  SRAM           u_rpt_table/sweep_data_q[2] -> u_rpt_table/u_sram1/u_macro/wd_in[2]
     +7.3  ports          rpt_tdata[9]   -> u_rpt_ingest/beat_fields_q[1]
     +8.3  SRAM           u_rpt_table/sweep_data_q[4] -> u_rpt_table/u_sram0/u_macro/wd_in[4]
     +8.4  SRAM           u_rpt_table/sweep_data_q[2] -> u_rpt_table/u_sram0/u_macro/wd_in[2]
     +8.5  ports          cfg_wdata[30]  -> u_csr/write_data_q[30]
     +9.4  ranker         u_ranker/g_stage[5].entry[22] -> u_ranker/g_stage[5].g_pass.loser[22] SI
     +9.7  control        u_cmd_rx/count_q[1] -> u_cmd_rx/ue_q[124] SI
    +10.1  register file  u_beam_rf/g_slice[24].g_word[5].storage_q[2] -> u_beam_rf/g_slice[24].g_word[9].storage_q[0] SI
    +10.2  ports          scan_in[3]     -> u_fetch/cand_i2_q[31] SI
    +10.5  ranker         u_ranker/g_stage[1].entry[32] -> u_ranker/g_stage[1].g_pass.loser[33] SI

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - What limits it, and the next fix
   * - SRAM (estimate)
     - +4.8
     - The report table's copy sweep writes an SRAM from a flop beside it,
       against the 50 ps hold of the typical-only view sped up by 0.78 at
       FF. The ECO margin of 6 ps binds in the flow's view, which reads it
       1.2 ps better. Next: none until a real SRAM view is known.
   * - Ports
     - +7.3
     - Inputs with a hold budget of 0 ps against the mean clock arrival,
       into flops behind clock gates whose branches come later than the
       mean. The ECO margin binds. Next: none needed.
   * - Ranker
     - +9.4
     - Scan hops from an entry to its stage's pass register, two gates'
       branches. Next: none needed.
   * - Control
     - +9.7
     - A scan hop into the command fields behind their gate.
   * - Register file
     - +10.1
     - Scan hops between two words' gate copies.
   * - Evaluator
     - +11.5
     - A scan hop from the sequencer into the evaluator.
   * - Lane
     - +12.6
     - A scan hop inside a lane.
   * - Clock crossing
     - +15.6
     - Codebook words from ``u_csr`` (``clk_cfg``) into the codebook SRAM,
       now that ``clk_cfg`` arrives with or after ``clk_core``.

1.2 GHz grade
-------------

From the grade's sign-off record (layout of commit 29ef201), with
``make worst-paths GRADE=1g2``; full paths go to ``build/checks_1g2/paths``.

Setup at SS
~~~~~~~~~~~

.. code-block:: text

   setup func SS: 10 worst endpoints (ps)
     +16.7  control    u_seq/pair_a_q[0][1]      -> u_seq/lane_delta[1]
     +17.6  evaluator  u_group_eval/sinr_a2_q[5] -> u_group_eval/scaled_a_q[15]
     +18.4  evaluator  u_group_eval/sinr_c2_q[5] -> u_group_eval/scaled_c_q[15]
     +19.3  evaluator  u_group_eval/sinr_a2_q[8] -> u_group_eval/scaled_a_q[10]
     +19.5  lane       u_lane0/a_rot_q[23]       -> u_lane0/prod_re_q[1][15]
     +19.7  evaluator  u_group_eval/sinr_a2_q[5] -> u_group_eval/scaled_a_q[12]
     +19.9  evaluator  u_group_eval/sinr_c2_q[5] -> u_group_eval/scaled_c_q[14]
     +20.0  evaluator  u_group_eval/sinr_a2_q[8] -> u_group_eval/scaled_a_q[8]
     +20.1  evaluator  u_group_eval/sinr_a2_q[8] -> u_group_eval/scaled_a_q[14]
     +20.2  lane       u_lane1/square_q[15]      -> u_lane1/scale_low_q[38]

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
     - What limits it, and the next fix
   * - Control
     - +16.7
     - ``u_seq/pair_a_q`` to ``u_seq/lane_delta``
     - The recovery stage, which raises threshold voltages until each path
       keeps 10 ps on the global routes; routing gave some back. Next: none
       needed; 51 endpoints are under 25 ps.
   * - Evaluator
     - +17.6
     - ``sinr_a2_q`` to ``scaled_a_q``, the SINR scaling product
     - As above, at 833 ps. Next: none needed; a pipeline stage in the
       product would split the path but changes the schedule, and no
       report calls for it.
   * - Lane
     - +19.5
     - ``a_rot_q`` to ``prod_re_q``, the complex product
     - As above. Next: none needed.
   * - Ranker
     - +26.4
     - ``g_stage[5].entry`` to the stage's entry gate (ENA)
     - The 26-bit compare into a gate whose clock comes early. Next: none
       needed.
   * - Register file
     - +33.2
     - ``u_seq/element_pair_q`` to ``u_lane0/operand_a_q``
     - The address fan-out and the multiplexer; the read net is 28.55 um.
       Next: none needed at N = 16.
   * - SRAM (estimate)
     - +36.6
     - ``u_fetch/read_k_q`` to a report table's address
     - The typical-only view, derated by 1.4 at SS. Next: none until a real
       SRAM view is known.
   * - Ports
     - +74.7
     - ``res_tready`` to ``u_res_tx/beat_q``
     - The 400 ps input budget of the 833 ps cycle. Next: none needed.
   * - Clock crossing
     - +109.5
     - ``u_rpt_table/active_q`` to ``u_csr/rdata_q``
     - A status level into the ``clk_cfg`` register block. Next: none needed.

Hold at FF
~~~~~~~~~~

.. code-block:: text

   hold func FF: 10 worst endpoints (ps)
     +6.3  ports          cfg_wdata[31]  -> u_csr/write_data_q[31]
     +6.6  SRAM           u_rpt_table/sweep_data_q[15] -> u_rpt_table/u_sram0/u_macro/wd_in[15]
     +7.7  SRAM           u_rpt_table/sweep_data_q[0]  -> u_rpt_table/u_sram0/u_macro/wd_in[0]
     +8.4  ports          rpt_tdata[11]  -> u_rpt_ingest/beat_fields_q[3]
     +8.6  SRAM           u_rpt_table/sweep_data_q[7]  -> u_rpt_table/u_sram0/u_macro/wd_in[7]
     +8.7  register file  u_beam_rf/g_slice[22].g_word[7].storage_q[4] -> u_beam_rf/g_slice[22].g_word[5].storage_q[5] SI
     +9.0  SRAM           u_rpt_table/sweep_data_q[5]  -> u_rpt_table/u_sram0/u_macro/wd_in[5]
     +9.4  ports          scan_in[5]     -> u_group_eval/out_score[2] SI
     +9.6  lane           u_lane1/d_re_q[0][1] -> u_lane1/a_rot_q[3] SI
     +9.6  register file  u_beam_rf/g_slice[9].g_word[5].storage_q[4] -> u_beam_rf/g_slice[17].g_word[4].storage_q[4] SI

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - What limits it, and the next fix
   * - Ports
     - +6.3
     - Inputs with a hold budget of 0 ps against the mean clock arrival. The
       ECO stage's margin of 6 ps binds. Next: none needed.
   * - SRAM (estimate)
     - +6.6
     - The report table's copy sweep into an SRAM, against the typical-only
       view's 50 ps hold sped up by 0.78 at FF. Next: none until a real SRAM
       view is known.
   * - Register file
     - +8.7
     - Scan hops between word gates' group copies.
   * - Lane
     - +9.6
     - A scan hop inside a lane.
   * - Evaluator
     - +9.8
     - A scan hop inside the evaluator.
   * - Ranker
     - +10.2
     - A scan hop in the result transmitter's group registers.
   * - Control
     - +12.1
     - A scan hop in the fetch's beam register.
   * - Clock crossing
     - +15.5
     - The SINR table copy from ``u_csr`` (``clk_cfg``) into the fetch.

Release 1.4 ECO, the groups it touched
--------------------------------------

Endpoints under 60 ps by path class (``make path-classes`` on the release 1.3
layouts and ``make eco-path-classes`` on the ECO layouts, each on its own
sign-off run's parasitics: the release 1.3 runs of ``build/signoff/gre`` and
``gre_1g2``, and the ECO layouts' recorded runs). Classes that the ECO did
not reach kept their worst endpoint to 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz, 1.3 / ECO (ps)
     - 1.2 GHz, 1.3 / ECO (ps)
     - What limits it, and the next fix
   * - Setup, sum of the rates into the score
     - +21.6 / +21.5
     - +20.4 / +20.4
     - The three-input sum at SS. The ECO clears the rates one stage
       earlier, so the sum keeps its path; the clear itself is not among
       the paths under 60 ps.
   * - Setup, fetch unit (the per-set limit)
     - none under 60 / none under 60
     - none under 60 / +17.1
     - ``init_done_q`` to ``set_corr_limit_q`` through the settings take's
       select, whose copied cone starts at the core-ready flop. Next fix,
       if the 1.2 GHz grade needs margin: pipeline the select one cycle
       earlier, which the same-cycle rule of the interface notes allows
       only with a bypass.
   * - Setup, member factors (reading the compared correlations)
     - +20.2 / +20.2 (scaling class)
     - +17.6 / +17.2 (scaling class)
     - In the 1.2 GHz grade the worst scaling endpoint moved to
       ``corr_bc_q`` into ``factor_b_q`` (+17.2 ps): the compare's inputs add
       load on the correlation flops. Next fix: a copy of those flops for
       the compare.
   * - Hold, fetch unit
     - +15.6 / +12.2
     - +19.4 / +11.6
     - ``corr_limit_q`` into ``set_corr_limit_q``, one gate between flops of
       one gated net; hold repair keeps it over the 6 ps margin.
   * - Hold, register block
     - +40.6 / +19.5
     - +47.8 / +30.8
     - ``write_data_q`` into the new ``corr_limit_q``.
   * - Hold, evaluator tag and flag stages
     - +21.1 / +21.1
     - +17.4 / +17.2
     - ``over_limit_q[2]`` into ``over_limit_q[3]`` in the 1.2 GHz grade:
       an inverter between flops on one gate's branches.

