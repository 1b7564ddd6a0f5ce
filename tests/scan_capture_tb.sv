// Scan load, one capture cycle and unload of the routed netlist with its delays, against a zero-delay reference.
`timescale 1ns/1ps

// FUNCTIONAL INPUTS
// Drawn once by the reference and held through load, capture and unload.
typedef struct packed {
  logic         rpt_tvalid;
  logic [63:0]  rpt_tdata;
  logic         rpt_tlast;
  logic         cmd_valid;
  logic [127:0] cmd_data;
  logic         cmd_last;
  logic         res_tready;
  logic         cfg_awvalid;
  logic [15:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bready;
  logic         cfg_arvalid;
  logic [15:0]  cfg_araddr;
  logic         cfg_rready;
} capture_inputs_t;

// SRAM READ DATA
// The SRAMs' contents are not part of the chains' state, so a flop that loads
// read data in the capture cycle would be unknown in the reference. Both runs
// hold each SRAM's read data at one fixed value through the capture cycle,
// as they hold the functional inputs, so those flops are compared too.
function automatic logic [127:0] sram_read_word(int sram);
  logic [31:0] state;
  logic [127:0] word;
  state = 32'h6D2B79F5 ^ (32'(sram + 1) * 32'h9E3779B9);
  for (int part = 0; part < 4; part++) begin
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    word[32*part +: 32] = state;
  end
  return word;
endfunction

// REFERENCE FLOP
// Stands in for every flop of the reference netlist, so that the state can be
// written and read by name. A clock edge to or from X leaves X wherever the
// data differs from the state.
module scan_capture_flop (QN, D, CLK);
  output QN;
  input  D;
  input  CLK;

  logic state;
  logic last_clock;

  assign QN = ~state;

  always @(CLK) begin
    if (last_clock === 1'b0 && CLK === 1'b1) begin
      state <= D;
    end else if (CLK !== last_clock && (CLK === 1'bx || last_clock === 1'bx)) begin
      state <= (state === D) ? state : 1'bx;
    end
    last_clock = CLK;
  end
endmodule

// REFERENCE RUN
// The synthesized netlist, zero delay: the chained flops are written directly
// with the drawn load, both clocks rise once with scan_en low, and the state
// is written out with the load and the inputs.
module scan_capture_reference_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int SETTLE_CYCLES = 16;         // covers the reset synchronizers

  logic            clock = 1'b0;
  capture_inputs_t held;
  logic            loaded   [CHAINS][MAX_LENGTH];
  logic            captured [CHAINS][MAX_LENGTH];

  gre reference (
    .clk_core    (clock),
    .clk_cfg     (clock),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .rpt_tvalid  (held.rpt_tvalid),
    .rpt_tready  (),
    .rpt_tdata   (held.rpt_tdata),
    .rpt_tlast   (held.rpt_tlast),
    .cmd_valid   (held.cmd_valid),
    .cmd_ready   (),
    .cmd_data    (held.cmd_data),
    .cmd_last    (held.cmd_last),
    .res_tvalid  (),
    .res_tready  (held.res_tready),
    .res_tdata   (),
    .res_tlast   (),
    .cfg_awvalid (held.cfg_awvalid),
    .cfg_awready (),
    .cfg_awaddr  (held.cfg_awaddr),
    .cfg_wvalid  (held.cfg_wvalid),
    .cfg_wready  (),
    .cfg_wdata   (held.cfg_wdata),
    .cfg_wstrb   (held.cfg_wstrb),
    .cfg_bvalid  (),
    .cfg_bready  (held.cfg_bready),
    .cfg_bresp   (),
    .cfg_arvalid (held.cfg_arvalid),
    .cfg_arready (),
    .cfg_araddr  (held.cfg_araddr),
    .cfg_rvalid  (),
    .cfg_rready  (held.cfg_rready),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .scan_en     (1'b0),
    .scan_mode   (1'b1),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  `include "reference_state.svh"

  initial begin
    string file_name;
    int    file;

    if (!$value$plusargs("expected=%s", file_name)) begin
      $display("FAIL scan_capture: no output file (+expected=FILE)");
      $fatal(1);
    end

    // DRAW
    for (int bit_index = 0; bit_index < $bits(held); bit_index += 32) begin
      held = {held, 32'($urandom)};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTHS[chain]; position++) begin
        loaded[chain][position] = 1'($urandom);
      end
    end

    // SETTLE
    // The reset synchronizers are outside the chains. In the routed run they
    // follow the reset ports through the whole load, so they are clocked
    // here with the ports high before the chained flops are written.
    repeat (SETTLE_CYCLES) begin
      #5;
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end

    // LOAD AND CAPTURE
    #1;
    deposit_state();
    force reference.\u_codebook/u_sram_lo/u_macro .rd_out = sram_read_word(0);
    force reference.\u_codebook/u_sram_hi/u_macro .rd_out = sram_read_word(1);
    force reference.\u_rpt_table/u_sram0/u_macro .rd_out = sram_read_word(2)[31:0];
    force reference.\u_rpt_table/u_sram1/u_macro .rd_out = sram_read_word(3)[31:0];
    #4;
    clock = 1'b1;
    #1;
    collect_state();

    // EXPECTED STATE
    file = $fopen(file_name, "w");
    if (file == 0) begin
      $display("FAIL scan_capture: cannot write %s", file_name);
      $fatal(1);
    end
    $fdisplay(file, "inputs %h", held);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTHS[chain]; position++) begin
        $fdisplay(file, "%0d %0d %b %b", chain, position, loaded[chain][position], captured[chain][position]);
      end
    end
    $fclose(file);
    $display("reference: state of %0d chains written to %s", CHAINS, file_name);
    $finish;
  end

