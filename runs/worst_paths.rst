Worst paths, sixth sign-off
===========================

The ten worst setup endpoints at SS and the ten worst hold endpoints at FF in
func mode, from the sixth sign-off's timing facts (commit f2c447f), grouped by
path type with ``make worst-paths``. Full paths on the sign-off parasitics go
to ``build/checks/paths``.

Setup at SS
-----------

.. code-block:: text

   setup func SS: 10 worst endpoints (ps)
     +39.0  lane  u_lane0/d_im_q[1][4] -> u_lane0/prod_re_q[1][17]
     +39.2  lane  u_lane1/acc_re_q[2]  -> u_lane1/cross_q[21]
     +41.9  lane  u_lane0/d_im_q[1][2] -> u_lane0/prod_re_q[1][16]
     +42.5  lane  u_lane0/acc_re_q[3]  -> u_lane0/cross_q[17]
     +43.4  lane  u_lane1/acc_re_q[2]  -> u_lane1/cross_q[14]
     +43.6  lane  u_lane0/acc_im_q[0]  -> u_lane0/cross_q[15]
     +45.0  lane  u_lane1/acc_re_q[2]  -> u_lane1/cross_q[18]
     +45.4  lane  u_lane1/acc_re_q[2]  -> u_lane1/cross_q[19]
     +46.3  lane  u_lane1/acc_re_q[2]  -> u_lane1/cross_q[15]
     +48.3  lane  u_lane0/d_im_q[1][2] -> u_lane0/prod_im_q[1][16]

All ten are in the correlation lanes, and the worst of every other group
lies further down:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
     - What limits it, and the next fix
   * - Lane
     - +39.0
     - ``d_im_q`` to ``prod_re_q``, the complex product
     - 16 cells, four of them full adders (five arcs of 44 to 107 ps at SS),
       behind an operand flop that drives 13 loads (104 ps clock-to-output).
       Next: a copy of the operand flop for each half of its loads, and SLVT
       on the carry chain, which the flow's repair stops short of at 0 ps
       margin.
   * - Evaluator
     - +48.7
     - ``factor_b_q`` to ``scaled_b_q``, the SINR scaling product
     - The same adder array in one cycle. Next: as for the lanes.
   * - Control
     - +86.6
     - ``u_seq/pair_c_q`` to ``u_seq/lane_delta``
     - The sequencer's pair count compare. Next: none needed.
   * - SRAM (estimate)
     - +112.0
     - ``u_fetch/read_k_q`` to the report table's address
     - The typical-only SRAM view, derated by 1.4 at SS. Next: none needed
       until a real SRAM view is known.
   * - Register file
     - +127.7
     - element-pair address ``u_seq/pair_c_q`` to ``u_lane0/operand_c_q``
     - Wire across the slices and the 128-input multiplexer (run records,
       register-file read). Next: none needed at N = 16.
   * - Ranker
     - +146.2
     - ``entry_q`` to ``pass_q`` in cell 6
     - One compare-exchange a cycle. Next: none needed.
   * - Ports
     - +147.7
     - ``res_tready`` to ``u_res_tx/out_data_q``
     - The 400 ps input budget and the hold of a whole result beat. Next:
       none needed.
   * - Clock crossing
     - +377.9
     - ``u_rpt_table/init_done_q`` to ``u_csr/write_state_q``
     - A status level into the ``clk_cfg`` register block, one core period
       to the next ``clk_cfg`` edge. Next: none needed.

Hold at FF
----------

.. code-block:: text

   hold func FF: 10 worst endpoints (ps)
     +7.1  register file  u_beam_rf/g_slice[6].g_word[5].storage_q[6]  -> u_beam_rf/g_slice[6].g_word[8].storage_q[2] SI
     +8.5  ports          cfg_araddr[9]  -> u_csr/read_word_q[7]
     +8.7  ports          rpt_tdata[19]  -> u_rpt_ingest/beat_fields_q[11]
     +8.7  ports          cfg_awaddr[15] -> u_csr/write_word_q[13]
     +8.8  ports          cfg_araddr[13] -> u_csr/read_word_q[11]
     +8.9  ports          cfg_araddr[6]  -> u_csr/read_word_q[4]
     +9.0  ports          scan_in[2]     -> u_group_eval/u_log2_a/index_q[2] SI
     +9.1  ports          cfg_araddr[7]  -> u_csr/read_word_q[5]
     +9.1  register file  u_beam_rf/g_slice[14].g_word[2].storage_q[5] -> u_beam_rf/g_slice[13].g_word[8].storage_q[5] SI
     +9.1  lane           u_lane0/d_im_q[0][2] -> u_lane0/prod_im_q[1][0] SI

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - What limits it, and the next fix
   * - Register file
     - +7.1
     - Scan hops from one word's flop to another word's, whose gates are
       reached 22 ps apart. The ECO margin of 6 ps binds. Next: stitch the
       chains by clock gate copy (clock skew record).
   * - Ports
     - +8.5
     - Inputs with a hold budget of 0 ps against the mean clock arrival.
       The ECO margin binds. Next: none needed.
   * - Lane
     - +9.1
     - Scan hops inside a lane. Next: as for the register file.
   * - Evaluator
     - +9.3
     - A scan hop from the report table into the evaluator.
   * - Control
     - +11.3
     - Scan hops in ``u_fetch``.
   * - Ranker
     - +12.1
     - Scan hops between the ranker's cells.
   * - SRAM (estimate)
     - +18.2
     - Write data into a report-table SRAM, on the typical-only view sped
       up by 0.78 at FF.
   * - Clock crossing
     - +24.7
     - The SINR table copy from ``u_csr`` into ``u_fetch``.
