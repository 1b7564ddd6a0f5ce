// Result stream with a one-reply output buffer.
module gre_res_tx #(
  parameter int NUM_CANDIDATES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        close_n,

  // RANKER
  input  logic                        rank_valid,
  input  logic [16*8-1:0]             rank_score,
  input  logic [10*8-1:0]             rank_index,
  input  logic [7:0]                  rank_triple,
  input  logic [4*8-1:0]              rank_pos_a,
  input  logic [4*8-1:0]              rank_pos_b,
  input  logic [4*8-1:0]              rank_pos_c,
  output logic                        rank_taken,

  // RUNNING SET
  input  logic [7:0]                  set_tag,
  input  logic [8*NUM_CANDIDATES-1:0] set_ue_list,

  // ERROR REPLY
  input  logic                        error_load,
  input  logic [7:0]                  error_tag,
  output logic                        error_ready,

  // RESULT STREAM
  output logic                        res_tvalid,
  input  logic                        res_tready,
  output logic [63:0]                 res_tdata,
  output logic                        res_tlast
);

  // One buffered group: score, index, triple, ue_a, ue_b, ue_c.
  localparam int GROUP_BITS = 16 + 10 + 1 + 3 * 8;

  logic                  full_q;          // until the eighth beat is taken
  logic                  error_q;
  logic [7:0]            tag_q;
  logic [3:0]            beat_q;          // beats moved to the output register
  logic [GROUP_BITS-1:0] group_q [8];
  logic                  rank_taken_q;
  logic                  out_valid_q;
  logic                  out_last_q;
  logic [62:0]           out_data_q;      // without the reserved bit 31

  logic rank_load;
  logic advance;
  logic more;

  // The buffer takes the next reply only when the last beat of the previous one
  // has left, so the output register and the buffer hold one reply together.
  assign rank_load   = rank_valid & ~full_q;
  assign advance     = ~out_valid_q | (res_tready & close_n);
  assign more        = full_q & ~beat_q[3];
  assign error_ready = ~full_q;

  // BUFFER LOAD
  logic reply_groups_clk;

  gre_clock_gate u_gate_reply_groups (
    .clk         (clk),
    .enable      (rank_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reply_groups_clk)
  );

  // Positions are mapped to UE indices here, while the set's list is still held.
  // They are below N, so each list is selected over its N entries only.
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [3:0] pos_a;
    logic [3:0] pos_b;
    logic [3:0] pos_c;
    logic [7:0] ue_a;
    logic [7:0] ue_b;
    logic [7:0] ue_c;

    assign pos_a = rank_pos_a[4*g +: 4];
    assign pos_b = rank_pos_b[4*g +: 4];
    assign pos_c = rank_pos_c[4*g +: 4];

    always_comb begin
      ue_a = 8'd0;
      ue_b = 8'd0;
      ue_c = 8'd0;
      for (int k = 0; k < NUM_CANDIDATES; k++) begin
        if (pos_a == 4'(k)) begin
          ue_a = set_ue_list[8*k +: 8];
        end
        if (pos_b == 4'(k)) begin
          ue_b = set_ue_list[8*k +: 8];
        end
        if (rank_triple[g] && pos_c == 4'(k)) begin
          ue_c = set_ue_list[8*k +: 8];
        end
      end
    end

    always_ff @(posedge reply_groups_clk) begin
      group_q[g] <= {ue_c, ue_b, ue_a, rank_triple[g], rank_index[10*g +: 10], rank_score[16*g +: 16]};
    end
  end

  logic reply_tag_clk;

  gre_clock_gate u_gate_reply_tag (
    .clk         (clk),
    .enable      (rank_load | error_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reply_tag_clk)
  );

  always_ff @(posedge reply_tag_clk) begin
    if (rank_load) begin
      tag_q   <= set_tag;
      error_q <= 1'b0;
    end else begin
      tag_q   <= error_tag;
      error_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q       <= 1'b0;
      beat_q       <= 4'd0;
      rank_taken_q <= 1'b0;
    end else begin
      rank_taken_q <= rank_load;
      if (rank_load || error_load) begin
        full_q <= 1'b1;
        beat_q <= 4'd0;
      end else begin
        if (more && advance) begin
          beat_q <= beat_q + 4'd1;
        end
        if (out_valid_q && out_last_q && res_tready && close_n) begin
          full_q <= 1'b0;
        end
      end
    end
  end

  assign rank_taken = rank_taken_q;

  // OUTPUT REGISTER
  logic [GROUP_BITS-1:0] group;
  logic [62:0]           beat;

  assign group = group_q[beat_q[2:0]];

  always_comb begin
    if (error_q) begin
      beat = {tag_q, 24'd0, beat_q[2:0], 1'b1, 27'd0};
    end else begin
      beat = {tag_q, group[50:27], beat_q[2:0], 1'b0, group[26:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else if (advance) begin
      out_valid_q <= more;
      out_last_q  <= more & (beat_q[2:0] == 3'd7);
    end
  end

  logic output_data_clk;

  gre_clock_gate u_gate_output_data (
    .clk         (clk),
    .enable      ((advance & more) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_data_clk)
  );

  always_ff @(posedge output_data_clk) begin
    out_data_q <= beat;
  end

  assign res_tvalid = out_valid_q & close_n;
  assign res_tdata  = {out_data_q[62:31], 1'b0, out_data_q[30:0]};
  assign res_tlast  = out_last_q;

endmodule
