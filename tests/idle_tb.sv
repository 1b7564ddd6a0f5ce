// Routed netlist at rest after both resets, with its activity dumped over a window.
`timescale 1ns/1ps

module idle_tb;

  localparam int  PRELOAD_CYCLES = 2048;     // clk_core cycles of scan shift, so 1024 of clk_cfg
  localparam int  RESET_CYCLES = 16;         // clk_core cycles, so 8 of clk_cfg
  localparam int  SETTLE_CYCLES = 1000;      // clk_core cycles after the release
  localparam int  WINDOW_CYCLES = 2000;      // clk_core cycles dumped

  // clk_core at 1.0 GHz unless +core_period_ns= gives its period; clk_cfg at half its rate
  function automatic real core_half_period();
    real period = 1.0;
    void'($value$plusargs("core_period_ns=%f", period));
    return period / 2;
  endfunction

  real half_period_ns = core_half_period();
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic clocks_running = 1'b1;
  logic window = 1'b0;                       // marks the dumped window in the file
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  logic        rpt_tready;
  logic        cmd_ready;
  logic        res_tvalid;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        cfg_awready;
  logic        cfg_wready;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_arready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic [15:0] scan_out;

  // DESIGN AT REST
  // Every valid is low and every ready of the block's own outputs is high.
  // Data and addresses are held at 0, and so is the test port after the
  // preload.
  gre dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rpt_tvalid  (1'b0),
    .rpt_tready  (rpt_tready),
    .rpt_tdata   (64'd0),
    .rpt_tlast   (1'b0),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (128'd0),
    .cmd_last    (1'b0),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b1),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (16'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (16'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // clk_cfg toggles on every rising edge of clk_core, so each of its rising
  // edges meets every second rising edge of clk_core.
  always begin
    #(half_period_ns);
    if (clocks_running) begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
    end
    #(half_period_ns);
    if (clocks_running) begin
      clk_core = 1'b0;
    end
  end

  // OUTPUTS AT REST
  // Both stream ports are open once the report tables are cleared. The
  // AXI4-Lite readies rise only in answer to a valid, so they stay low.
  int failures = 0;

  task automatic expect_rest(string when);
    if (rpt_tready !== 1'b1 || cmd_ready !== 1'b1) begin
      $display("IDLE FAIL: %s, a stream port is closed (rpt_tready %b cmd_ready %b)", when, rpt_tready, cmd_ready);
      failures++;
    end
    if (res_tvalid !== 1'b0 || cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_bvalid !== 1'b0 ||
        cfg_arready !== 1'b0 || cfg_rvalid !== 1'b0) begin
      $display("IDLE FAIL: %s, a handshake output is not low (res_tvalid %b cfg_awready %b cfg_wready %b cfg_bvalid %b cfg_arready %b cfg_rvalid %b)",
               when, res_tvalid, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid);
      failures++;
    end
  endtask

  // The window starts a quarter period after a rising edge of both clocks,
  // away from every edge, and ends WINDOW_CYCLES core cycles later.
  string vcd_file;
  realtime window_start;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("IDLE FAIL: no dump file (+vcd=FILE)");
      $fatal(1);
    end

    // PRELOAD
    // Registers without a reset would hold X through the window, which no
    // chip does. The scan chains load them with random bits first, as a
    // chip powers up with some state. +no_preload leaves them unknown.
    if (!$test$plusargs("no_preload")) begin
      scan_mode = 1'b1;
      scan_en = 1'b1;
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      repeat (PRELOAD_CYCLES) begin
        @(negedge clk_core);
        scan_in = 16'($urandom);
      end
      @(negedge clk_core);
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = '0;
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
    end

    // RESETS
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(half_period_ns / 2);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    // SETTLE
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    if (clk_cfg !== 1'b1) begin
      @(posedge clk_core);
    end
    #(half_period_ns / 2);
    expect_rest("after settling");

    // WINDOW
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, window);
    $dumpvars(0, idle_tb.dut);
    window = 1'b1;
    if ($test$plusargs("stop_clocks")) begin
      clocks_running = 1'b0;
      $display("clocks stopped for the window");
    end
    for (int cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      #(2 * half_period_ns);
      if (clocks_running) begin
        expect_rest($sformatf("window cycle %0d", cycle));
      end
    end
    // The run ends in the step that closes the window, since the simulator
    // writes the time of the end into the file.
    clocks_running = 1'b0;
    window = 1'b0;
    $display("window %0.3f ns to %0.3f ns, %0d core cycles", window_start, $realtime, WINDOW_CYCLES);
    if (failures != 0) begin
      $display("IDLE FAIL: %0d checks failed", failures);
      $fatal(1);
    end
    $display("IDLE PASS: stream ports open and every handshake output low through the window");
    $finish;
  end

endmodule
