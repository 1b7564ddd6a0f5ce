module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg unknown;
  reg [BITS-1:0] noise;
  integer word;

  // A cycle without chip enable leaves the read data undefined. Four-state
  // simulators see X; two-state ones, where X cannot exist, see random bits.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      for (word = 0; word < BITS; word = word + 32)
        noise[word +: 32] = $urandom;
      rd_out <= (unknown === 1'bx) ? {BITS{1'bx}} : noise;
    end else begin
      for (word = 0; word < WORD_DEPTH; word = word + 1)
        mem[word] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
