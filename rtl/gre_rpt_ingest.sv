// Report stream port that writes one entry per beat into the fill table.
module gre_rpt_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        close_n,

  // REPORT STREAM
  input  logic        rpt_tvalid,
  output logic        rpt_tready,
  input  logic [63:0] rpt_tdata,
  input  logic        rpt_tlast,

  // SETTINGS
  input  logic        swap_on_tlast,

  // FILL TABLE WRITE
  input  logic        table_ready,       // initialized, no swap or sweep running
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        close_epoch        // with write_en: swap after this write
);

  logic        ready_q;
  logic        beat_valid_q;
  logic        beat_close_q;
  logic [7:0]  beat_ue_q;
  logic [15:0] beat_fields_q;           // i1, i2, rank, cqi

  logic beat_taken;
  logic closing_taken;

  assign rpt_tready    = ready_q & close_n;
  assign beat_taken    = rpt_tvalid & ready_q & close_n;
  assign closing_taken = beat_taken & rpt_tlast & swap_on_tlast;

  // READY
  // A closing beat drops ready at once, so no beat of the next epoch is taken before the swap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= table_ready & ~closing_taken & ~beat_close_q;
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_close_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_taken;
      beat_close_q <= closing_taken;
    end
  end

  // The fields load in every cycle and are used only with beat_valid_q.
  always_ff @(posedge clk) begin
    beat_ue_q     <= rpt_tdata[7:0];
    beat_fields_q <= rpt_tdata[23:8];
  end

  // TABLE WRITE
  assign write_en    = beat_valid_q;
  assign write_addr  = beat_ue_q;
  assign write_data  = {15'd0, 1'b1, beat_fields_q};
  assign close_epoch = beat_close_q;

endmodule
