module gre_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gre_model_pkg::*;
  import gre_tb_pkg::*;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic rpt_tvalid = 1'b0;
  logic rpt_tready;
  logic [63:0] rpt_tdata = '0;
  logic rpt_tlast = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic cmd_last = 1'b0;

  logic res_tvalid;
  logic res_tready = 1'b0;
  logic [63:0] res_tdata;
  logic res_tlast;

  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [15:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [15:0] cfg_araddr = '0;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gre dut (.*);

  // RUN SETTINGS
  string test_name = "workload";
  string then_list;                      // more tests after the first, comma separated
  int seed = 1;
  realtime period = 1.0;
  longint cycle_limit = 200000;
  longint cycle_base = 0;                // core cycle at which the running test began
  scoreboard board = new();

  // CLOCKS
  longint core_cycle = 0;              // index of the latest clk_core rising edge
  bit cfg_edge = 1'b0;                 // the latest clk_core edge is also a clk_cfg edge

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    #(period / 2);
    forever begin
      cfg_edge = (core_cycle % 2 == 0);
      core_cycle++;
      clk_cfg = cfg_edge;
      clk_core = 1'b1;
      #(period / 2);
      clk_core = 1'b0;
      #(period / 2);
    end
  end

  task automatic core_tick(int count = 1);
    repeat (count) @(posedge clk_core);
    #(period / 4);
  endtask

  task automatic cfg_tick(int count = 1);
    repeat (count) @(posedge clk_cfg);
    #(period / 4);
  endtask

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  initial begin
    wait (core_cycle - cycle_base >= cycle_limit);
    fail($sformatf("watchdog: run still going after %0d core cycles", cycle_limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // MONITOR
  // The scoreboard samples the ports at each clock edge, before the design's
  // registers update and before any test thread acts in that cycle.
  bit core_quiet = 1'b1;               // core ports must be closed in this cycle
  bit cfg_quiet = 1'b1;
  bit checks_enabled = 1'b0;
  bit core_reset_window = 1'b1;
  bit cfg_reset_window = 1'b1;

  always @(posedge clk_core) begin
    port_sample_t sample;
    sample.rst_core_n = rst_core_n;
    sample.rst_cfg_n = rst_cfg_n;
    sample.rpt_tvalid = rpt_tvalid;
    sample.rpt_tready = rpt_tready;
    sample.rpt_tdata = rpt_tdata;
    sample.rpt_tlast = rpt_tlast;
    sample.cmd_valid = cmd_valid;
    sample.cmd_ready = cmd_ready;
    sample.cmd_data = cmd_data;
    sample.cmd_last = cmd_last;
    sample.res_tvalid = res_tvalid;
    sample.res_tready = res_tready;
    sample.res_tdata = res_tdata;
    sample.res_tlast = res_tlast;
    sample.cfg_awvalid = cfg_awvalid;
    sample.cfg_awready = cfg_awready;
    sample.cfg_awaddr = cfg_awaddr;
    sample.cfg_wvalid = cfg_wvalid;
    sample.cfg_wready = cfg_wready;
    sample.cfg_wdata = cfg_wdata;
    sample.cfg_wstrb = cfg_wstrb;
    sample.cfg_bvalid = cfg_bvalid;
    sample.cfg_bready = cfg_bready;
    sample.cfg_bresp = cfg_bresp;
    sample.cfg_arvalid = cfg_arvalid;
    sample.cfg_arready = cfg_arready;
    sample.cfg_araddr = cfg_araddr;
    sample.cfg_rvalid = cfg_rvalid;
    sample.cfg_rready = cfg_rready;
    sample.cfg_rdata = cfg_rdata;
    sample.cfg_rresp = cfg_rresp;
    sample.cfg_edge = cfg_edge;
    sample.unknown_core = $isunknown({rpt_tready, cmd_ready, res_tvalid});
    sample.unknown_result = $isunknown({res_tdata, res_tlast});
    sample.unknown_cfg = $isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_bresp, cfg_rresp});
    board.sample(sample, core_cycle);
    core_quiet = board.core_quiet;
    cfg_quiet = board.cfg_quiet;
    checks_enabled = board.checks_enabled;
    core_reset_window = !rst_core_n || board.core_quiet || board.core_low_edges != 0 || !board.checks_enabled;
    cfg_reset_window = !rst_cfg_n || board.cfg_quiet || board.cfg_low_edges != 0 || !board.checks_enabled;
  end

  // PROTOCOL ASSERTIONS

  result_hold: assert property (@(posedge clk_core) disable iff (core_reset_window)
    res_tvalid && !res_tready |=> res_tvalid && $stable(res_tdata) && $stable(res_tlast));

  response_hold: assert property (@(posedge clk_cfg) disable iff (cfg_reset_window)
    cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp));

  read_data_hold: assert property (@(posedge clk_cfg) disable iff (cfg_reset_window)
    cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable(cfg_rdata) && $stable(cfg_rresp));

  ready_one_cycle: assert property (@(posedge clk_cfg) disable iff (cfg_reset_window)
    cfg_awready |=> !cfg_awready);

  no_core_ready_in_reset: assert property (@(posedge clk_core) disable iff (!checks_enabled)
    core_quiet |-> !rpt_tready && !cmd_ready && !res_tvalid);

  no_cfg_ready_in_reset: assert property (@(posedge clk_cfg) disable iff (!checks_enabled)
    cfg_quiet |-> !cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid);

  // DRIVERS
  int report_gap = 0;                  // percent of cycles without a new beat
  int command_gap = 0;
  int result_ready = 100;              // percent of cycles with res_tready high
  bit result_hold_low = 1'b0;

  initial begin
    int driver_seed = 1;
    void'($value$plusargs("seed=%d", driver_seed));
    void'($urandom(driver_seed * 7 + 3));
    forever begin
      core_tick();
      if (rpt_tvalid && board.rpt_fire_edge == core_cycle)
        rpt_tvalid = 1'b0;
      if (!rpt_tvalid && board.report_queue.size() > 0 && $urandom_range(99) >= report_gap) begin
        {rpt_tlast, rpt_tdata} = board.report_queue.pop_front();
        rpt_tvalid = 1'b1;
      end
      if (cmd_valid && board.cmd_fire_edge == core_cycle)
        cmd_valid = 1'b0;
      if (!cmd_valid && board.command_queue.size() > 0 && $urandom_range(99) >= command_gap) begin
        {cmd_last, cmd_data} = board.command_queue.pop_front();
        cmd_valid = 1'b1;
      end
      res_tready = !result_hold_low && $urandom_range(99) < result_ready;
    end
  end

  // AXI4-LITE MASTER
  int response_delay = 0;              // largest random delay of bready and rready
  bit hold_bready = 1'b0;
  bit hold_rready = 1'b0;
  bit valids_together = 1'b0;          // raise cfg_awvalid and cfg_wvalid in the same cycle
  int write_linger = 0;                // clk_cfg edges that the valids stay high after a control reset closes the port

  class axi_request;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [1:0] response;
    bit completed;
    bit finished;
  endclass

  axi_request write_requests [$];
  axi_request read_requests [$];

  // One thread serves each channel, so the handshake code exists once.
  initial begin
    forever begin
      axi_request request;
      int resets;
      longint start;
      int address_lead;
      int delay;
      while (write_requests.size() == 0)
        cfg_tick();
      request = write_requests[0];
      resets = board.cfg_resets;
      start = core_cycle;
      address_lead = $urandom_range(2) - 1;
      if (valids_together)
        address_lead = 0;
      request.completed = 1'b0;
      request.response = 2'd3;
      cfg_awaddr = request.address;
      cfg_wdata = request.data;
      cfg_wstrb = request.strobe;
      cfg_awvalid = address_lead >= 0;
      cfg_wvalid = address_lead <= 0;
      while (board.aw_fire_edge != core_cycle && resets == board.cfg_resets) begin
        if (core_cycle - start > 20000) begin
          fail($sformatf("write to 0x%03h never accepted", request.address));
          break;
        end
        cfg_tick();
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
      end

      // A master may keep its valids high through a reset of the slave, which
      // must then take nothing.
      if (resets != board.cfg_resets && write_linger > 0)
        cfg_tick(write_linger);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      if (board.aw_fire_edge == core_cycle) begin
        delay = $urandom_range(response_delay);
        start = core_cycle;
        while (board.b_fire_edge != core_cycle && resets == board.cfg_resets) begin
          if (core_cycle - start > 20000) begin
            fail($sformatf("write to 0x%03h accepted but never answered", request.address));
            break;
          end
          cfg_bready = !hold_bready && delay == 0;
          if (delay > 0)
            delay--;
          cfg_tick();
        end
        cfg_bready = 1'b0;
        if (board.b_fire_edge == core_cycle) begin
          request.response = board.b_response_seen;
          request.completed = 1'b1;
        end
      end
      request.finished = 1'b1;
      void'(write_requests.pop_front());
    end
  end

  initial begin
    forever begin
      axi_request request;
      int resets;
      longint start;
      int delay;
      while (read_requests.size() == 0)
        cfg_tick();
      request = read_requests[0];
      resets = board.cfg_resets;
      start = core_cycle;
      request.completed = 1'b0;
      request.response = 2'd3;
      request.data = '0;
      cfg_araddr = request.address;
      cfg_arvalid = 1'b1;
      while (board.ar_fire_edge != core_cycle && resets == board.cfg_resets) begin
        if (core_cycle - start > 20000) begin
          fail($sformatf("read of 0x%03h never accepted", request.address));
          break;
        end
        cfg_tick();
      end
      cfg_arvalid = 1'b0;
      if (board.ar_fire_edge == core_cycle) begin
        delay = $urandom_range(response_delay);
        start = core_cycle;
        while (board.r_fire_edge != core_cycle && resets == board.cfg_resets) begin
          if (core_cycle - start > 20000) begin
            fail($sformatf("read of 0x%03h accepted but never answered", request.address));
            break;
          end
          cfg_rready = !hold_rready && delay == 0;
          if (delay > 0)
            delay--;
          cfg_tick();
        end
        cfg_rready = 1'b0;
        if (board.r_fire_edge == core_cycle) begin
          request.data = board.r_data_seen;
          request.response = board.r_response_seen;
          request.completed = 1'b1;
        end
      end
      request.finished = 1'b1;
      void'(read_requests.pop_front());
    end
  end

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                           output bit completed, input bit [3:0] strobe = 4'hF);
    axi_request request = new();
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    write_requests.push_back(request);
    while (!request.finished)
      cfg_tick();
    response = request.response;
    completed = request.completed;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit completed);
    axi_request request = new();
    request.address = address;
    read_requests.push_back(request);
    while (!request.finished)
      cfg_tick();
    data = request.data;
    response = request.response;
    completed = request.completed;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [1:0] response;
    bit completed;
    axi_write(address, data, response, completed);
    if (!completed || response != OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h did not complete with OKAY", data, address));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed)
      fail($sformatf("read of 0x%03h did not complete", address));
  endtask

  // TEST HELPERS

  task automatic load_beam(int index, beam_t beam);
    write_register(ADDR_CB_INDEX, index);
    for (int k = 0; k < 8; k++)
      write_register(ADDR_CB_DATA0 + 4*k, beam[32*k +: 32]);
    board.loaded_beams[index] = beam;
  endtask

  task automatic set_sinr(int cqi, bit [15:0] value);
    write_register(ADDR_SINR0 + 4*cqi, value);
  endtask

  function automatic beam_t random_beam(int amplitude);
    return bench_tools::random_beam(amplitude);
  endfunction

  function automatic void send_report(int ue, int i1, int i2, int rank, int cqi, bit last = 1'b0);
    board.send_report(ue, i1, i2, rank, cqi, last);
  endfunction

  function automatic void send_command(int n, ue_list_t ue, bit noise = 1'b1);
    board.send_command(n, ue, noise);
  endfunction

  function automatic ue_list_t random_ues(int n, int first_ue, int last_ue, bit distinct = 1'b1);
    return bench_tools::random_ues(n, first_ue, last_ue, distinct);
  endfunction

  function automatic ue_list_t ue_list(int list [$]);
    return bench_tools::ue_list(list);
  endfunction

  task automatic wait_core_open(int limit = 2000);
    longint start = core_cycle;
    while (!(board.core_open && board.core_low_edges == 0 && !board.core_quiet)) begin
      if (core_cycle - start > limit) begin
        fail("core ports did not open after reset");
        return;
      end
      core_tick();
    end
  endtask

  task automatic settle_reports(int limit = 20000);
    longint start = core_cycle;
    while (board.report_queue.size() > 0 || rpt_tvalid || board.swap_busy) begin
      if (core_cycle - start > limit) begin
        fail("report stream did not drain");
        return;
      end
      core_tick();
    end
  endtask

  task automatic settle_commands(int limit = 60000);
    longint start = core_cycle;
    while (board.command_queue.size() > 0 || cmd_valid || board.expected_commands.size() > 0 || board.reply_count > 0) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d replies still missing", board.expected_commands.size()));
        return;
      end
      core_tick();
    end
  endtask

  task automatic settle_axi(int limit = 20000);
    longint start = core_cycle;
    while (board.write_outstanding || board.read_outstanding) begin
      if (core_cycle - start > limit) begin
        fail("AXI4-Lite transaction never finished");
        return;
      end
      core_tick();
    end
  endtask

  // Asserts a reset at the current time and releases it after the given number
  // of clk_core periods, without waiting.
  task automatic pulse_reset(bit core, bit control, realtime length_core, realtime length_cfg);
    if (core) begin
      rst_core_n = 1'b0;
      fork
        begin
          #(length_core * period);
          rst_core_n = 1'b1;
        end
      join_none
    end
    if (control) begin
      rst_cfg_n = 1'b0;
      fork
        begin
          #(length_cfg * period);
          rst_cfg_n = 1'b1;
        end
      join_none
    end
  endtask

  function automatic realtime random_phase();
    return period * ($urandom_range(60) + 5) / 100.0;
  endfunction

  task automatic start_run();
    bit [31:0] value;
    board.checks_enabled = 1'b0;
    board.reset_registers();
    board.reset_report_tables();
    board.reset_core_settings();
    board.core_quiet = 1'b1;
    board.cfg_quiet = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_tick(4);
    board.checks_enabled = 1'b1;
    core_tick(20);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_core_open();
    read_register(ADDR_PARAM, value);
    board.candidates_max = value[4:0];
    if (board.candidates_max < 12 || board.candidates_max > 16)
      fail($sformatf("PARAM gives N = %0d, outside 12 to 16", board.candidates_max));
    read_register(ADDR_ID, value);
  endtask

  // Reports for UEs first_ue to last_ue on random loaded beams, closing the epoch.
  task automatic report_population(int first_ue, int last_ue, int beams [$], int low_cqi = 1);
    for (int ue = first_ue; ue <= last_ue; ue++)
      send_report(ue, beams[$urandom_range(beams.size() - 1)], $urandom_range(3), $urandom_range(3),
                  $urandom_range(15, low_cqi), ue == last_ue);
    settle_reports();
  endtask

  `include "gre_tb_tests.svh"

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    board.test_name = test_name;
    $display("test %s seed %0d", test_name, seed);
    run_test();
    if ($value$plusargs("then=%s", then_list)) begin
      string name = "";
      for (int i = 0; i <= then_list.len(); i++) begin
        if (i == then_list.len() || then_list[i] == ",") begin
          test_name = name;
          board.test_name = name;
          cycle_base = core_cycle;
          $display("then test %s", name);
          run_test();
          name = "";
        end else begin
          name = {name, string'(then_list[i])};
        end
      end
    end
    if (board.errors == 0 && board.replies_checked == 0)
      fail("no reply was checked");
    board.summary();
    if (board.errors != 0)
      $display("BENCH FAIL: %0d errors", board.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
