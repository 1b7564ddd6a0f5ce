// Formal harnesses for the claim that a ranked pair carries position c = 0,
// and so that sign-off's mutant 26 cannot change a reply.
//
// The result transmitter takes a group's third UE from the candidate at
// position c, behind the group's triple bit. A pair reaches it with c = 0 in
// two steps, proved one harness each (formal/pair_position.sby):
//
// pair_position_evaluator: every group that the evaluator hands on after reset
//   is a triple or has c = 0 (its output stage loads c as 0 for a pair).
// pair_position_ranker: with that rule on its input, and at least eight groups
//   in each set before the last one, every entry that the ranker shows while
//   rank_valid is high is a triple or has c = 0.
// pair_position_reply: under the same two assumptions, the transmitter and
//   its copy with mutant 26 send the same result stream.
//
// The sequencer gives n(n-1)/2 + n(n-1)(n-2)/6 groups for a set of n
// candidates, 10 at the smallest legal n of 4, and marks only the set's last
// group. Scan is held off (scan_en = 0), as in functional operation, and each
// run starts in reset.
//
// FAULT_PAIR drops the evaluator's rule from the ranker's harness, and
// FAULT_SHORT the eight-group floor from the ranker's and the reply's; each
// must make its proof fail.

module pair_position_evaluator (
  input logic         clk,
  input logic         rst_n,
  input logic         grp_valid,
  input logic         grp_last,
  input logic         grp_triple,
  input logic [9:0]   grp_index,
  input logic [3:0]   grp_pos_a,
  input logic [3:0]   grp_pos_b,
  input logic [3:0]   grp_pos_c,
  input logic [12:0]  corr_ab,
  input logic [12:0]  corr_ac,
  input logic [12:0]  corr_bc,
  input logic [255:0] cand_sinr,
  input logic [12:0]  corr_limit
);
  logic        out_valid, out_last, out_triple;
  logic [15:0] out_score;
  logic [9:0]  out_index;
  logic [3:0]  out_pos_a, out_pos_b, out_pos_c;

  gre_group_eval #(.NUM_CANDIDATES(16)) dut (
    .clk, .rst_n, .scan_en(1'b0), .grp_valid, .grp_last, .grp_triple, .grp_index, .grp_pos_a, .grp_pos_b,
    .grp_pos_c, .corr_ab, .corr_ac, .corr_bc, .cand_sinr, .corr_limit, .out_valid, .out_last, .out_triple,
    .out_score, .out_index, .out_pos_a, .out_pos_b, .out_pos_c
  );

  // The run starts in reset.
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started && rst_n && out_valid) assert (out_triple || out_pos_c == 4'd0);
    cover (started && rst_n && out_valid && !out_triple && out_pos_b != 4'd0);
  end
endmodule

module pair_position_ranker (
  input logic        clk,
  input logic        rst_n,
  input logic        set_start,
  input logic        rank_taken,
  input logic        in_valid,
  input logic        in_last,
  input logic        in_triple,
  input logic [15:0] in_score,
  input logic [9:0]  in_index,
  input logic [3:0]  in_pos_a,
  input logic [3:0]  in_pos_b,
  input logic [3:0]  in_pos_c
);
  logic         rank_valid;
  logic [127:0] rank_score;
  logic [79:0]  rank_index;
  logic [7:0]   rank_triple;
  logic [31:0]  rank_pos_a, rank_pos_b, rank_pos_c;

  gre_ranker dut (
    .clk, .rst_n, .scan_en(1'b0), .set_start, .rank_taken, .in_valid, .in_last, .in_triple, .in_score,
    .in_index, .in_pos_a, .in_pos_b, .in_pos_c, .rank_valid, .rank_score, .rank_index, .rank_triple,
    .rank_pos_a, .rank_pos_b, .rank_pos_c
  );

  // The run starts in reset; groups are counted from reset or the set's start.
  logic       started = 1'b0;
  logic [3:0] groups_q;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n || set_start) groups_q <= 4'd0;
    else if (in_valid && groups_q != 4'd15) groups_q <= groups_q + 4'd1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
`ifndef FAULT_PAIR
    // the evaluator's rule, proved by pair_position_evaluator
    if (started && rst_n && in_valid) assume (in_triple || in_pos_c == 4'd0);
`endif
`ifndef FAULT_SHORT
    // at least eight groups in a set
    if (started && rst_n && in_valid && in_last) assume (groups_q >= 4'd7);
`endif
    if (started && rst_n && rank_valid)
      for (int k = 0; k < 8; k++)
        assert (rank_triple[k] || rank_pos_c[4*k +: 4] == 4'd0);
    cover (started && rst_n && rank_valid && !rank_triple[2]);
  end
endmodule

// pair_position_reply: the ranker feeds the result transmitter and a copy of
// it with sign-off's mutant 26 (the triple bit of the group ranked third tied
// to 1 in its term for position 13, made from the RTL by make
// pair-proof). Under the ranker's two assumptions both send the same
// stream: the same valid, and the same data and last bit whenever valid is
// high. FAULT_SHORT drops the eight-group floor here too, so that a short
// set shows an entry from before the reset, which may be a pair at c = 13.
module pair_position_reply (
  input logic         clk,
  input logic         rst_n,
  input logic         set_start,
  input logic         in_valid,
  input logic         in_last,
  input logic         in_triple,
  input logic [15:0]  in_score,
  input logic [9:0]   in_index,
  input logic [3:0]   in_pos_a,
  input logic [3:0]   in_pos_b,
  input logic [3:0]   in_pos_c,
  input logic         close_n,
  input logic [7:0]   set_tag,
  input logic [127:0] set_ue_list,
  input logic         error_load,
  input logic [7:0]   error_tag,
  input logic         res_tready
);
  logic         rank_valid, rank_taken, rank_taken_m;
  logic [127:0] rank_score;
  logic [79:0]  rank_index;
  logic [7:0]   rank_triple;
  logic [31:0]  rank_pos_a, rank_pos_b, rank_pos_c;
  logic         error_ready, error_ready_m;
  logic         res_tvalid, res_tvalid_m, res_tlast, res_tlast_m;
  logic [63:0]  res_tdata, res_tdata_m;

  gre_ranker u_ranker (
    .clk, .rst_n, .scan_en(1'b0), .set_start, .rank_taken, .in_valid, .in_last, .in_triple, .in_score,
    .in_index, .in_pos_a, .in_pos_b, .in_pos_c, .rank_valid, .rank_score, .rank_index, .rank_triple,
    .rank_pos_a, .rank_pos_b, .rank_pos_c
  );

  gre_res_tx #(.NUM_CANDIDATES(16)) u_res_tx (
    .clk, .rst_n, .scan_en(1'b0), .close_n, .rank_valid, .rank_score, .rank_index, .rank_triple, .rank_pos_a,
    .rank_pos_b, .rank_pos_c, .rank_taken, .set_tag, .set_ue_list, .error_load, .error_tag, .error_ready,
    .res_tvalid, .res_tready, .res_tdata, .res_tlast
  );

  gre_res_tx_m26 #(.NUM_CANDIDATES(16)) u_res_tx_m26 (
    .clk, .rst_n, .scan_en(1'b0), .close_n, .rank_valid, .rank_score, .rank_index, .rank_triple, .rank_pos_a,
    .rank_pos_b, .rank_pos_c, .rank_taken(rank_taken_m), .set_tag, .set_ue_list, .error_load, .error_tag,
    .error_ready(error_ready_m), .res_tvalid(res_tvalid_m), .res_tready, .res_tdata(res_tdata_m),
    .res_tlast(res_tlast_m)
  );

  logic       started = 1'b0;
  logic [3:0] groups_q;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n || set_start) groups_q <= 4'd0;
    else if (in_valid && groups_q != 4'd15) groups_q <= groups_q + 4'd1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
`ifndef FAULT_PAIR
    if (started && rst_n && in_valid) assume (in_triple || in_pos_c == 4'd0);
`endif
`ifndef FAULT_SHORT
    if (started && rst_n && in_valid && in_last) assume (groups_q >= 4'd7);
`endif
    if (started) begin
      assert (res_tvalid == res_tvalid_m);
      assert (rank_taken == rank_taken_m);
      assert (error_ready == error_ready_m);
      if (res_tvalid) assert (res_tdata == res_tdata_m && res_tlast == res_tlast_m);
    end
    cover (started && res_tvalid && !res_tdata[27] && !res_tdata[26] && res_tdata[30:28] == 3'd2);
  end
endmodule
