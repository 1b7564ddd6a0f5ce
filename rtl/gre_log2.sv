// Member rate log2(1 + x) in Q4.10 from the leading one and a 32-entry fraction table.
module gre_log2 (
  input  logic        clk,
  input  logic [15:0] x,           // Q8.8
  input  logic        clear,       // with exponent and index: the rate is 0
  output logic [13:0] rate         // Q4.10, two cycles after x
);

  // LEADING ONE
  // y = 1 + x in Q8.8 lies in [256, 65791], so its leading one is bit 8 to 16.
  logic [16:0] y;
  logic [3:0]  exponent;
  logic [4:0]  index;

  assign y = 17'(x) + 17'd256;

  always_comb begin
    exponent = 4'd0;
    index    = y[7:3];
    for (int bit_pos = 9; bit_pos <= 16; bit_pos++) begin
      if (y[bit_pos]) begin
        exponent = 4'(bit_pos - 8);
        index    = y[bit_pos-1 -: 5];
      end
    end
  end

  logic [3:0] exponent_q;
  logic [4:0] index_q;

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    index_q    <= index;
  end

  // FRACTION TABLE
  // floor(1024 log2(1 + i/32))
  logic [9:0] fraction;

  always_comb begin
    case (index_q)
      5'd0:    fraction = 10'd0;
      5'd1:    fraction = 10'd45;
      5'd2:    fraction = 10'd89;
      5'd3:    fraction = 10'd132;
      5'd4:    fraction = 10'd174;
      5'd5:    fraction = 10'd214;
      5'd6:    fraction = 10'd253;
      5'd7:    fraction = 10'd292;
      5'd8:    fraction = 10'd329;
      5'd9:    fraction = 10'd366;
      5'd10:   fraction = 10'd401;
      5'd11:   fraction = 10'd436;
      5'd12:   fraction = 10'd470;
      5'd13:   fraction = 10'd503;
      5'd14:   fraction = 10'd536;
      5'd15:   fraction = 10'd567;
      5'd16:   fraction = 10'd599;
      5'd17:   fraction = 10'd629;
      5'd18:   fraction = 10'd659;
      5'd19:   fraction = 10'd688;
      5'd20:   fraction = 10'd717;
      5'd21:   fraction = 10'd745;
      5'd22:   fraction = 10'd773;
      5'd23:   fraction = 10'd800;
      5'd24:   fraction = 10'd826;
      5'd25:   fraction = 10'd852;
      5'd26:   fraction = 10'd878;
      5'd27:   fraction = 10'd903;
      5'd28:   fraction = 10'd928;
      5'd29:   fraction = 10'd953;
      5'd30:   fraction = 10'd977;
      default: fraction = 10'd1000;
    endcase
  end

  always_ff @(posedge clk) begin
    rate <= clear ? 14'd0 : {exponent_q, fraction};
  end

endmodule
