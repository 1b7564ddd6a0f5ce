// Four-state check that no control output of the RTL is unknown once both resets have ended.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int UNKNOWN_CYCLES = 4;         // reset ports still X after power-up
  localparam int RESET_CYCLES = 16;          // core cycles, twice the specification's minimum
  localparam int CHECK_CYCLES = 600;         // covers the table clear and the first ready

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_cfg_n = 1'bx;

  always #0.5 clk_core = ~clk_core;
  always #1.0 clk_cfg = ~clk_cfg;

  // CONTROL OUTPUTS
  logic       rpt_tready;
  logic       cmd_ready;
  logic       res_tvalid;
  logic       res_tlast;
  logic       cfg_awready;
  logic       cfg_wready;
  logic       cfg_bvalid;
  logic [1:0] cfg_bresp;
  logic       cfg_arready;
  logic       cfg_rvalid;
  logic [1:0] cfg_rresp;

  // Every input other than the resets is idle and known.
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
    .res_tdata   (),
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
    .cfg_rdata   (),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  // RESETS
  // +skip_reset=core or +skip_reset=cfg leaves that reset port high, which
  // must make the check fail.
  string skipped;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
    repeat (UNKNOWN_CYCLES) @(posedge clk_core);
    #0.1;
    rst_core_n = (skipped == "core");
    rst_cfg_n = (skipped == "cfg");
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // CHECK
  // Every core cycle after the release, sampled on the falling edge.
  int unknown_cycles;
  int first_unknown;

  task automatic note_unknown(string name, logic [1:0] value, int cycle);
    if ($isunknown(value)) begin
      if (unknown_cycles < 10) begin
        $display("cycle %0d after reset: %s is %b", cycle, name, value);
      end
      if (first_unknown < 0) begin
        first_unknown = cycle;
      end
      unknown_cycles++;
    end
  endtask

  initial begin
    unknown_cycles = 0;
    first_unknown = -1;
    repeat (UNKNOWN_CYCLES + RESET_CYCLES) @(posedge clk_core);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      note_unknown("rpt_tready", {1'b0, rpt_tready}, cycle);
      note_unknown("cmd_ready", {1'b0, cmd_ready}, cycle);
      note_unknown("res_tvalid", {1'b0, res_tvalid}, cycle);
      note_unknown("res_tlast", {1'b0, res_tlast}, cycle);
      note_unknown("cfg_awready", {1'b0, cfg_awready}, cycle);
      note_unknown("cfg_wready", {1'b0, cfg_wready}, cycle);
      note_unknown("cfg_bvalid", {1'b0, cfg_bvalid}, cycle);
      note_unknown("cfg_bresp", cfg_bresp, cycle);
      note_unknown("cfg_arready", {1'b0, cfg_arready}, cycle);
      note_unknown("cfg_rvalid", {1'b0, cfg_rvalid}, cycle);
      note_unknown("cfg_rresp", cfg_rresp, cycle);
    end
    if (unknown_cycles == 0) begin
      $display("ready %b%b %b%b%b, valid %b %b %b, after %0d core cycles",
               rpt_tready, cmd_ready, cfg_awready, cfg_wready, cfg_arready, res_tvalid, cfg_bvalid, cfg_rvalid,
               CHECK_CYCLES);
      $display("RESET-X PASS: 11 control outputs known in each of %0d core cycles after reset", CHECK_CYCLES);
    end else begin
      $display("RESET-X FAIL: %0d unknown samples, the first in cycle %0d after reset", unknown_cycles, first_unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
