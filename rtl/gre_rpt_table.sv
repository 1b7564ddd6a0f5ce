// Ping-pong report table with the epoch swap, the copy sweep and the clear after reset.
module gre_rpt_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INGEST WRITE TO THE FILL TABLE
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        close_epoch,
  output logic        table_ready,       // fill table free for the ingest

  // FETCH READ OF THE ACTIVE TABLE
  input  logic        fetch_busy,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,         // the cycle after read_en only

  // STATUS
  output logic        init_done,
  output logic        active_table
);

  logic       clearing_q;
  logic       init_done_q;
  logic [7:0] clear_addr_q;
  logic       active_q;
  logic       swap_pending_q;
  logic       sweep_q;
  logic [7:0] sweep_read_addr_q;
  logic       sweep_read_q;              // a sweep read was issued in the last cycle
  logic [7:0] sweep_read_addr_d_q;
  logic       sweep_write_q;
  logic [7:0] sweep_write_addr_q;
  logic [31:0] sweep_data_q;

  logic [31:0] active_rdata;
  logic [31:0] sram_rdata [2];

  logic swap_fire;
  logic sweep_read_fire;

  assign active_rdata    = active_q ? sram_rdata[1] : sram_rdata[0];
  assign read_data       = active_rdata;
  assign swap_fire       = swap_pending_q & ~fetch_busy;
  assign sweep_read_fire = sweep_q & ~read_en;

  assign table_ready  = init_done_q & ~swap_pending_q & ~sweep_q & ~sweep_read_q & ~sweep_write_q;
  assign init_done    = init_done_q;
  assign active_table = active_q;

  // CLEAR AFTER RESET
  logic clear_address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q  <= 1'b1;
      init_done_q <= 1'b0;
    end else if (clearing_q && clear_addr_q == 8'd255) begin
      clearing_q  <= 1'b0;
      init_done_q <= 1'b1;
    end
  end

  gre_clock_gate u_gate_clear_address (
    .clk         (clk),
    .enable      (clearing_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_address_clk)
  );

  always_ff @(posedge clear_address_clk) begin
    if (!rst_n) begin
      clear_addr_q <= 8'd0;
    end else begin
      clear_addr_q <= clear_addr_q + 8'd1;
    end
  end

  // EPOCH SWAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q       <= 1'b0;
      swap_pending_q <= 1'b0;
    end else if (swap_fire) begin
      active_q       <= ~active_q;
      swap_pending_q <= 1'b0;
    end else if (close_epoch) begin
      swap_pending_q <= 1'b1;
    end
  end

  // COPY SWEEP
  // The sweep reads the new active table in cycles the fetch leaves free and writes each entry
  // to the same address of the new fill table two cycles later.
  logic sweep_address_clk;
  logic delayed_address_clk;
  logic sweep_entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q       <= 1'b0;
      sweep_read_q  <= 1'b0;
      sweep_write_q <= 1'b0;
    end else begin
      if (swap_fire) begin
        sweep_q <= 1'b1;
      end else if (sweep_read_fire && sweep_read_addr_q == 8'd255) begin
        sweep_q <= 1'b0;
      end
      sweep_read_q  <= sweep_read_fire;
      sweep_write_q <= sweep_read_q;
    end
  end

  gre_clock_gate u_gate_sweep_address (
    .clk         (clk),
    .enable      (swap_fire | sweep_read_fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_address_clk)
  );

  always_ff @(posedge sweep_address_clk) begin
    if (!rst_n || swap_fire) begin
      sweep_read_addr_q <= 8'd0;
    end else begin
      sweep_read_addr_q <= sweep_read_addr_q + 8'd1;
    end
  end

  // The delayed copy is clocked while a sweep runs and in the cycle after its
  // last read. The read address only moves in a cycle that sets sweep_q or
  // sweep_read_q for the next one, so at other times the copy already equals it.
  gre_clock_gate u_gate_delayed_address (
    .clk         (clk),
    .enable      (sweep_q | sweep_read_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (delayed_address_clk)
  );

  always_ff @(posedge delayed_address_clk) begin
    sweep_read_addr_d_q <= sweep_read_addr_q;
  end

  gre_clock_gate u_gate_sweep_entry (
    .clk         (clk),
    .enable      (sweep_read_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_entry_clk)
  );

  always_ff @(posedge sweep_entry_clk) begin
    sweep_write_addr_q <= sweep_read_addr_d_q;
    sweep_data_q       <= active_rdata;
  end

  // SRAM PORTS
  // Chip enables are forced off in reset.
  logic        sram_ce [2];
  logic        sram_we [2];
  logic [7:0]  sram_addr [2];
  logic [31:0] sram_wdata [2];

  for (genvar s = 0; s < 2; s++) begin : g_port
    always_comb begin
      if (clearing_q) begin
        sram_ce[s]    = 1'b1;
        sram_we[s]    = 1'b1;
        sram_addr[s]  = clear_addr_q;
        sram_wdata[s] = 32'd0;
      end else if (active_q != 1'(s)) begin
        sram_ce[s]    = write_en | sweep_write_q;
        sram_we[s]    = 1'b1;
        sram_addr[s]  = sweep_write_q ? sweep_write_addr_q : write_addr;
        sram_wdata[s] = sweep_write_q ? sweep_data_q : write_data;
      end else begin
        sram_ce[s]    = read_en | sweep_read_fire;
        sram_we[s]    = 1'b0;
        sram_addr[s]  = read_en ? read_addr : sweep_read_addr_q;
        sram_wdata[s] = 32'd0;
      end
    end
  end

  gre_sram_256x32 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0] & rst_n),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  gre_sram_256x32 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1] & rst_n),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

endmodule
