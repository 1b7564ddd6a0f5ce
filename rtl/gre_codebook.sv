// Codebook of 256 beams in two SRAM halves, written whole by a commit from the register block.
module gre_codebook (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_open,
  input  logic         fetch_busy,

  // COMMIT FROM THE REGISTER BLOCK
  input  logic         commit_req,
  input  logic [7:0]   commit_index,
  input  logic [255:0] commit_data,
  output logic         commit_ack,

  // FETCH READ
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data         // the cycle after read_en only
);

  logic commit_ack_q;
  logic commit_fire;

  // COMMIT
  // The fetch reads only while it is busy, so a commit never meets a read.
  assign commit_fire = commit_req & ~commit_ack_q & core_open & ~fetch_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack_q <= 1'b0;
    end else if (commit_fire) begin
      commit_ack_q <= 1'b1;
    end else if (!commit_req) begin
      commit_ack_q <= 1'b0;
    end
  end

  assign commit_ack = commit_ack_q;

  // SRAM PORTS
  // Chip enables are forced off in reset.
  logic       ce;
  logic [7:0] addr;

  assign ce   = (commit_fire | read_en) & rst_n;
  assign addr = commit_fire ? commit_index : read_addr;

  gre_sram_256x128 u_sram_lo (
    .clk   (clk),
    .ce    (ce),
    .we    (commit_fire),
    .addr  (addr),
    .wdata (commit_data[127:0]),
    .rdata (read_data[127:0])
  );

  gre_sram_256x128 u_sram_hi (
    .clk   (clk),
    .ce    (ce),
    .we    (commit_fire),
    .addr  (addr),
    .wdata (commit_data[255:128]),
    .rdata (read_data[255:128])
  );

endmodule
