// Correlation lane: co-phased 32-port inner product of two beams, squared and scaled to Q1.12.
module gre_corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ISSUE FROM THE SEQUENCER
  input  logic        in_valid,
  input  logic        in_first,     // element pair 0 of a pair of beams
  input  logic        in_last,      // element pair 7
  input  logic [1:0]  in_delta,     // (i2[c] - i2[a]) mod 4

  // REGISTER FILE READ DATA
  input  logic [31:0] rd_data_a,
  input  logic [31:0] rd_data_c,

  // CORRELATION STORE WRITE
  output logic        out_valid,
  output logic [12:0] out_corr
);

  // CONTROL PIPELINE
  logic       valid_op_q, first_op_q, last_op_q;
  logic       valid_rot_q, first_rot_q, last_rot_q;
  logic       valid_mul_q, first_mul_q, last_mul_q;
  logic       done_acc_q;
  logic       done_sqa_q;
  logic       done_sqb_q;
  logic       done_scale_q;

  // CLOCK GATE
  logic lane_clk;
  logic lane_active;

  assign lane_active = in_valid | valid_op_q | valid_rot_q | valid_mul_q | done_acc_q
                     | done_sqa_q | done_sqb_q | done_scale_q | out_valid;

  gre_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      valid_op_q   <= 1'b0;
      first_op_q   <= 1'b0;
      last_op_q    <= 1'b0;
      valid_rot_q  <= 1'b0;
      first_rot_q  <= 1'b0;
      last_rot_q   <= 1'b0;
      valid_mul_q  <= 1'b0;
      first_mul_q  <= 1'b0;
      last_mul_q   <= 1'b0;
      done_acc_q   <= 1'b0;
      done_sqa_q   <= 1'b0;
      done_sqb_q   <= 1'b0;
      done_scale_q <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      valid_op_q   <= in_valid;
      first_op_q   <= in_valid & in_first;
      last_op_q    <= in_valid & in_last;
      valid_rot_q  <= valid_op_q;
      first_rot_q  <= first_op_q;
      last_rot_q   <= last_op_q;
      valid_mul_q  <= valid_rot_q;
      first_mul_q  <= first_rot_q;
      last_mul_q   <= last_rot_q;
      done_acc_q   <= last_mul_q;
      done_sqa_q   <= done_acc_q;
      done_sqb_q   <= done_sqa_q;
      done_scale_q <= done_sqb_q;
      out_valid    <= done_scale_q;
    end
  end

  // OPERANDS
  // These flops end the one-cycle register file read and are found by name
  // by the layout's net-length check.
  logic [31:0] operand_a_q;
  logic [31:0] operand_c_q;
  logic [1:0]  delta_q;

  always_ff @(posedge lane_clk) begin
    operand_a_q <= rd_data_a;
    operand_c_q <= rd_data_c;
    delta_q     <= in_delta;
  end

  // CO-PHASE
  // d = c + j^delta c, two elements per cycle, I in the low byte.
  logic signed [8:0]  c_re [2];
  logic signed [8:0]  c_im [2];
  logic        [31:0] a_rot_q;
  logic signed [8:0]  d_re_q [2];
  logic signed [8:0]  d_im_q [2];

  for (genvar e = 0; e < 2; e++) begin : g_rotate
    assign c_re[e] = 9'(signed'(operand_c_q[16*e +: 8]));
    assign c_im[e] = 9'(signed'(operand_c_q[16*e+8 +: 8]));

    always_ff @(posedge lane_clk) begin
      case (delta_q)
        2'd0: begin
          d_re_q[e] <= c_re[e] + c_re[e];
          d_im_q[e] <= c_im[e] + c_im[e];
        end
        2'd1: begin
          d_re_q[e] <= c_re[e] - c_im[e];
          d_im_q[e] <= c_im[e] + c_re[e];
        end
        2'd2: begin
          d_re_q[e] <= 9'sd0;
          d_im_q[e] <= 9'sd0;
        end
        default: begin
          d_re_q[e] <= c_re[e] + c_im[e];
          d_im_q[e] <= c_im[e] - c_re[e];
        end
      endcase
    end
  end

  always_ff @(posedge lane_clk) begin
    a_rot_q <= operand_a_q;
  end

  // PRODUCTS
  // Per element: re = aI dI + aQ dQ, im = aI dQ - aQ dI, each within +-2^16.
  logic signed [7:0]  a_re [2];
  logic signed [7:0]  a_im [2];
  logic signed [17:0] prod_re_q [2];
  logic signed [17:0] prod_im_q [2];

  for (genvar e = 0; e < 2; e++) begin : g_multiply
    assign a_re[e] = signed'(a_rot_q[16*e +: 8]);
    assign a_im[e] = signed'(a_rot_q[16*e+8 +: 8]);

    always_ff @(posedge lane_clk) begin
      prod_re_q[e] <= 18'(a_re[e]) * 18'(d_re_q[e]) + 18'(a_im[e]) * 18'(d_im_q[e]);
      prod_im_q[e] <= 18'(a_re[e]) * 18'(d_im_q[e]) - 18'(a_im[e]) * 18'(d_re_q[e]);
    end
  end

  // ACCUMULATE
  // Sixteen element terms of at most 2^16 each fit 22 signed bits.
  logic signed [21:0] acc_re_q;
  logic signed [21:0] acc_im_q;
  logic signed [21:0] acc_re_base;
  logic signed [21:0] acc_im_base;

  assign acc_re_base = first_mul_q ? 22'sd0 : acc_re_q;
  assign acc_im_base = first_mul_q ? 22'sd0 : acc_im_q;

  always_ff @(posedge lane_clk) begin
    acc_re_q <= acc_re_base + 22'(prod_re_q[0]) + 22'(prod_re_q[1]);
    acc_im_q <= acc_im_base + 22'(prod_im_q[0]) + 22'(prod_im_q[1]);
  end

  // SQUARE, FIRST HALF
  // Each sum splits as H 2^11 + L with H signed and L unsigned, so that
  // SR^2 + SI^2 = (Hr^2 + Hi^2) 2^22 + (Hr Lr + Hi Li) 2^12 + Lr^2 + Li^2.
  logic signed [10:0] high_re;
  logic signed [10:0] high_im;
  logic        [10:0] low_re;
  logic        [10:0] low_im;
  logic        [19:0] high_sq_q;          // Hr^2 + Hi^2, at most 2^19
  logic signed [21:0] cross_q;            // Hr Lr + Hi Li, within +-2^21
  logic        [22:0] low_sq_q;           // Lr^2 + Li^2

  assign high_re = acc_re_q[21:11];
  assign high_im = acc_im_q[21:11];
  assign low_re  = acc_re_q[10:0];
  assign low_im  = acc_im_q[10:0];

  always_ff @(posedge lane_clk) begin
    high_sq_q <= 20'(20'(high_re) * 20'(high_re) + 20'(high_im) * 20'(high_im));
    cross_q   <= 22'(low_re) * 22'(high_re) + 22'(low_im) * 22'(high_im);
    low_sq_q  <= 23'(low_re) * 23'(low_re) + 23'(low_im) * 23'(low_im);
  end

  // SQUARE, SECOND HALF
  // X is at most 2^41. Only X below 2^36 can scale to less than 8191.
  logic [41:0] square;
  logic [35:0] square_q;
  logic        square_over_q;

  assign square = {high_sq_q, 22'd0} + 42'(signed'({cross_q, 12'd0})) + 42'(low_sq_q);

  always_ff @(posedge lane_clk) begin
    square_q      <= square[35:0];
    square_over_q <= |square[41:36];
  end

  // SCALE, FIRST HALF
  // 9005 = 281 x 2^5 + 13, one partial product each.
  logic [44:0] scale_high_q;              // X 281
  logic [39:0] scale_low_q;               // X 13
  logic        scale_over_q;

  always_ff @(posedge lane_clk) begin
    scale_high_q <= (45'(square_q) << 8) + (45'(square_q) << 4) + (45'(square_q) << 3) + 45'(square_q);
    scale_low_q  <= (40'(square_q) << 3) + (40'(square_q) << 2) + 40'(square_q);
    scale_over_q <= square_over_q;
  end

  // SCALE, SECOND HALF AND SATURATE
  logic [13:0] scaled;                    // floor(X 9005 / 2^36)

  assign scaled = 14'(((50'(scale_high_q) << 5) + 50'(scale_low_q)) >> 36);

  always_ff @(posedge lane_clk) begin
    if (scale_over_q || scaled[13]) begin
      out_corr <= 13'h1FFF;
    end else begin
      out_corr <= scaled[12:0];
    end
  end

endmodule
