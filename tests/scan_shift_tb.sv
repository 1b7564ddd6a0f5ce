// Scan shift through every chain of the routed netlist, both clocks at the shift period.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  OVERLAP = 128;             // compared bits beyond the longest chain
  localparam int  MAX_CYCLES = 8192;
  localparam real HALF_PERIOD_NS = 5.0;      // 100 MHz shift clock

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // DESIGN IN SHIFT MODE
  // Every functional input is held low and both resets are released, since
  // scan_mode passes the reset ports straight to the logic.
  gre dut (
    .clk_core    (clock),
    .clk_cfg     (clock),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .rpt_tvalid  (1'b0),
    .rpt_tready  (),
    .rpt_tdata   (64'd0),
    .rpt_tlast   (1'b0),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .cmd_data    (128'd0),
    .cmd_last    (1'b0),
    .res_tvalid  (),
    .res_tready  (1'b0),
    .res_tdata   (),
    .res_tlast   (),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_awaddr  (16'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_araddr  (16'd0),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD_NS) clock = ~clock;

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int cycles;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    cycles = longest + OVERLAP;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end
  end

  // SHIFT
  // Bit c enters at the rising edge of cycle c and is sampled at the falling
  // edge of cycle c + L, where L is the number of flops that it passed.
  logic shifted_in  [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = 1'($urandom);
        scan_in[chain] = shifted_in[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // MEASURED LENGTH AND POLARITY
  // A lag counts only if every bit after it is known and equals the bit
  // shifted in that many cycles earlier, all inverted or none.
  function automatic bit lag_matches(int chain, int lag, output bit inverted);
    inverted = (shifted_out[chain][lag] !== shifted_in[chain][0]);
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if ($isunknown(shifted_out[chain][cycle]) || (shifted_out[chain][cycle] ^ inverted) !== shifted_in[chain][cycle - lag]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chains();
    int failures;
    failures = 0;
    $display("chain  expected  measured  polarity   result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  found;
      int  hits;
      bit  inverted;
      bit  found_inverted;
      found = -1;
      hits = 0;
      for (int lag = 1; lag <= cycles - OVERLAP / 2; lag++) begin
        if (lag_matches(chain, lag, inverted)) begin
          hits++;
          found = lag;
          found_inverted = inverted;
        end
      end
      if (hits == 1 && found == expected[chain]) begin
        $display("%5d  %8d  %8d  %s  PASS", chain, expected[chain], found, found_inverted ? "inverted" : "same    ");
      end else if (hits == 0) begin
        $display("%5d  %8d      none  -         FAIL", chain, expected[chain]);
        failures++;
      end else begin
        $display("%5d  %8d  %8d  %s  FAIL (%0d lags match)", chain, expected[chain], found,
                 found_inverted ? "inverted" : "same    ", hits);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift their lengths", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
