// Group evaluator: score of one pair or triple per cycle from the SINRs and squared correlations.
module gre_group_eval #(
  parameter int NUM_CANDIDATES = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // GROUP FROM THE SEQUENCER
  input  logic                              grp_valid,
  input  logic                              grp_last,
  input  logic                              grp_triple,
  input  logic [9:0]                        grp_index,
  input  logic [$clog2(NUM_CANDIDATES)-1:0] grp_pos_a,
  input  logic [$clog2(NUM_CANDIDATES)-1:0] grp_pos_b,
  input  logic [$clog2(NUM_CANDIDATES)-1:0] grp_pos_c,

  // CORRELATION STORE READ DATA, ONE CYCLE AFTER THE GROUP
  input  logic [12:0]                       corr_ab,
  input  logic [12:0]                       corr_ac,
  input  logic [12:0]                       corr_bc,

  input  logic [16*NUM_CANDIDATES-1:0]      cand_sinr,
  input  logic [12:0]                       corr_limit,    // held for the set

  // SCORED GROUP TO THE RANKER
  output logic                              out_valid,
  output logic                              out_last,
  output logic                              out_triple,
  output logic [15:0]                       out_score,
  output logic [9:0]                        out_index,
  output logic [3:0]                        out_pos_a,
  output logic [3:0]                        out_pos_b,     // c for a pair
  output logic [3:0]                        out_pos_c      // 0 for a pair
);

  localparam int POS_W   = $clog2(NUM_CANDIDATES);
  localparam int TAG_W   = 12 + 3 * POS_W;             // last, triple, index, positions
  localparam int STAGES  = 6;

  // CONTROL PIPELINE
  // Stage 1 holds the correlations, stage 6 the score. The tag stops at
  // stage 5 because the output flops take its place.
  logic [STAGES:1] valid_q;
  logic [TAG_W-1:0] tag_q [STAGES-1:1];

  // CLOCK GATE
  logic eval_clk;

  gre_clock_gate u_gate (
    .clk         (clk),
    .enable      (grp_valid | (|valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (eval_clk)
  );

  always_ff @(posedge eval_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], grp_valid};
    end
  end

  always_ff @(posedge eval_clk) begin
    tag_q[1] <= {grp_last, grp_triple, grp_index, grp_pos_a, grp_pos_b, grp_pos_c};
    for (int s = 2; s < STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
    end
  end

  // SINR AND CORRELATIONS
  function automatic logic [15:0] select_sinr(input logic [POS_W-1:0] pos);
    select_sinr = '0;
    for (int k = 0; k < NUM_CANDIDATES; k++) begin
      select_sinr = select_sinr | ({16{pos == POS_W'(k)}} & cand_sinr[16*k +: 16]);
    end
  endfunction

  logic [15:0] sinr_a_q, sinr_b_q, sinr_c_q;
  logic [12:0] corr_ab_q, corr_ac_q, corr_bc_q;

  always_ff @(posedge eval_clk) begin
    sinr_a_q  <= select_sinr(grp_pos_a);
    sinr_b_q  <= select_sinr(grp_pos_b);
    sinr_c_q  <= select_sinr(grp_pos_c);
    corr_ab_q <= corr_ab;
    corr_ac_q <= corr_ac;
    corr_bc_q <= corr_bc;
  end

  // MEMBER FACTORS
  // f = max(0, 4096 - sum of the member's correlations). A pair has no
  // member b, and its factor 0 gives it rate 0.
  function automatic logic [12:0] member_factor(input logic [12:0] first, input logic [12:0] second);
    logic signed [15:0] factor;
    factor = 16'sd4096 - signed'(16'(first)) - signed'(16'(second));
    member_factor = (factor < 0) ? 13'd0 : factor[12:0];
  endfunction

  logic        triple_1;
  logic [12:0] factor_a_q, factor_b_q, factor_c_q;
  logic [15:0] sinr_a2_q, sinr_b2_q, sinr_c2_q;

  assign triple_1 = tag_q[1][TAG_W-2];

  always_ff @(posedge eval_clk) begin
    factor_a_q <= member_factor(triple_1 ? corr_ab_q : 13'd0, corr_ac_q);
    factor_b_q <= triple_1 ? member_factor(corr_ab_q, corr_bc_q) : 13'd0;
    factor_c_q <= member_factor(corr_ac_q, triple_1 ? corr_bc_q : 13'd0);
    sinr_a2_q  <= sinr_a_q;
    sinr_b2_q  <= sinr_b_q;
    sinr_c2_q  <= sinr_c_q;
  end

  // PAIR-CORRELATION LIMIT
  // The compare runs beside the factors and its result follows the group to
  // the rate stage, which loads 0 for each member. The product and the sum
  // of the rates keep their paths.
  logic              over_limit_1;
  logic [STAGES-2:2] over_limit_q;

  assign over_limit_1 = (corr_ac_q > corr_limit)
                      | (triple_1 & ((corr_ab_q > corr_limit) | (corr_bc_q > corr_limit)));

  always_ff @(posedge eval_clk) begin
    over_limit_q <= {over_limit_q[STAGES-3:2], over_limit_1};
  end

  // SCALED SINR
  // x = floor(s f / 4096) in Q8.8.
  logic [15:0] scaled_a_q, scaled_b_q, scaled_c_q;

  always_ff @(posedge eval_clk) begin
    scaled_a_q <= 16'((29'(sinr_a2_q) * 29'(factor_a_q)) >> 12);
    scaled_b_q <= 16'((29'(sinr_b2_q) * 29'(factor_b_q)) >> 12);
    scaled_c_q <= 16'((29'(sinr_c2_q) * 29'(factor_c_q)) >> 12);
  end

  // MEMBER RATES
  logic [13:0] rate_a, rate_b, rate_c;

  gre_log2 u_log2_a (
    .clk   (eval_clk),
    .x     (scaled_a_q),
    .clear (over_limit_q[STAGES-2]),
    .rate  (rate_a)
  );

  gre_log2 u_log2_b (
    .clk   (eval_clk),
    .x     (scaled_b_q),
    .clear (over_limit_q[STAGES-2]),
    .rate  (rate_b)
  );

  gre_log2 u_log2_c (
    .clk   (eval_clk),
    .x     (scaled_c_q),
    .clear (over_limit_q[STAGES-2]),
    .rate  (rate_c)
  );

  // GROUP SCORE
  logic             last_5, triple_5;
  logic [9:0]       index_5;
  logic [POS_W-1:0] pos_a_5, pos_b_5, pos_c_5;

  assign {last_5, triple_5, index_5, pos_a_5, pos_b_5, pos_c_5} = tag_q[STAGES-1];

  always_ff @(posedge eval_clk) begin
    out_score  <= 16'(rate_a) + 16'(rate_b) + 16'(rate_c);
    out_last   <= last_5;
    out_triple <= triple_5;
    out_index  <= index_5;
    out_pos_a  <= 4'(pos_a_5);
    out_pos_b  <= triple_5 ? 4'(pos_b_5) : 4'(pos_c_5);
    out_pos_c  <= triple_5 ? 4'(pos_c_5) : 4'd0;
  end

  assign out_valid = valid_q[STAGES];

endmodule
