// Group rate evaluator top level.
module gre #(
  parameter int NUM_CANDIDATES = 12
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // REPORT STREAM
  input  logic         rpt_tvalid,
  output logic         rpt_tready,
  input  logic [63:0]  rpt_tdata,
  input  logic         rpt_tlast,

  // COMMAND
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         cmd_last,

  // RESULTS
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,

  // CONTROL, AXI4-LITE
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [15:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
