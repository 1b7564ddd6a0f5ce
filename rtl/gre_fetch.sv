// Candidate fetch into the beam register file, with the core copy of the settings.
module gre_fetch #(
  parameter int NUM_CANDIDATES = 12,
  parameter logic [255:0] SINR_DEFAULT = '0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         core_open,

  // SETTINGS TRANSFER FROM THE REGISTER BLOCK
  input  logic                         settings_req,
  input  logic [1:0]                   settings_ctrl,
  input  logic [255:0]                 settings_sinr,
  input  logic [12:0]                  settings_corr_limit,
  output logic                         settings_ack,
  output logic                         enable,
  output logic                         swap_on_tlast,

  // COMMAND QUEUE
  input  logic                         cmd_pending,
  input  logic                         cmd_malformed,
  input  logic [7:0]                   cmd_tag,
  input  logic [4:0]                   cmd_count,
  input  logic [8*NUM_CANDIDATES-1:0]  cmd_ue_list,
  output logic                         cmd_pop,

  // REPORT TABLE
  output logic                         fetch_busy,
  output logic                         rpt_read_en,
  output logic [7:0]                   rpt_read_addr,
  input  logic [31:0]                  rpt_read_data,

  // CODEBOOK
  output logic                         cb_read_en,
  output logic [7:0]                   cb_read_addr,
  input  logic [255:0]                 cb_read_data,

  // ENGINE
  output logic                         rf_wr_en,
  output logic [$clog2(NUM_CANDIDATES)-1:0] rf_wr_word,
  output logic [255:0]                 rf_wr_data,
  output logic [16*NUM_CANDIDATES-1:0] cand_sinr,
  output logic [2*NUM_CANDIDATES-1:0]  cand_i2,
  output logic                         set_start,
  output logic [4:0]                   set_n,
  output logic [12:0]                  set_corr_limit,
  input  logic                         engine_busy,
  input  logic                         rank_taken,

  // RESULT TRANSMITTER
  output logic [7:0]                   set_tag,
  output logic [8*NUM_CANDIDATES-1:0]  set_ue_list,
  output logic                         error_load,
  output logic [7:0]                   error_tag,
  input  logic                         error_ready
);

  localparam int N = NUM_CANDIDATES;
  localparam int WW = $clog2(N);

  // SETTINGS COPY
  // Taken only while no set is fetched, so each set maps every CQI with one table.
  logic         settings_ack_q;
  logic [1:0]   ctrl_q;
  logic [255:0] sinr_table_q;
  logic [12:0]  corr_limit_q;
  logic         fetching_q;
  logic         settings_take;
  logic         settings_clk;

  assign settings_take = settings_req & ~settings_ack_q & core_open & ~fetching_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_ack_q <= 1'b0;
    end else if (settings_take) begin
      settings_ack_q <= 1'b1;
    end else if (!settings_req) begin
      settings_ack_q <= 1'b0;
    end
  end

  gre_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (settings_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      ctrl_q       <= 2'b11;
      sinr_table_q <= SINR_DEFAULT;
      corr_limit_q <= 13'h1FFF;
    end else begin
      ctrl_q       <= settings_ctrl;
      sinr_table_q <= settings_sinr;
      corr_limit_q <= settings_corr_limit;
    end
  end

  assign settings_ack  = settings_ack_q;
  assign enable        = ctrl_q[0];
  assign swap_on_tlast = ctrl_q[1];

  // COMMAND START
  // A swap in the cycle of a start is taken by the set, which then reads the new table.
  logic set_running_q;                   // from set_start until rank_taken
  logic can_pop;
  logic start;
  logic error_pop;

  assign can_pop   = ~fetching_q & ~set_running_q & ~engine_busy & cmd_pending;
  assign start     = can_pop & ~cmd_malformed;
  assign error_pop = can_pop & cmd_malformed & error_ready;
  assign cmd_pop   = start | error_pop;

  assign error_load = error_pop;
  assign error_tag  = cmd_tag;

  logic [7:0]     set_tag_q;
  logic [4:0]     set_n_q;
  logic [8*N-1:0] set_ue_q;
  logic [12:0]    set_corr_limit_q;
  logic           set_command_clk;

  gre_clock_gate u_gate_set_command (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_command_clk)
  );

  always_ff @(posedge set_command_clk) begin
    set_tag_q <= cmd_tag;
    set_n_q   <= cmd_count;
    set_ue_q  <= cmd_ue_list;
  end

  // A settings transfer taken in the cycle of a start counts for the set, as
  // it does for the SINR table, but has not reached the copy yet.
  always_ff @(posedge set_command_clk) begin
    set_corr_limit_q <= settings_take ? settings_corr_limit : corr_limit_q;
  end

  assign set_tag        = set_tag_q;
  assign set_n          = set_n_q;
  assign set_ue_list    = set_ue_q;
  assign set_corr_limit = set_corr_limit_q;

  // REPORT READS
  logic          reading_q;
  logic [WW-1:0] read_k_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_k_q  <= '0;
    end else if (start) begin
      reading_q <= 1'b1;
      read_k_q  <= '0;
    end else if (reading_q) begin
      read_k_q <= read_k_q + 1'b1;
      if (5'(read_k_q) == set_n_q - 5'd1) begin
        reading_q <= 1'b0;
      end
    end
  end

  assign rpt_read_en = reading_q;

  always_comb begin
    rpt_read_addr = 8'd0;
    for (int k = 0; k < N; k++) begin
      if (read_k_q == WW'(k)) begin
        rpt_read_addr = set_ue_q[8*k +: 8];
      end
    end
  end

  // PIPELINE
  // Stage 1 has the report entry on the table's read data, stage 2 holds it and
  // reads the codebook, stage 3 has the beam on the codebook's read data.
  logic          stage1_q;
  logic [WW-1:0] stage1_k_q;
  logic          stage2_q;
  logic [WW-1:0] stage2_k_q;
  logic          entry_valid_q;
  logic [3:0]    entry_cqi_q;
  logic [1:0]    entry_i2_q;
  logic [7:0]    entry_i1_q;
  logic          stage3_q;
  logic [WW-1:0] stage3_k_q;
  logic          stage3_valid_q;
  logic          write_q;
  logic [WW-1:0] write_k_q;
  logic          write_last_q;
  logic [255:0]  beam_q;
  logic          set_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q    <= 1'b0;
      stage2_q    <= 1'b0;
      stage3_q    <= 1'b0;
      write_q     <= 1'b0;
      set_start_q <= 1'b0;
    end else begin
      stage1_q    <= reading_q;
      stage2_q    <= stage1_q;
      stage3_q    <= stage2_q;
      write_q     <= stage3_q;
      set_start_q <= write_q & write_last_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_k_q <= read_k_q;
    stage2_k_q <= stage1_k_q;
    stage3_k_q <= stage2_k_q;
    write_k_q  <= stage3_k_q;
  end

  // Entry fields: 7:0 i1, 9:8 i2, 11:10 rank, 15:12 cqi, 16 valid.
  logic entry_clk;

  gre_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (stage1_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_valid_q <= rpt_read_data[16];
    entry_cqi_q   <= rpt_read_data[15:12];
    entry_i2_q    <= rpt_read_data[9:8];
    entry_i1_q    <= rpt_read_data[7:0];
  end

  assign cb_read_en   = stage2_q & entry_valid_q;
  assign cb_read_addr = entry_i1_q;

  always_ff @(posedge clk) begin
    stage3_valid_q <= entry_valid_q;
  end

  // CANDIDATE ATTRIBUTES
  logic [16*N-1:0] cand_sinr_q;
  logic [2*N-1:0]  cand_i2_q;
  logic [15:0]     mapped_sinr;

  assign mapped_sinr = entry_valid_q ? sinr_table_q[16*entry_cqi_q +: 16] : 16'd0;

  for (genvar k = 0; k < N; k++) begin : g_cand
    logic write_candidate;
    logic candidate_clk;

    assign write_candidate = stage2_q & (stage2_k_q == WW'(k));

    gre_clock_gate u_gate_candidate (
      .clk         (clk),
      .enable      (write_candidate | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      cand_sinr_q[16*k +: 16] <= mapped_sinr;
      cand_i2_q[2*k +: 2]     <= entry_i2_q;
    end
  end

  assign cand_sinr = cand_sinr_q;
  assign cand_i2   = cand_i2_q;

  // BEAM STAGING
  // A never-written entry gives an all-zero beam, so it correlates to zero.
  logic beam_clk;

  gre_clock_gate u_gate_beam (
    .clk         (clk),
    .enable      (stage3_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_q       <= stage3_valid_q ? cb_read_data : 256'd0;
    write_last_q <= 5'(stage3_k_q) == set_n_q - 5'd1;
  end

  assign rf_wr_en   = write_q;
  assign rf_wr_word = write_k_q;
  assign rf_wr_data = beam_q;

  // SET CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching_q    <= 1'b0;
      set_running_q <= 1'b0;
    end else begin
      if (start) begin
        fetching_q <= 1'b1;
      end else if (set_start_q) begin
        fetching_q <= 1'b0;
      end
      if (set_start_q) begin
        set_running_q <= 1'b1;
      end else if (rank_taken) begin
        set_running_q <= 1'b0;
      end
    end
  end

  assign fetch_busy = fetching_q;
  assign set_start  = set_start_q;

endmodule
