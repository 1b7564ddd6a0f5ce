// Sequencer: fixed pair schedule of the two lanes and group schedule of the evaluator.
module gre_seq #(
  parameter int NUM_CANDIDATES = 12
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // SET CONTROL
  input  logic                                   set_start,
  input  logic [4:0]                             set_n,
  input  logic [2*NUM_CANDIDATES-1:0]            cand_i2,
  input  logic                                   rank_taken,
  output logic                                   engine_busy,

  // REGISTER FILE READ ADDRESS
  output logic [4*$clog2(NUM_CANDIDATES)-1:0]    rf_rd_word,
  output logic [2:0]                             rf_rd_pair,

  // LANE ISSUE
  output logic [1:0]                             lane_valid,
  output logic                                   lane_first,
  output logic                                   lane_last,
  output logic [3:0]                             lane_delta,

  // GROUP ISSUE
  input  logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2+1)-1:0] pairs_stored,
  output logic                                   grp_valid,
  output logic                                   grp_last,
  output logic                                   grp_triple,
  output logic [9:0]                             grp_index,
  output logic [$clog2(NUM_CANDIDATES)-1:0]      grp_pos_a,
  output logic [$clog2(NUM_CANDIDATES)-1:0]      grp_pos_b,
  output logic [$clog2(NUM_CANDIDATES)-1:0]      grp_pos_c,
  output logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2)-1:0] corr_addr_ab,
  output logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2)-1:0] corr_addr_ac,
  output logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2)-1:0] corr_addr_bc
);

  localparam int POS_W   = $clog2(NUM_CANDIDATES);
  localparam int ADDR_W  = $clog2(NUM_CANDIDATES * (NUM_CANDIDATES - 1) / 2);
  localparam int COUNT_W = $clog2(NUM_CANDIDATES * (NUM_CANDIDATES - 1) / 2 + 1);

  // Candidate positions are held in 5 bits so that a column one past the
  // last (c = n, at most 17 after a lane's final step) compares correctly.
  function automatic logic [1:0] i2_at(input logic [4:0] pos);
    i2_at = '0;
    for (int k = 0; k < NUM_CANDIDATES; k++) begin
      i2_at = i2_at | ({2{pos == 5'(k)}} & cand_i2[2*k +: 2]);
    end
  endfunction

  // Pair two places further on in column order.
  function automatic logic [9:0] skip_pair(input logic [4:0] a, input logic [4:0] c);
    logic [4:0] a_next;
    a_next = a + 5'd2;
    if (a_next >= c) begin
      skip_pair = {c + 5'd1, a_next - c};
    end else begin
      skip_pair = {c, a_next};
    end
  endfunction

  // c (c - 1) / 2, the store address of pair (0, c)
  function automatic logic [ADDR_W-1:0] column_base(input logic [4:0] c);
    logic [9:0] product;
    product     = 10'(c) * (10'(c) - 10'd1);
    column_base = ADDR_W'(product >> 1);
  endfunction

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
    end else if (set_start) begin
      engine_busy <= 1'b1;
    end else if (rank_taken) begin
      engine_busy <= 1'b0;
    end
  end

  // LANE SCHEDULE
  // Lane l works on pairs 2s + l of column order in slot s, eight cycles
  // per slot, both lanes in step. The address and issue flops below feed
  // the register file and the lanes directly.
  logic [4:0] pair_a_q [2];
  logic [4:0] pair_c_q [2];
  logic [2:0] element_pair_q;
  logic [9:0] pair_next [2];

  assign pair_next[0] = skip_pair(pair_a_q[0], pair_c_q[0]);
  assign pair_next[1] = skip_pair(pair_a_q[1], pair_c_q[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_first     <= 1'b0;
      lane_last      <= 1'b0;
      element_pair_q <= 3'd0;
    end else if (set_start) begin
      lane_first     <= 1'b1;
      lane_last      <= 1'b0;
      element_pair_q <= 3'd0;
    end else if (lane_valid[0]) begin
      element_pair_q <= element_pair_q + 3'd1;
      lane_first     <= (element_pair_q == 3'd7);
      lane_last      <= (element_pair_q == 3'd6);
    end
  end

  // LANE PAIRS
  // The pair positions, valids and deltas move once per slot, after element pair 7.
  logic slot_end;
  logic lane_pairs_clk;

  assign slot_end = lane_valid[0] & (element_pair_q == 3'd7);

  gre_clock_gate u_gate_lane_pairs (
    .clk         (clk),
    .enable      (set_start | slot_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_pairs_clk)
  );

  always_ff @(posedge lane_pairs_clk) begin
    if (!rst_n) begin
      lane_valid  <= 2'b00;
      lane_delta  <= 4'd0;
      pair_a_q[0] <= 5'd0;
      pair_c_q[0] <= 5'd0;
      pair_a_q[1] <= 5'd0;
      pair_c_q[1] <= 5'd0;
    end else if (set_start) begin
      lane_valid  <= 2'b11;
      lane_delta  <= {i2_at(5'd2) - i2_at(5'd0), i2_at(5'd1) - i2_at(5'd0)};
      pair_a_q[0] <= 5'd0;
      pair_c_q[0] <= 5'd1;
      pair_a_q[1] <= 5'd0;
      pair_c_q[1] <= 5'd2;
    end else begin
      for (int l = 0; l < 2; l++) begin
        pair_c_q[l]          <= pair_next[l][9:5];
        pair_a_q[l]          <= pair_next[l][4:0];
        lane_valid[l]        <= (pair_next[l][9:5] < set_n);
        lane_delta[2*l +: 2] <= i2_at(pair_next[l][9:5]) - i2_at(pair_next[l][4:0]);
      end
    end
  end

  assign rf_rd_word = {pair_c_q[1][POS_W-1:0], pair_a_q[1][POS_W-1:0],
                       pair_c_q[0][POS_W-1:0], pair_a_q[0][POS_W-1:0]};
  assign rf_rd_pair = element_pair_q;

  // GROUP SCHEDULE
  // Column c holds the pairs (a, c) and then the triples (a, b, c). It is
  // issued once the store holds every pair up to column c, which is the
  // first c (c + 1) / 2 pairs.
  logic                 group_run_q;
  logic [4:0]           column_q;
  logic [4:0]           member_a_q;
  logic [4:0]           member_b_q;
  logic                 triple_q;
  logic [COUNT_W-1:0]   column_end_q;            // pairs up to this column
  logic [9:0]           index_q;
  logic                 issue;
  logic                 column_done;

  assign issue = group_run_q & (pairs_stored >= column_end_q);

  always_comb begin
    if (triple_q) begin
      column_done = (member_a_q == column_q - 5'd2) & (member_b_q == column_q - 5'd1);
    end else begin
      column_done = (member_a_q == column_q - 5'd1) & (column_q == 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_run_q  <= 1'b0;
      column_q     <= 5'd1;
      member_a_q   <= 5'd0;
      member_b_q   <= 5'd0;
      triple_q     <= 1'b0;
      column_end_q <= COUNT_W'(1);
      index_q      <= 10'd0;
    end else if (set_start) begin
      group_run_q  <= 1'b1;
      column_q     <= 5'd1;
      member_a_q   <= 5'd0;
      member_b_q   <= 5'd0;
      triple_q     <= 1'b0;
      column_end_q <= COUNT_W'(1);
      index_q      <= 10'd0;
    end else if (issue) begin
      index_q <= index_q + 10'd1;
      if (column_done) begin
        column_q     <= column_q + 5'd1;
        member_a_q   <= 5'd0;
        member_b_q   <= 5'd0;
        triple_q     <= 1'b0;
        column_end_q <= column_end_q + COUNT_W'(column_q) + COUNT_W'(1);
        group_run_q  <= (column_q + 5'd1 < set_n);
      end else if (!triple_q) begin
        if (member_a_q == column_q - 5'd1) begin
          triple_q   <= 1'b1;
          member_a_q <= 5'd0;
          member_b_q <= 5'd1;
        end else begin
          member_a_q <= member_a_q + 5'd1;
        end
      end else begin
        if (member_b_q == column_q - 5'd1) begin
          member_a_q <= member_a_q + 5'd1;
          member_b_q <= member_a_q + 5'd2;
        end else begin
          member_b_q <= member_b_q + 5'd1;
        end
      end
    end
  end

  // GROUP ISSUE FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_last  <= 1'b0;
    end else begin
      grp_valid <= issue;
      grp_last  <= issue & column_done & (column_q + 5'd1 == set_n);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      grp_triple   <= triple_q;
      grp_index    <= index_q;
      grp_pos_a    <= member_a_q[POS_W-1:0];
      grp_pos_b    <= member_b_q[POS_W-1:0];
      grp_pos_c    <= column_q[POS_W-1:0];
      corr_addr_ab <= column_base(member_b_q) + ADDR_W'(member_a_q);
      corr_addr_ac <= column_base(column_q) + ADDR_W'(member_a_q);
      corr_addr_bc <= column_base(column_q) + ADDR_W'(member_b_q);
    end
  end

endmodule