endmodule

// ROUTED RUN
module scan_capture_tb;

  localparam int  CHAINS = 16;
  localparam int  MAX_LENGTH = 1024;
  localparam real HALF_PERIOD_NS = 5.0;      // 100 MHz on both clocks
  localparam real DELAY_FLOOR_NS = 0.020;    // clock to scan_out, zero without delays
  localparam int  REPORTED_MISMATCHES = 3;    // FAIL lines a chain

  logic            clock = 1'b0;
  logic            scan_en = 1'b1;
  logic [15:0]     scan_in = '0;
  wire  [15:0]     scan_out;
  capture_inputs_t held;

  gre dut (
    .clk_core    (clock),
    .clk_cfg     (clock),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .rpt_tvalid  (held.rpt_tvalid),
    .rpt_tready  (),
    .rpt_tdata   (held.rpt_tdata),
    .rpt_tlast   (held.rpt_tlast),
    .cmd_valid   (held.cmd_valid),
    .cmd_ready   (),
    .cmd_data    (held.cmd_data),
    .cmd_last    (held.cmd_last),
    .res_tvalid  (),
    .res_tready  (held.res_tready),
    .res_tdata   (),
    .res_tlast   (),
    .cfg_awvalid (held.cfg_awvalid),
    .cfg_awready (),
    .cfg_awaddr  (held.cfg_awaddr),
    .cfg_wvalid  (held.cfg_wvalid),
    .cfg_wready  (),
    .cfg_wdata   (held.cfg_wdata),
    .cfg_wstrb   (held.cfg_wstrb),
    .cfg_bvalid  (),
    .cfg_bready  (held.cfg_bready),
    .cfg_bresp   (),
    .cfg_arvalid (held.cfg_arvalid),
    .cfg_arready (),
    .cfg_araddr  (held.cfg_araddr),
    .cfg_rvalid  (),
    .cfg_rready  (held.cfg_rready),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .scan_en     (scan_en),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD_NS) clock = ~clock;

  // CHAIN TABLE AND REFERENCE STATE
  string corner;
  int    unknown_limit_pct;
  int    lengths    [CHAINS];
  bit    end_parity [CHAINS];
  bit    parity     [CHAINS][MAX_LENGTH];
  string flop       [CHAINS][MAX_LENGTH];
  logic  loaded     [CHAINS][MAX_LENGTH];
  logic  expected   [CHAINS][MAX_LENGTH];
  logic  unloaded   [CHAINS][MAX_LENGTH];
  int    longest;

  function automatic int open_input(string plusarg);
    string file_name;
    int    file;
    if (!$value$plusargs({plusarg, "=%s"}, file_name)) begin
      $display("FAIL scan_capture %s: no +%s=FILE", corner, plusarg);
      $fatal(1);
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL scan_capture %s: cannot read %s", corner, file_name);
      $fatal(1);
    end
    return file;
  endfunction

  task automatic read_chains();
    int    file;
    string line;
    int    chain;
    int    position;
    int    length;
    int    bit_value;
    string name;
    string source;
    int    entries;
    file = open_input("chains");
    lengths = '{default: 0};
    entries = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "chain %d %d %d", chain, length, bit_value) == 3) begin
        if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
          $display("FAIL scan_capture %s: chain line not understood: %s", corner, line);
          $fatal(1);
        end
        lengths[chain] = length;
        end_parity[chain] = bit_value[0];
      end else if ($sscanf(line, "%d %d %d %s %s", chain, position, bit_value, name, source) == 5
                   && chain >= 0 && chain < CHAINS && position >= 0 && position < lengths[chain]) begin
        parity[chain][position] = bit_value[0];
        flop[chain][position] = name;
        entries++;
      end else begin
        $display("FAIL scan_capture %s: chain table line not understood: %s", corner, line);
        $fatal(1);
      end
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (lengths[index] == 0) begin
        $display("FAIL scan_capture %s: chain %0d missing from the chain table", corner, index);
        $fatal(1);
      end
      longest = (lengths[index] > longest) ? lengths[index] : longest;
      entries -= lengths[index];
    end
    if (entries != 0) begin
      $display("FAIL scan_capture %s: the chain table's flops do not add up to its lengths", corner);
      $fatal(1);
    end
  endtask

  task automatic read_expected();
    int    file;
    string line;
    int    chain;
    int    position;
    logic  load_bit;
    logic  capture_bit;
    int    entries;
    bit    have_inputs;
    file = open_input("expected");
    entries = 0;
    have_inputs = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "inputs %h", held) == 1) begin
        have_inputs = 1;
      end else if ($sscanf(line, "%d %d %b %b", chain, position, load_bit, capture_bit) == 4
                   && chain >= 0 && chain < CHAINS && position >= 0 && position < lengths[chain]
                   && !$isunknown(load_bit)) begin
        loaded[chain][position] = load_bit;
        expected[chain][position] = capture_bit;
        entries++;
      end else begin
        $display("FAIL scan_capture %s: reference line not understood: %s", corner, line);
        $fatal(1);
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      entries -= lengths[index];
    end
    if (!have_inputs || entries != 0 || $isunknown(held)) begin
      $display("FAIL scan_capture %s: the reference state does not cover the chain table", corner);
      $fatal(1);
    end
  endtask

  // DELAYS
  // Clock to scan_out over the unload. Without annotated delays every change
  // comes at the clock edge itself.
  bit          measuring = 0;
  logic [15:0] last_out;
  realtime     last_rise;
  realtime     delay_min = 1.0e9;
  realtime     delay_max = 0.0;
  int          transitions = 0;

  always @(posedge clock) begin
    last_rise = $realtime;
  end

  always @(scan_out) begin
    if (measuring) begin
      realtime delay;
      delay = $realtime - last_rise;
      delay_min = (delay < delay_min) ? delay : delay_min;
      delay_max = (delay > delay_max) ? delay : delay_max;
      transitions += $countones(scan_out ^ last_out);
    end
    last_out = scan_out;
  end

  // LOAD, CAPTURE, UNLOAD
  // Bit p of a chain counts from scan_in. It is shifted in at cycle
  // longest - 1 - p, inverted where its path from scan_in inverts.
  initial begin
    string sdf_file;
    string delay_set;

    if (!$value$plusargs("corner=%s", corner)) begin
      corner = "?";
    end
    if (!$value$plusargs("unknown_limit_pct=%d", unknown_limit_pct)) begin
      $display("FAIL scan_capture %s: no +unknown_limit_pct=N", corner);
      $fatal(1);
    end
    if (!$value$plusargs("sdf=%s", sdf_file) || !$value$plusargs("delays=%s", delay_set)
        || !(delay_set inside {"MINIMUM", "MAXIMUM"})) begin
      $display("FAIL scan_capture %s: no +sdf=FILE and +delays=MINIMUM|MAXIMUM", corner);
      $fatal(1);
    end
    read_chains();
    read_expected();
    $sdf_annotate(sdf_file, dut, , , delay_set);

    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = longest - 1 - cycle;
        scan_in[chain] = (position < lengths[chain]) ? loaded[chain][position] ^ parity[chain][position] : 1'b0;
      end
    end

    @(negedge clock);
    scan_en = 1'b0;
    force dut.\u_codebook/u_sram_lo/u_macro .rd_out = sram_read_word(0);
    force dut.\u_codebook/u_sram_hi/u_macro .rd_out = sram_read_word(1);
    force dut.\u_rpt_table/u_sram0/u_macro .rd_out = sram_read_word(2)[31:0];
    force dut.\u_rpt_table/u_sram1/u_macro .rd_out = sram_read_word(3)[31:0];
    @(negedge clock);
    scan_en = 1'b1;
    release dut.\u_codebook/u_sram_lo/u_macro .rd_out;
    release dut.\u_codebook/u_sram_hi/u_macro .rd_out;
    release dut.\u_rpt_table/u_sram0/u_macro .rd_out;
    release dut.\u_rpt_table/u_sram1/u_macro .rd_out;

    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < lengths[chain]) begin
          unloaded[chain][lengths[chain] - 1 - cycle] = scan_out[chain];
        end
      end
      @(negedge clock);
      measuring = 1;
    end
    measuring = 0;

    compare_state();
    $finish;
  end

  // COMPARISON
  task automatic compare_state();
    int compared;
    int unknown;
    int mismatches;
    int chain_unknown;
    int chain_mismatches;
    compared = 0;
    unknown = 0;
    mismatches = 0;
    $display("chain  length  compared  unknown  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_unknown = 0;
      chain_mismatches = 0;
      for (int position = 0; position < lengths[chain]; position++) begin
        logic state;
        if ($isunknown(expected[chain][position])) begin
          chain_unknown++;
          continue;
        end
        state = unloaded[chain][position] ^ end_parity[chain] ^ parity[chain][position];
        if (state !== expected[chain][position]) begin
          if (chain_mismatches < REPORTED_MISMATCHES) begin
            $display("FAIL scan_capture %s: chain %0d bit %0d (%s) expected %b, unloaded %b",
                     corner, chain, position, flop[chain][position], expected[chain][position], state);
          end
          chain_mismatches++;
          mismatches++;
        end
      end
      $display("%5d  %6d  %8d  %7d  %10d", chain, lengths[chain], lengths[chain] - chain_unknown,
               chain_unknown, chain_mismatches);
      compared += lengths[chain] - chain_unknown;
      unknown += chain_unknown;
    end

    $display("capture %s: %0d bits compared, %0d unknown in the reference (%.2f%%, limit %0d%%), %0d mismatches",
             corner, compared, unknown, 100.0 * unknown / (compared + unknown), unknown_limit_pct, mismatches);
    $display("delay %s: clock to scan_out %.3f to %.3f ns over %0d changes", corner, delay_min, delay_max, transitions);

    if (transitions == 0 || delay_min < DELAY_FLOOR_NS) begin
      $display("FAIL scan_capture %s: no delay at scan_out, so the SDF was not annotated", corner);
      $error("scan capture failed");
    end else if (mismatches != 0) begin
      $display("FAIL scan_capture %s: %0d of %0d compared bits differ from the reference", corner, mismatches, compared);
      $error("scan capture failed");
    end else if (100 * unknown > unknown_limit_pct * (compared + unknown)) begin
      $display("FAIL scan_capture %s: %0d unknown bits exceed %0d%%", corner, unknown, unknown_limit_pct);
      $error("scan capture failed");
    end else begin
      $display("PASS scan_capture %s", corner);
    end
  endtask

endmodule
