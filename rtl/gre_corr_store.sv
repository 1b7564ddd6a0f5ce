// Correlation store: one squared correlation per pair of the set, two write and three read ports.
module gre_corr_store #(
  parameter int NUM_CANDIDATES = 12
) (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  input  logic                                                 set_start,

  // LANE WRITES
  input  logic                                                 wr_valid0,
  input  logic [12:0]                                          wr_corr0,
  input  logic                                                 wr_valid1,
  input  logic [12:0]                                          wr_corr1,
  output logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2+1)-1:0] pairs_stored,

  // EVALUATOR READS
  input  logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2)-1:0]   rd_addr_ab,
  input  logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2)-1:0]   rd_addr_ac,
  input  logic [$clog2(NUM_CANDIDATES*(NUM_CANDIDATES-1)/2)-1:0]   rd_addr_bc,
  output logic [12:0]                                          rd_corr_ab,
  output logic [12:0]                                          rd_corr_ac,
  output logic [12:0]                                          rd_corr_bc
);

  localparam int NUM_PAIRS = NUM_CANDIDATES * (NUM_CANDIDATES - 1) / 2;
  localparam int ADDR_W    = $clog2(NUM_PAIRS);
  localparam int COUNT_W   = $clog2(NUM_PAIRS + 1);

  // CLOCK GATE
  logic store_clk;

  gre_clock_gate u_gate (
    .clk         (clk),
    .enable      (wr_valid0 | wr_valid1 | set_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // WRITE POINTER
  // The lanes finish their pairs in the same cycle and in column order, so
  // lane 0 writes entry pairs_stored and lane 1 the entry after it.
  always_ff @(posedge store_clk) begin
    if (!rst_n || set_start) begin
      pairs_stored <= '0;
    end else begin
      pairs_stored <= pairs_stored + COUNT_W'(wr_valid0) + COUNT_W'(wr_valid1);
    end
  end

  // ENTRIES
  logic [12:0] entry_q [NUM_PAIRS];

  for (genvar i = 0; i < NUM_PAIRS; i++) begin : g_entry
    logic write;

    if (i % 2 == 0) begin : g_even
      assign write = wr_valid0 & (pairs_stored == COUNT_W'(i));
    end else begin : g_odd
      assign write = wr_valid1 & (pairs_stored == COUNT_W'(i - 1));
    end

    always_ff @(posedge store_clk) begin
      if (write) begin
        entry_q[i] <= (i % 2 == 0) ? wr_corr0 : wr_corr1;
      end
    end
  end

  // READ PORTS
  always_comb begin
    rd_corr_ab = '0;
    rd_corr_ac = '0;
    rd_corr_bc = '0;
    for (int i = 0; i < NUM_PAIRS; i++) begin
      rd_corr_ab = rd_corr_ab | ({13{rd_addr_ab == ADDR_W'(i)}} & entry_q[i]);
      rd_corr_ac = rd_corr_ac | ({13{rd_addr_ac == ADDR_W'(i)}} & entry_q[i]);
      rd_corr_bc = rd_corr_bc | ({13{rd_addr_bc == ADDR_W'(i)}} & entry_q[i]);
    end
  end

endmodule
