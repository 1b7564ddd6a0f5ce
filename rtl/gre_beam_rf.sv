// Beam register file: N words of 256 flops, one word write port, four element-pair read ports.
module gre_beam_rf #(
  parameter int NUM_CANDIDATES = 12
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // WRITE PORT
  input  logic                                wr_en,
  input  logic [$clog2(NUM_CANDIDATES)-1:0]   wr_word,
  input  logic [255:0]                        wr_data,

  // READ PORTS
  input  logic [4*$clog2(NUM_CANDIDATES)-1:0] rd_word,   // port k at [k*WORD_W +: WORD_W]
  input  logic [2:0]                          rd_pair,   // shared by the four ports
  output logic [127:0]                        rd_data    // port k at [32k +: 32]
);

  localparam int WORD_W = $clog2(NUM_CANDIDATES);

  // WORD CLOCK GATES
  logic [NUM_CANDIDATES-1:0] word_clk;

  for (genvar w = 0; w < NUM_CANDIDATES; w++) begin : g_word_gate
    logic write_word;

    assign write_word = wr_en & (wr_word == WORD_W'(w));

    gre_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_word | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

  // BIT SLICES
  // Slice j holds bit j of every element pair of every word. The pair is
  // selected once per word, since all four ports read the same pair, and
  // each port then picks its word with a select decoded inside the slice.
  for (genvar j = 0; j < 32; j++) begin : g_slice
    logic [NUM_CANDIDATES-1:0] pair_bit;

    for (genvar w = 0; w < NUM_CANDIDATES; w++) begin : g_word
      logic [7:0] storage_q;             // bit j of element pairs 7..0

      always_ff @(posedge word_clk[w]) begin
        for (int p = 0; p < 8; p++) begin
          storage_q[p] <= wr_data[32*p+j];
        end
      end

      assign pair_bit[w] = storage_q[rd_pair];
    end

    for (genvar k = 0; k < 4; k++) begin : g_port
      logic [NUM_CANDIDATES-1:0] word_select;

      always_comb begin
        for (int w = 0; w < NUM_CANDIDATES; w++) begin
          word_select[w] = (rd_word[k*WORD_W +: WORD_W] == WORD_W'(w));
        end
      end

      assign rd_data[32*k+j] = |(word_select & pair_bit);
    end
  end

endmodule
