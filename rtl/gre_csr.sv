// AXI4-Lite register block on clk_cfg with the settings and codebook handshakes to the core.
module gre_csr #(
  parameter int NUM_CANDIDATES = 12,
  parameter logic [255:0] SINR_DEFAULT = '0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         close_n,

  // AXI4-LITE SLAVE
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

  // CORE STATUS
  input  logic         core_open,          // core out of reset and initialized
  input  logic         active_table,

  // SETTINGS TRANSFER
  output logic         settings_req,
  output logic [1:0]   settings_ctrl,
  output logic [255:0] settings_sinr,
  output logic [12:0]  settings_corr_limit,
  input  logic         settings_ack,

  // CODEBOOK COMMIT
  output logic         commit_req,
  output logic [7:0]   commit_index,
  output logic [255:0] commit_data,
  input  logic         commit_ack
);

  localparam logic [31:0] BLOCK_ID = 32'h4752_4531;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_DECODE,
    WRITE_ACCEPT,
    WRITE_APPLY,
    WRITE_CORE,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ACCEPT,
    READ_RESPONSE
  } read_state_t;

  write_state_t write_state_q;
  read_state_t  read_state_q;

  logic [13:0]  write_word_q;
  logic [31:0]  write_data_q;
  logic [3:0]   write_strb_q;
  logic         awready_q;
  logic         bvalid_q;
  logic         bresp_error_q;
  logic [13:0]  read_word_q;
  logic         arready_q;
  logic         rvalid_q;
  logic         rresp_error_q;
  logic [31:0]  rdata_q;

  logic [1:0]   ctrl_q;
  logic [7:0]   cb_index_q;
  logic [255:0] cb_data_q;
  logic [255:0] sinr_q;
  logic [12:0]  corr_limit_q;
  logic         settings_req_q;
  logic         commit_req_q;

  // PORTS
  assign cfg_awready = awready_q & close_n;
  assign cfg_wready  = awready_q & close_n;
  assign cfg_bvalid  = bvalid_q & close_n;
  assign cfg_bresp   = {bresp_error_q, 1'b0};
  assign cfg_arready = arready_q & close_n;
  assign cfg_rvalid  = rvalid_q & close_n;
  assign cfg_rdata   = rdata_q;
  assign cfg_rresp   = {rresp_error_q, 1'b0};

  assign settings_req  = settings_req_q;
  assign settings_ctrl = ctrl_q;
  assign settings_sinr = sinr_q;
  assign settings_corr_limit = corr_limit_q;
  assign commit_req    = commit_req_q;
  assign commit_index  = cb_index_q;
  assign commit_data   = cb_data_q;

  logic write_taken;
  logic response_taken;
  logic read_taken;
  logic read_done;

  assign write_taken    = awready_q & close_n & cfg_awvalid & cfg_wvalid;
  assign response_taken = bvalid_q & close_n & cfg_bready;
  assign read_taken     = arready_q & close_n & cfg_arvalid;
  assign read_done      = rvalid_q & close_n & cfg_rready;

  // WRITE DECODE
  logic write_is_ctrl;
  logic write_is_cb_index;
  logic write_is_cb_data;
  logic write_is_sinr;
  logic write_is_corr_limit;
  logic write_error;
  logic write_settings;
  logic write_commit;
  logic write_can_accept;

  assign write_is_ctrl     = write_word_q == 14'd1;
  assign write_is_cb_index = write_word_q == 14'd4;
  assign write_is_cb_data  = write_word_q[13:3] == 11'd1;
  assign write_is_sinr     = write_word_q[13:4] == 10'd1;
  assign write_is_corr_limit = write_word_q == 14'd5;

  assign write_error    = (write_strb_q != 4'hF)
                        | ~(write_is_ctrl | write_is_cb_index | write_is_cb_data | write_is_sinr | write_is_corr_limit);
  assign write_settings = ~write_error & (write_is_ctrl | write_is_sinr | write_is_corr_limit);
  assign write_commit   = ~write_error & write_is_cb_data & (write_word_q[2:0] == 3'd7);

  // A core-bound write waits for an open core and for the acknowledge of the
  // previous transfer to fall. The core drops an acknowledge one core cycle
  // after the request falls, so after a cfg reset it is low before the logic
  // leaves reset and the port opens at once.
  always_comb begin
    if (write_settings) begin
      write_can_accept = core_open & ~settings_ack;
    end else if (write_commit) begin
      write_can_accept = core_open & ~commit_ack;
    end else begin
      write_can_accept = 1'b1;
    end
  end

  // WRITE CHANNEL
  logic write_request_clk;

  gre_clock_gate u_gate_write_request (
    .clk         (clk),
    .enable      (((write_state_q == WRITE_IDLE) & cfg_awvalid & cfg_wvalid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_request_clk)
  );

  always_ff @(posedge write_request_clk) begin
    write_word_q <= cfg_awaddr[15:2];
    write_data_q <= cfg_wdata;
    write_strb_q <= cfg_wstrb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state_q  <= WRITE_IDLE;
      awready_q      <= 1'b0;
      bvalid_q       <= 1'b0;
      bresp_error_q  <= 1'b0;
      settings_req_q <= 1'b0;
      commit_req_q   <= 1'b0;
    end else begin
      case (write_state_q)
        WRITE_IDLE: begin
          if (cfg_awvalid && cfg_wvalid) begin
            write_state_q <= WRITE_DECODE;
          end
        end

        WRITE_DECODE: begin
          if (write_can_accept) begin
            awready_q     <= 1'b1;
            write_state_q <= WRITE_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          awready_q     <= 1'b0;
          write_state_q <= write_taken ? WRITE_APPLY : WRITE_DECODE;
        end

        // The registers are written here, a cycle after the handshake, so the
        // valid inputs drive only the state flops.
        WRITE_APPLY: begin
          if (write_settings) begin
            settings_req_q <= 1'b1;
            write_state_q  <= WRITE_CORE;
          end else if (write_commit) begin
            commit_req_q  <= 1'b1;
            write_state_q <= WRITE_CORE;
          end else begin
            bvalid_q      <= 1'b1;
            bresp_error_q <= write_error;
            write_state_q <= WRITE_RESPONSE;
          end
        end

        // The acknowledge wins over a core reset seen in the same cycle,
        // because the core has then written the settings or the beam.
        WRITE_CORE: begin
          if ((settings_req_q && settings_ack) || (commit_req_q && commit_ack)) begin
            settings_req_q <= 1'b0;
            commit_req_q   <= 1'b0;
            bvalid_q       <= 1'b1;
            bresp_error_q  <= 1'b0;
            write_state_q  <= WRITE_RESPONSE;
          end else if (!core_open) begin
            settings_req_q <= 1'b0;
            commit_req_q   <= 1'b0;
            bvalid_q       <= 1'b1;
            bresp_error_q  <= 1'b1;
            write_state_q  <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (response_taken) begin
            bvalid_q      <= 1'b0;
            write_state_q <= WRITE_IDLE;
          end
        end

        default: begin
          write_state_q <= WRITE_IDLE;
        end
      endcase
    end
  end

  // REGISTERS
  logic register_write;

  assign register_write = (write_state_q == WRITE_APPLY) & ~write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= 2'b11;
    end else if (register_write && write_is_ctrl) begin
      ctrl_q <= write_data_q[1:0];
    end
  end

  logic codebook_index_clk;

  gre_clock_gate u_gate_codebook_index (
    .clk         (clk),
    .enable      ((register_write & write_is_cb_index) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (codebook_index_clk)
  );

  always_ff @(posedge codebook_index_clk) begin
    if (!rst_n) begin
      cb_index_q <= 8'd0;
    end else begin
      cb_index_q <= write_data_q[7:0];
    end
  end

  // CODEBOOK DATA WORDS
  for (genvar word = 0; word < 8; word++) begin : g_codebook_word
    logic load;
    logic codebook_word_clk;

    assign load = register_write & write_is_cb_data & (write_word_q[2:0] == 3'(word));

    gre_clock_gate u_gate_codebook_word (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (codebook_word_clk)
    );

    always_ff @(posedge codebook_word_clk) begin
      if (!rst_n) begin
        cb_data_q[32*word +: 32] <= '0;
      end else begin
        cb_data_q[32*word +: 32] <= write_data_q;
      end
    end
  end

  // SINR ENTRIES
  for (genvar entry = 0; entry < 16; entry++) begin : g_sinr_entry
    logic load;
    logic sinr_entry_clk;

    assign load = register_write & write_is_sinr & (write_word_q[3:0] == 4'(entry));

    gre_clock_gate u_gate_sinr_entry (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sinr_entry_clk)
    );

    always_ff @(posedge sinr_entry_clk) begin
      if (!rst_n) begin
        sinr_q[16*entry +: 16] <= SINR_DEFAULT[16*entry +: 16];
      end else begin
        sinr_q[16*entry +: 16] <= write_data_q[15:0];
      end
    end
  end

  // PAIR-CORRELATION LIMIT
  logic corr_limit_clk;

  gre_clock_gate u_gate_corr_limit (
    .clk         (clk),
    .enable      ((register_write & write_is_corr_limit) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (corr_limit_clk)
  );

  always_ff @(posedge corr_limit_clk) begin
    if (!rst_n) begin
      corr_limit_q <= 13'h1FFF;
    end else begin
      corr_limit_q <= write_data_q[12:0];
    end
  end

  // READ CHANNEL
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_word_q == 14'd0) begin
      read_value = BLOCK_ID;
    end else if (read_word_q == 14'd1) begin
      read_value = {30'd0, ctrl_q};
    end else if (read_word_q == 14'd2) begin
      read_value = {28'd0, active_table, commit_req_q | commit_ack, settings_req_q | settings_ack, core_open};
    end else if (read_word_q == 14'd3) begin
      read_value = 32'(NUM_CANDIDATES);
    end else if (read_word_q == 14'd4) begin
      read_value = {24'd0, cb_index_q};
    end else if (read_word_q == 14'd5) begin
      read_value = {19'd0, corr_limit_q};
    end else if (read_word_q[13:3] == 11'd1) begin
      read_value = cb_data_q[32*read_word_q[2:0] +: 32];
    end else if (read_word_q[13:4] == 10'd1) begin
      read_value = {16'd0, sinr_q[16*read_word_q[3:0] +: 16]};
    end else begin
      read_error = 1'b1;
    end
  end

  logic read_address_clk;

  gre_clock_gate u_gate_read_address (
    .clk         (clk),
    .enable      (((read_state_q == READ_IDLE) & cfg_arvalid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_word_q <= cfg_araddr[15:2];
  end

  logic read_data_clk;

  gre_clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (read_taken | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rdata_q <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state_q  <= READ_IDLE;
      arready_q     <= 1'b0;
      rvalid_q      <= 1'b0;
      rresp_error_q <= 1'b0;
    end else begin
      case (read_state_q)
        READ_IDLE: begin
          if (cfg_arvalid) begin
            arready_q    <= 1'b1;
            read_state_q <= READ_ACCEPT;
          end
        end

        READ_ACCEPT: begin
          arready_q <= 1'b0;
          if (read_taken) begin
            rvalid_q      <= 1'b1;
            rresp_error_q <= read_error;
            read_state_q  <= READ_RESPONSE;
          end else begin
            read_state_q <= READ_IDLE;
          end
        end

        READ_RESPONSE: begin
          if (read_done) begin
            rvalid_q     <= 1'b0;
            read_state_q <= READ_IDLE;
          end
        end

        default: begin
          read_state_q <= READ_IDLE;
        end
      endcase
    end
  end

endmodule
