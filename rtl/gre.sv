// Group rate evaluator top level.
module gre #(
  parameter int NUM_CANDIDATES = 16
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // REPORT STREAM
  input  logic         rpt_tvalid,
  output logic         rpt_tready,
  input  logic [63:0]  rpt_tdata,
  input  logic         rpt_tlast,

  // COMMAND
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         cmd_last,

  // RESULTS
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,

  // CONTROL, AXI4-LITE
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [15:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N  = NUM_CANDIDATES;
  localparam int WW = $clog2(N);
  localparam int PW = $clog2(N * (N - 1) / 2);
  localparam int CW = $clog2(N * (N - 1) / 2 + 1);

  // Default SINR table, Q8.8, CQI 15 in the top entry.
  localparam logic [255:0] SINR_DEFAULT = {
    16'hBA35, 16'h7DE4, 16'h4A21, 16'h2AA8, 16'h19B4, 16'h0ECA, 16'h0AB7, 16'h0674,
    16'h03E3, 16'h02B1, 16'h01BC, 16'h010C, 16'h0096, 16'h0056, 16'h0036, 16'h0000
  };

  // RESETS
  // The core close has one copy for the core side of the handshakes, one for
  // the report port on the west edge and one for the command and result ports
  // on the east edge.
  logic [2:0] core_close_n;
  logic       core_rst_n;
  logic       cfg_close_n;
  logic       cfg_rst_n;

  gre_reset_sync #(
    .DELAY  (3),
    .COPIES (3)
  ) u_rst_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .close_n     (core_close_n),
    .rst_n       (core_rst_n)
  );

  gre_reset_sync #(
    .DELAY  (2),
    .COPIES (1)
  ) u_rst_cfg_sync (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .scan_mode   (scan_mode),
    .close_n     (cfg_close_n),
    .rst_n       (cfg_rst_n)
  );

  // The chains are stitched by the layout flow.
  assign scan_out = 16'd0;

  // CORE STATUS
  logic init_done;
  logic core_open;
  logic active_table;

  assign core_open = core_close_n[0] & init_done;

  // REGISTER BLOCK
  logic         settings_req;
  logic [1:0]   settings_ctrl;
  logic [255:0] settings_sinr;
  logic [12:0]  settings_corr_limit;
  logic         settings_ack;
  logic         commit_req;
  logic [7:0]   commit_index;
  logic [255:0] commit_data;
  logic         commit_ack;

  gre_csr #(
    .NUM_CANDIDATES (N),
    .SINR_DEFAULT   (SINR_DEFAULT)
  ) u_csr (
    .clk           (clk_cfg),
    .rst_n         (cfg_rst_n),
    .scan_en       (scan_en),
    .close_n       (cfg_close_n),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .core_open     (core_open),
    .active_table  (active_table),
    .settings_req  (settings_req),
    .settings_ctrl (settings_ctrl),
    .settings_sinr (settings_sinr),
    .settings_corr_limit (settings_corr_limit),
    .settings_ack  (settings_ack),
    .commit_req    (commit_req),
    .commit_index  (commit_index),
    .commit_data   (commit_data),
    .commit_ack    (commit_ack)
  );

  // REPORT INGEST AND TABLE
  logic        swap_on_tlast;
  logic        table_ready;
  logic        rpt_write_en;
  logic [7:0]  rpt_write_addr;
  logic [31:0] rpt_write_data;
  logic        rpt_close_epoch;
  logic        fetch_busy;
  logic        rpt_read_en;
  logic [7:0]  rpt_read_addr;
  logic [31:0] rpt_read_data;

  gre_rpt_ingest u_rpt_ingest (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .close_n       (core_close_n[1]),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .swap_on_tlast (swap_on_tlast),
    .table_ready   (table_ready),
    .write_en      (rpt_write_en),
    .write_addr    (rpt_write_addr),
    .write_data    (rpt_write_data),
    .close_epoch   (rpt_close_epoch)
  );

  gre_rpt_table u_rpt_table (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_en     (rpt_write_en),
    .write_addr   (rpt_write_addr),
    .write_data   (rpt_write_data),
    .close_epoch  (rpt_close_epoch),
    .table_ready  (table_ready),
    .fetch_busy   (fetch_busy),
    .read_en      (rpt_read_en),
    .read_addr    (rpt_read_addr),
    .read_data    (rpt_read_data),
    .init_done    (init_done),
    .active_table (active_table)
  );

  // COMMAND RECEIVER
  logic           enable;
  logic           cmd_pending;
  logic           cmd_malformed;
  logic [7:0]     cmd_tag;
  logic [4:0]     cmd_count;
  logic [8*N-1:0] cmd_ue_list;
  logic           cmd_pop;

  gre_cmd_rx #(
    .NUM_CANDIDATES (N)
  ) u_cmd_rx (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .close_n    (core_close_n[2]),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .cmd_last   (cmd_last),
    .enable     (enable),
    .core_ready (init_done),
    .pending    (cmd_pending),
    .malformed  (cmd_malformed),
    .tag        (cmd_tag),
    .count      (cmd_count),
    .ue_list    (cmd_ue_list),
    .pop        (cmd_pop)
  );

  // FETCH AND CODEBOOK
  logic            cb_read_en;
  logic [7:0]      cb_read_addr;
  logic [255:0]    cb_read_data;
  logic            rf_wr_en;
  logic [WW-1:0]   rf_wr_word;
  logic [255:0]    rf_wr_data;
  logic [16*N-1:0] cand_sinr;
  logic [2*N-1:0]  cand_i2;
  logic            set_start;
  logic [4:0]      set_n;
  logic [12:0]     set_corr_limit;
  logic            engine_busy;
  logic            rank_taken;
  logic [7:0]      set_tag;
  logic [8*N-1:0]  set_ue_list;
  logic            error_load;
  logic [7:0]      error_tag;
  logic            error_ready;

  gre_fetch #(
    .NUM_CANDIDATES (N),
    .SINR_DEFAULT   (SINR_DEFAULT)
  ) u_fetch (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_open     (core_open),
    .settings_req  (settings_req),
    .settings_ctrl (settings_ctrl),
    .settings_sinr (settings_sinr),
    .settings_corr_limit (settings_corr_limit),
    .settings_ack  (settings_ack),
    .enable        (enable),
    .swap_on_tlast (swap_on_tlast),
    .cmd_pending   (cmd_pending),
    .cmd_malformed (cmd_malformed),
    .cmd_tag       (cmd_tag),
    .cmd_count     (cmd_count),
    .cmd_ue_list   (cmd_ue_list),
    .cmd_pop       (cmd_pop),
    .fetch_busy    (fetch_busy),
    .rpt_read_en   (rpt_read_en),
    .rpt_read_addr (rpt_read_addr),
    .rpt_read_data (rpt_read_data),
    .cb_read_en    (cb_read_en),
    .cb_read_addr  (cb_read_addr),
    .cb_read_data  (cb_read_data),
    .rf_wr_en      (rf_wr_en),
    .rf_wr_word    (rf_wr_word),
    .rf_wr_data    (rf_wr_data),
    .cand_sinr     (cand_sinr),
    .cand_i2       (cand_i2),
    .set_start     (set_start),
    .set_n         (set_n),
    .set_corr_limit (set_corr_limit),
    .engine_busy   (engine_busy),
    .rank_taken    (rank_taken),
    .set_tag       (set_tag),
    .set_ue_list   (set_ue_list),
    .error_load    (error_load),
    .error_tag     (error_tag),
    .error_ready   (error_ready)
  );

  gre_codebook u_codebook (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .core_open    (core_open),
    .fetch_busy   (fetch_busy),
    .commit_req   (commit_req),
    .commit_index (commit_index),
    .commit_data  (commit_data),
    .commit_ack   (commit_ack),
    .read_en      (cb_read_en),
    .read_addr    (cb_read_addr),
    .read_data    (cb_read_data)
  );

  // BEAM REGISTER FILE AND SEQUENCER
  logic [4*WW-1:0] rf_rd_word;
  logic [2:0]      rf_rd_pair;
  logic [127:0]    rf_rd_data;
  logic [1:0]      lane_valid;
  logic            lane_first;
  logic            lane_last;
  logic [3:0]      lane_delta;
  logic [CW-1:0]   pairs_stored;
  logic            grp_valid;
  logic            grp_last;
  logic            grp_triple;
  logic [9:0]      grp_index;
  logic [WW-1:0]   grp_pos_a;
  logic [WW-1:0]   grp_pos_b;
  logic [WW-1:0]   grp_pos_c;
  logic [PW-1:0]   corr_addr_ab;
  logic [PW-1:0]   corr_addr_ac;
  logic [PW-1:0]   corr_addr_bc;

  gre_beam_rf #(
    .NUM_CANDIDATES (N)
  ) u_beam_rf (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (rf_wr_en),
    .wr_word (rf_wr_word),
    .wr_data (rf_wr_data),
    .rd_word (rf_rd_word),
    .rd_pair (rf_rd_pair),
    .rd_data (rf_rd_data)
  );

  gre_seq #(
    .NUM_CANDIDATES (N)
  ) u_seq (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .set_start    (set_start),
    .set_n        (set_n),
    .cand_i2      (cand_i2),
    .rank_taken   (rank_taken),
    .engine_busy  (engine_busy),
    .rf_rd_word   (rf_rd_word),
    .rf_rd_pair   (rf_rd_pair),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_delta   (lane_delta),
    .pairs_stored (pairs_stored),
    .grp_valid    (grp_valid),
    .grp_last     (grp_last),
    .grp_triple   (grp_triple),
    .grp_index    (grp_index),
    .grp_pos_a    (grp_pos_a),
    .grp_pos_b    (grp_pos_b),
    .grp_pos_c    (grp_pos_c),
    .corr_addr_ab (corr_addr_ab),
    .corr_addr_ac (corr_addr_ac),
    .corr_addr_bc (corr_addr_bc)
  );

  // CORRELATION LANES AND STORE
  logic        lane0_valid;
  logic [12:0] lane0_corr;
  logic        lane1_valid;
  logic [12:0] lane1_corr;
  logic [12:0] corr_ab;
  logic [12:0] corr_ac;
  logic [12:0] corr_bc;

  gre_corr_lane u_lane0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid[0]),
    .in_first  (lane_first),
    .in_last   (lane_last),
    .in_delta  (lane_delta[1:0]),
    .rd_data_a (rf_rd_data[31:0]),
    .rd_data_c (rf_rd_data[63:32]),
    .out_valid (lane0_valid),
    .out_corr  (lane0_corr)
  );

  gre_corr_lane u_lane1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid[1]),
    .in_first  (lane_first),
    .in_last   (lane_last),
    .in_delta  (lane_delta[3:2]),
    .rd_data_a (rf_rd_data[95:64]),
    .rd_data_c (rf_rd_data[127:96]),
    .out_valid (lane1_valid),
    .out_corr  (lane1_corr)
  );

  gre_corr_store #(
    .NUM_CANDIDATES (N)
  ) u_corr_store (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .set_start    (set_start),
    .wr_valid0    (lane0_valid),
    .wr_corr0     (lane0_corr),
    .wr_valid1    (lane1_valid),
    .wr_corr1     (lane1_corr),
    .pairs_stored (pairs_stored),
    .rd_addr_ab   (corr_addr_ab),
    .rd_addr_ac   (corr_addr_ac),
    .rd_addr_bc   (corr_addr_bc),
    .rd_corr_ab   (corr_ab),
    .rd_corr_ac   (corr_ac),
    .rd_corr_bc   (corr_bc)
  );

  // GROUP EVALUATOR AND RANKER
  logic         eval_valid;
  logic         eval_last;
  logic         eval_triple;
  logic [15:0]  eval_score;
  logic [9:0]   eval_index;
  logic [3:0]   eval_pos_a;
  logic [3:0]   eval_pos_b;
  logic [3:0]   eval_pos_c;
  logic         rank_valid;
  logic [127:0] rank_score;
  logic [79:0]  rank_index;
  logic [7:0]   rank_triple;
  logic [31:0]  rank_pos_a;
  logic [31:0]  rank_pos_b;
  logic [31:0]  rank_pos_c;

  gre_group_eval #(
    .NUM_CANDIDATES (N)
  ) u_group_eval (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .grp_valid  (grp_valid),
    .grp_last   (grp_last),
    .grp_triple (grp_triple),
    .grp_index  (grp_index),
    .grp_pos_a  (grp_pos_a),
    .grp_pos_b  (grp_pos_b),
    .grp_pos_c  (grp_pos_c),
    .corr_ab    (corr_ab),
    .corr_ac    (corr_ac),
    .corr_bc    (corr_bc),
    .cand_sinr  (cand_sinr),
    .corr_limit (set_corr_limit),
    .out_valid  (eval_valid),
    .out_last   (eval_last),
    .out_triple (eval_triple),
    .out_score  (eval_score),
    .out_index  (eval_index),
    .out_pos_a  (eval_pos_a),
    .out_pos_b  (eval_pos_b),
    .out_pos_c  (eval_pos_c)
  );

  gre_ranker u_ranker (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .set_start   (set_start),
    .rank_taken  (rank_taken),
    .in_valid    (eval_valid),
    .in_last     (eval_last),
    .in_triple   (eval_triple),
    .in_score    (eval_score),
    .in_index    (eval_index),
    .in_pos_a    (eval_pos_a),
    .in_pos_b    (eval_pos_b),
    .in_pos_c    (eval_pos_c),
    .rank_valid  (rank_valid),
    .rank_score  (rank_score),
    .rank_index  (rank_index),
    .rank_triple (rank_triple),
    .rank_pos_a  (rank_pos_a),
    .rank_pos_b  (rank_pos_b),
    .rank_pos_c  (rank_pos_c)
  );

  // RESULT TRANSMITTER
  gre_res_tx #(
    .NUM_CANDIDATES (N)
  ) u_res_tx (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .close_n     (core_close_n[2]),
    .rank_valid  (rank_valid),
    .rank_score  (rank_score),
    .rank_index  (rank_index),
    .rank_triple (rank_triple),
    .rank_pos_a  (rank_pos_a),
    .rank_pos_b  (rank_pos_b),
    .rank_pos_c  (rank_pos_c),
    .rank_taken  (rank_taken),
    .set_tag     (set_tag),
    .set_ue_list (set_ue_list),
    .error_load  (error_load),
    .error_tag   (error_tag),
    .error_ready (error_ready),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast)
  );

endmodule
