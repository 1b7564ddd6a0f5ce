  // SHARED SET-UPS
  int standard_set [$] = '{0, 1, 2, 5, 16, 17, 33, 64, 100, 136, 170, 255};
  int random_set [$] = '{200, 201, 202, 203};

  task automatic load_standard(int beams [$]);
    foreach (beams[b])
      load_beam(beams[b], gre_model::standard_beam(beams[b]));
  endtask

  task automatic load_random(int beams [$], int amplitude);
    foreach (beams[b])
      load_beam(beams[b], random_beam(amplitude));
  endtask

  // Reads every register once, so that the monitor checks the register block.
  task automatic read_all_registers();
    bit [31:0] value;
    bit [1:0] response;
    bit completed;
    read_register(ADDR_ID, value);
    read_register(ADDR_CTRL, value);
    read_register(ADDR_STATUS, value);
    read_register(ADDR_PARAM, value);
    read_register(ADDR_CB_INDEX, value);
    for (int k = 0; k < 8; k++)
      read_register(ADDR_CB_DATA0 + 4*k, value);
    for (int c = 0; c < 16; c++)
      read_register(ADDR_SINR0 + 4*c, value);
    axi_read(16'h014, value, response, completed);
    axi_read(16'h080, value, response, completed);
    axi_read(16'hFFFC, value, response, completed);
  endtask

  // 1. SUSTAINED WORKLOAD
  task automatic test_workload();
    int beams [$];
    int first;
    real cycles_per_set;
    cycle_limit = 60000;
    start_run();
    for (int b = 0; b < 24; b++)
      beams.push_back((b * 37 + 3) % 256);
    load_standard(beams);
    report_population(0, 191, beams);

    for (int k = 0; k < 30; k++)
      send_command(12, random_ues(12, 0, 199));
    settle_commands();

    first = 5;
    cycles_per_set = real'(board.reply_done_edges[$] - board.reply_done_edges[first]) / (board.reply_done_edges.size() - 1 - first);
    $display("FIGURE cycles_per_set %0.1f", cycles_per_set);
    if (cycles_per_set > 600.0)
      fail($sformatf("%0.1f cycles per set at n = 12, the limit is 600", cycles_per_set));
  endtask

  // 2. CORRELATION AT EVERY CO-PHASE DIFFERENCE
  task automatic test_correlation();
    int same_beams [4] = '{5, 17, 0, 255};
    int quarter [4] = '{4096, 2048, 0, 2048};
    int beams [$];
    cycle_limit = 120000;
    start_run();
    load_standard(standard_set);
    load_random(random_set[0:1], 127);
    load_random(random_set[2:3], 50);
    beams = {standard_set, random_set};

    // UE 16s + 4h + i2 holds the same beam twice over every i2; 128 and up hold zero-rate partners
    foreach (same_beams[s])
      for (int h = 0; h < 2; h++)
        for (int i2 = 0; i2 < 4; i2++)
          send_report(16*s + 4*h + i2, same_beams[s], i2, i2, 15);
    send_report(128, 64, 0, 0, 0);
    send_report(129, 136, 0, 0, 0);
    for (int ue = 140; ue < 200; ue++)
      send_report(ue, beams[$urandom_range(beams.size() - 1)], $urandom_range(3), $urandom_range(3),
                  $urandom_range(15, 1));
    send_report(200, 33, 1, 1, 7, 1'b1);
    settle_reports();

    // pair (0, 1) on one beam for every i2 and difference
    foreach (same_beams[s])
      for (int i2 = 0; i2 < 4; i2++)
        for (int delta = 0; delta < 4; delta++) begin
          ue_list_t ue = ue_list('{16*s + i2, 16*s + 4 + (i2 + delta) % 4, 128, 129});
          bit [15:0] rate = gre_model::member_rate(SINR_DEFAULT[15], gre_model::member_factor(quarter[delta]));
          bit [15:0] pair_score = 2 * rate;
          bit found = 1'b0;
          send_command(4, ue);
          settle_commands();
          for (int p = 0; p < 8; p++)
            if (board.reply_beats[p][25:16] == 0) begin
              found = 1'b1;
              if (board.reply_beats[p][15:0] != pair_score)
                fail($sformatf("beam %0d i2 %0d and %0d: pair score %0d, expected %0d for correlation %0d",
                               same_beams[s], i2, (i2 + delta) % 4, board.reply_beats[p][15:0], pair_score,
                               quarter[delta]));
            end
          if (!found)
            fail("the same-beam pair is missing from the reply");
        end

    // random sets over standard, neighbouring and random beams
    for (int k = 0; k < 24; k++) begin
      int n = $urandom_range(board.candidates_max, 4);
      send_command(n, random_ues(n, 140, 200));
    end
    for (int k = 0; k < 8; k++)
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 63));
    settle_commands();
  endtask

  // 3. LARGEST SINR, ZERO CORRELATION AND EVERY RANK
  task automatic test_range();
    int orthogonal [$];
    reply_t first_reply;
    ue_list_t first_set;
    cycle_limit = 100000;
    start_run();
    for (int l2 = 0; l2 < 16; l2 += 4)
      for (int l1 = 0; l1 < 16; l1 += 4)
        orthogonal.push_back(16*l2 + l1);
    foreach (orthogonal[a])
      foreach (orthogonal[c])
        if (a < c && gre_model::correlation(gre_model::standard_beam(orthogonal[a]), 2'd0,
                                            gre_model::standard_beam(orthogonal[c]), 2'd1) != 0)
          fail("testbench: beams chosen as orthogonal are not");
    load_standard(orthogonal);
    load_random(random_set, 127);
    set_sinr(15, 16'hFFFF);
    set_sinr(14, 16'hFFFE);
    set_sinr(1, 16'h0001);

    // UEs 0 to 15 on orthogonal beams at CQI 15, every rank
    for (int ue = 0; ue < 16; ue++)
      send_report(ue, orthogonal[ue], $urandom_range(3), ue % 4, 15);
    // same beam two i2 apart, CQI 0, CQI 1 and CQI 14
    send_report(16, 0, 0, 3, 15);
    send_report(17, 0, 2, 2, 15);
    send_report(18, 4, 1, 1, 0);
    send_report(19, 8, 0, 0, 1);
    send_report(20, 12, 3, 3, 14, 1'b1);
    settle_reports();

    first_set = random_ues(board.candidates_max, 0, 15);
    send_command(board.candidates_max, first_set);
    settle_commands();
    if (board.reply_beats[0][15:0] != 16'd24576)
      fail($sformatf("best score %0d at the largest SINR with zero correlation, expected 24576", board.reply_beats[0][15:0]));
    first_reply = board.reply_beats;

    // the same set with every rank changed scores the same
    for (int ue = 0; ue < 16; ue++)
      send_report(ue, orthogonal[ue], board.fill_table[ue][9:8], 3 - ue % 4, 15, ue == 15);
    settle_reports();
    send_command(board.candidates_max, first_set);
    settle_commands();
    for (int p = 0; p < 8; p++)
      if (board.reply_beats[p][55:0] != first_reply[p][55:0])
        fail($sformatf("rank changed beat %0d: %s, before %s", p, gre_model::beat_text(board.reply_beats[p]),
                       gre_model::beat_text(first_reply[p])));

    send_command(4, ue_list('{16, 17, 0, 1}));
    send_command(4, ue_list('{18, 19, 20, 16}));
    send_command(5, ue_list('{16, 16, 16, 17, 17}));
    for (int k = 0; k < 12; k++) begin
      int n = $urandom_range(board.candidates_max, 4);
      send_command(n, random_ues(n, 0, 20));
    end
    settle_commands();

    // random tables with UEs on random full-scale beams
    for (int c = 0; c < 16; c++)
      set_sinr(c, (c % 5 == 0) ? 16'hFFFF : 16'($urandom));
    for (int ue = 32; ue < 64; ue++)
      send_report(ue, random_set[ue % 4], $urandom_range(3), $urandom_range(3), $urandom_range(15), ue == 63);
    settle_reports();
    for (int k = 0; k < 12; k++) begin
      int n = $urandom_range(board.candidates_max, 4);
      send_command(n, random_ues(n, 0, 63));
    end
    settle_commands();
    read_all_registers();
  endtask

  // 4. CONTROL RESET ALONE IN MID-TRAFFIC
  task automatic test_cfg_reset();
    int beams [$] = '{3, 9, 27, 81, 243};
    bit [15:0] programmed [16];
    bit [31:0] value;
    cycle_limit = 100000;
    start_run();
    load_standard(beams);
    for (int c = 0; c < 16; c++) begin
      programmed[c] = 16'($urandom_range(16'hFFFF, 16'h0100));
      set_sinr(c, programmed[c]);
    end
    report_population(0, 63, beams);
    result_ready = 70;

    // first reset: traffic on both sides, a read and a write waiting
    for (int k = 0; k < 20; k++)
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 63));
    fork
      begin
        bit [1:0] response;
        bit completed;
        for (int k = 0; k < 200 && board.cfg_resets < 2; k++)
          axi_read(ADDR_SINR0 + 4*(k % 16), value, response, completed);
      end
      begin
        wait (board.reply_done_edges.size() >= 4);
        core_tick();
        #(random_phase());
        pulse_reset(1'b0, 1'b1, 0, 2*$urandom_range(12, 4));
      end
    join_any
    wait (board.cfg_resets == 2);
    core_tick(40);
    read_all_registers();
    settle_commands();

    // one settings write copies the whole group from the register block
    set_sinr(7, 16'h1234);
    for (int k = 0; k < 6; k++)
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 63));
    settle_commands();

    // second reset at its minimum length while a settings write is in flight
    fork
      begin
        bit [1:0] response;
        bit completed;
        axi_write(ADDR_SINR0 + 4*9, 16'h4321, response, completed);
      end
      begin
        wait (board.write_outstanding);
        core_tick($urandom_range(6));
        #(random_phase());
        pulse_reset(1'b0, 1'b1, 0, 8);
      end
    join
    for (int k = 0; k < 6; k++)
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 63));
    settle_commands();
    core_tick(40);
    set_sinr(9, 16'h4321);
    for (int k = 0; k < 4; k++)
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 63));
    settle_commands();
    read_all_registers();
  endtask

  // Reports and a readback set for the reset tests: UEs 0 and 2 on the target
  // beam, 1 and 3 on the references, so that the readback shows the target.
  task automatic readback_reports(int target);
    send_report(0, target, 0, 0, 15);
    send_report(1, target + 1, 1, 1, 13);
    send_report(2, target, 3, 2, 11);
    send_report(3, target + 2, 2, 3, 14);
    send_report(4, target + 2, 0, 0, 9, 1'b1);
    settle_reports();
  endtask

  function automatic beam_t distinct_beam(int target, beam_t old_beam);
    return board.distinct_beam(target, old_beam);
  endfunction

  // After a readback whose outcome was one of several, records the beam that
  // the set was seen to read, so that later sets are held to it.
  task automatic resolve_beam(int target);
    codebook_commit observed = new();
    if (!board.matched_beams.exists(target))
      return;
    board.loaded_beams[target] = board.matched_beams[target];
    observed.index = target;
    observed.data = board.matched_beams[target];
    observed.accept_edge = core_cycle;
    observed.done_edge = core_cycle;
    observed.status = DONE;
    board.commits.push_back(observed);
  endtask

  task automatic wait_both_open();
    while (!rst_core_n || !rst_cfg_n || board.core_low_edges != 0 || board.cfg_low_edges != 0)
      core_tick();
    core_tick(8);
    wait_core_open();
  endtask

  task automatic beam_write_sequence(int target, beam_t beam);
    bit [1:0] response;
    bit completed;
    int resets = board.cfg_resets;
    axi_write(ADDR_CB_INDEX, target, response, completed);
    for (int k = 0; k < 8 && resets == board.cfg_resets; k++)
      axi_write(ADDR_CB_DATA0 + 4*k, beam[32*k +: 32], response, completed);
  endtask

  // 5. RESETS IN EVERY CYCLE OF A BEAM WRITE AND OF EACH HANDSHAKE
  task automatic test_reset_phases();
    int target = 40;
    longint span;
    longint start;
    cycle_limit = 400000;
    start_run();
    load_beam(target, random_beam(60));
    load_beam(target + 1, random_beam(60));
    load_beam(target + 2, random_beam(60));
    readback_reports(target);

    // length of an undisturbed beam write
    start = core_cycle;
    beam_write_sequence(target, distinct_beam(target, board.loaded_beams[target]));
    span = core_cycle - start + 4;
    board.loaded_beams[target] = board.commits[$].data;
    send_command(5, ue_list('{0, 1, 2, 3, 4}));
    settle_commands();

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < span; offset++) begin
        beam_t old_beam = board.loaded_beams[target];
        beam_t new_beam = distinct_beam(target, old_beam);
        bit core = kind != 1;
        bit control = kind != 0;
        realtime length = ($urandom_range(3) == 0) ? 8 + 2*$urandom_range(10) : 8;
        fork
          beam_write_sequence(target, new_beam);
          begin
            core_tick(offset);
            #(random_phase());
            pulse_reset(core, control, length, length);
          end
        join
        wait_both_open();
        if (core)
          readback_reports(target);
        send_command(5, ue_list('{0, 1, 2, 3, 4}));
        settle_commands();
        resolve_beam(target);
      end

    handshake_resets();
  endtask

  // Each reset asserted around a handshake on each interface. The monitor checks
  // that ports close exactly two edges after assertion and accept nothing while
  // closed, and that accepted AXI4-Lite writes are answered.
  task automatic handshake_resets();
    bit [31:0] value;
    load_standard('{7, 8});
    for (int offset = -2; offset <= 3; offset++) begin
      // report and command in flight, a reply waiting
      result_hold_low = 1'b1;
      send_report(9, 7, 0, 0, 12);
      send_report(10, 8, 1, 0, 10, 1'b1);
      settle_reports();
      send_command(4, ue_list('{9, 10, 9, 10}));
      while (!res_tvalid)
        core_tick();
      core_tick(3);
      send_report(11, 8, 2, 0, 9);
      send_command(4, ue_list('{11, 9, 10, 11}));
      core_tick(2 + offset);
      #(random_phase());
      pulse_reset(1'b1, 1'b0, 8 + $urandom_range(4), 0);
      core_tick(3);
      result_hold_low = 1'b0;
      result_ready = 50;
      wait_both_open();
      send_report(12, 7, 3, 0, 15, 1'b1);
      settle_reports();
      send_command(4, ue_list('{11, 12, 9, 10}));
      settle_commands();
      result_ready = 100;

      // a reply cut part way
      send_command(4, ue_list('{11, 12, 12, 11}));
      result_hold_low = 1'b0;
      while (board.reply_count < 3)
        core_tick();
      result_hold_low = 1'b1;
      core_tick(2 + offset);
      #(random_phase());
      pulse_reset(1'b1, 1'b0, 8, 0);
      core_tick(4);
      result_hold_low = 1'b0;
      wait_both_open();
      send_report(13, 8, 0, 0, 15, 1'b1);
      settle_reports();
      send_command(4, ue_list('{13, 13, 12, 13}));
      settle_commands();

      // AXI4-Lite: a write, a waiting response and waiting read data
      fork
        begin
          bit [1:0] response;
          bit completed;
          axi_write(ADDR_CB_INDEX, 8'($urandom), response, completed);
        end
        begin
          cfg_tick(1 + (offset + 2) / 2);
          #(random_phase());
          pulse_reset(1'b0, 1'b1, 0, 8);
        end
      join
      wait_both_open();
      hold_bready = 1'b1;
      fork
        begin
          bit [1:0] response;
          bit completed;
          axi_write(ADDR_CB_DATA0, $urandom, response, completed);
        end
        begin
          wait (cfg_bvalid);
          core_tick(4 + offset);
          #(random_phase());
          pulse_reset(1'b0, 1'b1, 0, 8 + 2*$urandom_range(3));
        end
      join
      hold_bready = 1'b0;
      wait_both_open();
      hold_rready = 1'b1;
      fork
        begin
          bit [1:0] response;
          bit completed;
          axi_read(ADDR_ID, value, response, completed);
        end
        begin
          wait (cfg_rvalid);
          core_tick(4 + offset);
          #(random_phase());
          pulse_reset(1'b0, 1'b1, 0, 8);
        end
      join
      hold_rready = 1'b0;
      wait_both_open();
      read_register(ADDR_CB_INDEX, value);
    end

    // core-bound writes against a core reset in every phase of clk_cfg, offered
    // before the reset, during it and while the core initializes
    for (int offset = -24; offset <= 8; offset++) begin
      int cqi = $urandom_range(15);
      fork
        begin
          bit [1:0] response;
          bit completed;
          core_tick(24);
          axi_write((offset % 2 == 0) ? ADDR_CTRL : ADDR_SINR0 + 4*cqi,
                    (offset % 2 == 0) ? 32'h3 : {16'd0, SINR_DEFAULT[cqi]}, response, completed);
          if (!completed)
            fail("core-bound write not completed across a core reset");
        end
        begin
          bit [31:0] local_value;
          core_tick(24 + offset);
          #(random_phase());
          pulse_reset(1'b1, 1'b0, ($urandom_range(2) == 0) ? 40 : 8 + $urandom_range(3), 0);
          core_tick(12);
          read_register(ADDR_CB_INDEX, local_value);
          read_register(ADDR_STATUS, local_value);
        end
      join
      wait_both_open();
    end
    send_report(14, 7, 1, 0, 15, 1'b1);
    settle_reports();
    send_command(4, ue_list('{14, 14, 14, 14}));
    settle_commands();
  endtask

  // 6. RESET LENGTHS, MID-TRAFFIC RESETS AND FIRST ACCESSES
  task automatic test_reset_length();
    int beams [$] = '{11, 22, 44, 88};
    bit [31:0] value;
    longint start;
    longint span;
    cycle_limit = 400000;
    start_run();
    load_standard(beams);
    report_population(0, 31, beams);

    // each reset alone in mid-traffic, with accesses waiting for the first open cycle
    for (int round = 0; round < 4; round++) begin
      bit core = round % 2 == 0;
      result_ready = 60;
      for (int k = 0; k < 6; k++)
        send_command($urandom_range(board.candidates_max, 4), random_ues(board.candidates_max, 0, 31));
      for (int ue = 0; ue < 31; ue++)
        send_report(ue, beams[ue % 4], $urandom_range(3), 0, $urandom_range(15, 1));
      fork
        begin
          bit [1:0] response;
          bit completed;
          for (int k = 0; k < 30; k++)
            axi_read(ADDR_CB_DATA0 + 4*(k % 8), value, response, completed);
        end
        begin
          bit [1:0] response;
          bit completed;
          wait (board.reply_done_edges.size() > 0);
          core_tick($urandom_range(300, 20));
          #(random_phase());
          if (core)
            pulse_reset(1'b1, 1'b0, 8 + $urandom_range(30), 0);
          else
            pulse_reset(1'b0, 1'b1, 0, 8 + 2*$urandom_range(15));
          wait_both_open();
          axi_read(ADDR_ID, value, response, completed);
        end
      join
      if (core)
        report_population(0, 31, beams);
      else begin
        send_report(31, beams[0], 0, 0, 15, 1'b1);
        settle_reports();
      end
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
      settle_commands();
    end
    result_ready = 100;

    // minimum lengths, alone and together, in every cycle of a transfer between the clocks
    start = core_cycle;
    set_sinr(9, SINR_DEFAULT[9]);
    span = core_cycle - start + 6;
    $display("settings write takes %0d core cycles", span - 6);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < span; offset++) begin
        bit core = kind != 1;
        bit control = kind != 0;
        bit [15:0] sinr_value = 16'($urandom_range(16'hFFFF, 16'h0800));
        bit [15:0] address = (offset % 3 == 2) ? ADDR_CTRL : ADDR_SINR0 + 4*($urandom_range(15, 8));
        fork
          begin
            bit [1:0] response;
            bit completed;
            axi_write(address, (address == ADDR_CTRL) ? 32'h3 : sinr_value, response, completed);
          end
          begin
            core_tick(offset);
            #(random_phase());
            pulse_reset(core, control, 8, 8);
          end
        join
        wait_both_open();
        if (core)
          report_population(0, 15, beams);
        send_command(board.candidates_max, random_ues(board.candidates_max, 0, 15));
        settle_commands();
        if (!core && offset % 4 == 0)
          read_all_registers();
      end
  endtask

  // 7. REPORT EPOCHS, NEVER-REPORTED UES AND THE SWAP AGAINST FETCHES
  task automatic test_epochs();
    int beams [$] = '{10, 20, 30, 40, 50, 60};
    bit [31:0] value;
    cycle_limit = 150000;
    start_run();
    load_standard(beams);

    // UE u reports every 1, 2 or 4 epochs; UEs 24 to 31 never report
    for (int epoch = 0; epoch < 8; epoch++) begin
      for (int ue = 0; ue < 24; ue++)
        if (epoch % (1 << (ue % 3)) == 0)
          send_report(ue, beams[$urandom_range(beams.size() - 1)], $urandom_range(3), $urandom_range(3),
                      $urandom_range(15, 1));
      send_report(5, beams[0], 2, 1, 9);
      send_report(5, beams[1], 1, 0, 12, 1'b1);
      settle_reports();
      read_register(ADDR_STATUS, value);
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
      send_command(4, ue_list('{24, epoch, 25, 5}));
      settle_commands();
    end

    // closing beats while sets are fetched back to back
    for (int k = 0; k < 16; k++)
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
    for (int epoch = 0; epoch < 4; epoch++) begin
      core_tick($urandom_range(400, 50));
      for (int ue = 0; ue < 8; ue++)
        send_report($urandom_range(23), beams[$urandom_range(beams.size() - 1)], $urandom_range(3), 0,
                    $urandom_range(15), ue == 7);
    end
    settle_commands();
    settle_reports();

    // rpt_tlast ignored without SWAP_ON_TLAST
    write_register(ADDR_CTRL, 32'h1);
    for (int ue = 0; ue < 8; ue++)
      send_report(ue, beams[0], 0, 0, 15, ue == 7);
    while (board.report_queue.size() > 0 || rpt_tvalid)
      core_tick();
    core_tick(4);
    if (!rpt_tready)
      fail("rpt_tready low after rpt_tlast with SWAP_ON_TLAST clear");
    send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
    settle_commands();
    write_register(ADDR_CTRL, 32'h3);
    send_report(8, beams[2], 1, 1, 3, 1'b1);
    settle_reports();
    send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
    settle_commands();
    read_register(ADDR_STATUS, value);
  endtask

  // 8. MALFORMED COMMANDS
  task automatic test_malformed();
    int beams [$] = '{6, 12, 18, 24};
    ue_list_t ue;
    bit [127:0] beat;
    int bad_counts [4];
    cycle_limit = 100000;
    start_run();
    load_standard(beams);
    report_population(0, 31, beams);
    bad_counts = '{3, board.candidates_max + 1, 0, 31};

    for (int round = 0; round < 3; round++) begin
      command_gap = round * 30;

      // one-beat command A, then B and C
      ue = random_ues(board.candidates_max, 0, 31);
      board.command_queue.push_back({1'b1, gre_model::command_beat0(board.next_tag, 5'(board.candidates_max), ue)});
      board.next_tag++;
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
      send_command(5, random_ues(5, 0, 31));

      // missing cmd_last on the second beat, surplus beats up to cmd_last discarded
      ue = random_ues(board.candidates_max, 0, 31);
      board.command_queue.push_back({1'b0, gre_model::command_beat0(board.next_tag, 5'(board.candidates_max), ue)});
      board.command_queue.push_back({1'b0, gre_model::command_beat1(ue)});
      for (int k = 0; k < round; k++)
        board.command_queue.push_back({1'b0, gre_model::command_beat0(8'($urandom), 5'd4, ue)});
      board.command_queue.push_back({1'b1, gre_model::command_beat0(8'($urandom), 5'd4, ue)});
      board.next_tag++;
      send_command(4, random_ues(4, 0, 31));

      // counts out of range, and the limits that are in range
      foreach (bad_counts[k])
        send_command(bad_counts[k], random_ues(16, 0, 31, 1'b0));
      send_command(4, random_ues(4, 0, 31));
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 3, 1'b0));
      settle_commands();
    end
    command_gap = 0;

    // no command while ENABLE is 0; a running set completes
    send_command(board.candidates_max, random_ues(board.candidates_max, 0, 31));
    while (cmd_valid || board.command_queue.size() > 0)
      core_tick();
    write_register(ADDR_CTRL, 32'h2);
    send_command(4, random_ues(4, 0, 31));
    core_tick(1500);
    if (board.command_queue.size() != 1 || !cmd_valid || board.cmd_fire_edge >= core_cycle - 1490)
      fail("command accepted while CTRL.ENABLE is 0");
    if (board.expected_commands.size() != 0)
      fail("set running when ENABLE fell did not complete");
    write_register(ADDR_CTRL, 32'h3);
    settle_commands();
    read_all_registers();
  endtask

  // 9. LONG BACK-PRESSURE ON RESULTS
  task automatic test_backpressure();
    int beams [$] = '{1, 2, 4, 8, 16, 32, 64, 128};
    cycle_limit = 150000;
    start_run();
    load_standard(beams);
    report_population(0, 63, beams);

    board.max_outstanding = 3;
    result_hold_low = 1'b1;
    for (int k = 0; k < 8; k++)
      send_command(board.candidates_max, random_ues(board.candidates_max, 0, 63));
    core_tick(3000);
    if (board.commands_accepted - board.reply_done_edges.size() != 3)
      fail($sformatf("%0d commands taken while results are held back, expected 3",
                     board.commands_accepted - board.reply_done_edges.size()));
    result_hold_low = 1'b0;
    settle_commands();

    for (int k = 0; k < 24; k++)
      send_command($urandom_range(board.candidates_max, 4), random_ues(board.candidates_max, 0, 63));
    fork
      settle_commands();
      for (int burst = 0; burst < 12 && (board.expected_commands.size() > 0 || board.command_queue.size() > 0); burst++) begin
        result_ready = $urandom_range(100, 10);
        core_tick($urandom_range(400, 100));
        result_hold_low = 1'b1;
        core_tick($urandom_range(500, 100));
        result_hold_low = 1'b0;
      end
    join
    settle_commands();
    result_hold_low = 1'b0;
    result_ready = 100;
  endtask

  // 10. RANDOM TRAFFIC
  task automatic test_random();
    int beams [$] = '{0, 5, 17, 33, 64, 99, 150, 211};
    int spare [$] = '{240, 241, 242};
    bit done = 1'b0;
    cycle_limit = 150000;
    start_run();
    load_standard(beams);
    load_random(spare, 100);
    report_population(0, 63, beams);
    result_ready = 70;
    report_gap = 60;
    command_gap = 40;
    response_delay = 3;

    fork
      begin
        for (int k = 0; k < 40; k++) begin
          int n = $urandom_range(board.candidates_max, 4);
          int shape = $urandom_range(19);
          ue_list_t ue = random_ues(board.candidates_max, 0, 70, $urandom_range(1));
          if (shape == 0) begin
            board.command_queue.push_back({1'b1, gre_model::command_beat0(board.next_tag, 5'(n), ue)});
            board.next_tag++;
          end else if (shape == 1) begin
            board.command_queue.push_back({1'b0, gre_model::command_beat0(board.next_tag, 5'(n), ue)});
            board.next_tag++;
            board.command_queue.push_back({1'b0, gre_model::command_beat1(ue)});
            board.command_queue.push_back({1'b1, gre_model::command_beat1(ue)});
          end else if (shape == 2)
            send_command($urandom_range(31), ue);
          else
            send_command(n, ue);
          while (board.command_queue.size() > 4)
            core_tick();
        end
        settle_commands();
        done = 1'b1;
      end
      while (!done) begin
        bit last = $urandom_range(29) == 0;
        send_report($urandom_range(70), beams[$urandom_range(beams.size() - 1)], $urandom_range(3),
                    $urandom_range(3), $urandom_range(15), last);
        while (board.report_queue.size() > 2)
          core_tick();
      end
      while (!done) begin
        bit [31:0] value;
        bit [1:0] response;
        bit completed;
        bit [15:0] address = 16'($urandom_range(35)) << 2;
        if ($urandom_range(3) == 0)
          address = address | 16'($urandom_range(3));
        axi_read(address, value, response, completed);
      end
      while (!done) begin
        bit [1:0] response;
        bit completed;
        int choice = $urandom_range(9);
        if (choice < 3)
          axi_write(ADDR_CB_DATA0 + 4*$urandom_range(6), $urandom, response, completed);
        else if (choice == 3)
          axi_write(ADDR_CB_DATA0 + 4*$urandom_range(7), $urandom, response, completed, 4'($urandom_range(14)));
        else if (choice == 4)
          axi_write(16'($urandom_range(3)) << 2 | ADDR_STATUS, $urandom, response, completed);
        else if (choice == 5)
          axi_write(16'h100 + 16'($urandom_range(255)), $urandom, response, completed);
        else if (choice == 6)
          axi_write(ADDR_CTRL, 32'h3, response, completed);
        else if (choice == 7) begin
          int cqi = $urandom_range(15);
          axi_write(ADDR_SINR0 + 4*cqi, board.register_value[ADDR_SINR0 + 4*cqi], response, completed);
        end else begin
          beam_t beam = random_beam(100);
          int index = spare[$urandom_range(2)];
          axi_write(ADDR_CB_INDEX, index, response, completed);
          for (int k = 0; k < 8; k++)
            axi_write(ADDR_CB_DATA0 + 4*k, beam[32*k +: 32], response, completed);
        end
        core_tick($urandom_range(20));
      end
    join
    report_gap = 0;
    command_gap = 0;
    settle_reports();
    settle_axi();
    send_command(board.candidates_max, random_ues(board.candidates_max, 0, 70));
    settle_commands();
  endtask

  // 11. BEAM REPLACED WHILE SETS RUN
  // Half of each set's candidates read the target beam, so a commit that lands
  // inside a fetch, or splits the two halves, shows in the scores.
  task automatic test_codebook_replace();
    int beams [$] = '{70, 71, 72, 73};
    int target = 70;
    bit done = 1'b0;
    cycle_limit = 120000;
    start_run();
    load_random(beams, 60);
    for (int ue = 0; ue < 24; ue++)
      send_report(ue, (ue < 8) ? target : beams[ue % 4], ue % 4, 0, $urandom_range(15, 8), ue == 23);
    settle_reports();

    fork
      begin
        for (int k = 0; k < 48; k++) begin
          ue_list_t ue = random_ues(board.candidates_max, 8, 23);
          for (int c = 0; c < board.candidates_max; c += 2)
            ue[c] = 8'($urandom_range(7));
          send_command(board.candidates_max, ue);
          while (board.command_queue.size() > 0 || cmd_valid || board.expected_commands.size() > 1)
            core_tick();
        end
        settle_commands();
        done = 1'b1;
      end
      while (!done) begin
        beam_t beam = random_beam(60);
        bit [1:0] response;
        bit completed;
        if (board.replies_checked % 2 == 0) begin
          axi_write(ADDR_CB_INDEX, target, response, completed);
          for (int k = 0; k < 8; k++)
            axi_write(ADDR_CB_DATA0 + 4*k, beam[32*k +: 32], response, completed);
          core_tick($urandom_range(60));
        end else begin
          axi_write(ADDR_CB_DATA0, beam[31:0], response, completed);
          axi_write(ADDR_CB_DATA7, beam[255:224], response, completed);
        end
      end
    join
  endtask

  // 12. WRITE ACCEPTANCE AROUND RESETS
  // Sends one command and fails unless the port takes it within the limit.
  task automatic expect_command_taken(output bit taken, input int limit = 400);
    longint start = core_cycle;
    taken = 1'b1;
    send_command(4, random_ues(4, 0, 31));
    while (board.command_queue.size() > 0 || cmd_valid) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("command not taken within %0d cycles of being offered", limit));
        taken = 1'b0;
        return;
      end
      core_tick();
    end
    settle_commands();
  endtask

  task automatic test_write_timing();
    int beams [$] = '{21, 42, 84, 168};
    int held_before;
    bit taken;
    cycle_limit = 150000;
    start_run();
    load_standard(beams);
    report_population(0, 31, beams);

    // Core-bound writes offered while a core reset closes the core or it
    // initializes, in every clk_core phase of the reopening and every clk_cfg
    // cycle of the offer. The commit restages beam 168 unchanged.
    held_before = board.latency_checks[1];
    for (int round = 0; round < 32; round++) begin
      int length = 8 + round % 4;
      int offer = 3 + round / 4 + ((round % 8 >= 4) ? 100 : 0);
      bit [15:0] address = (round % 3 == 0) ? ADDR_CTRL : (round % 3 == 1) ? ADDR_SINR0 + 4*(round % 16) : ADDR_CB_DATA7;
      bit [31:0] data = board.register_value[address];
      fork
        begin
          bit [1:0] response;
          bit completed;
          cfg_tick(offer);
          axi_write(address, data, response, completed);
          if (!completed || response != OKAY)
            fail($sformatf("write to 0x%03h held off by a core reset did not complete with OKAY", address));
        end
        begin
          core_tick();
          #(random_phase());
          pulse_reset(1'b1, 1'b0, length, 0);
        end
      join
      wait_both_open();
    end
    if (board.latency_checks[1] - held_before < 32 || board.held_after_open[0] == 0 || board.held_after_open[1] == 0)
      fail($sformatf("testbench: %0d held-off writes checked (%0d/%0d one/two cycles after the open), expected 32 of both kinds",
                     board.latency_checks[1] - held_before, board.held_after_open[0], board.held_after_open[1]));
    report_population(0, 31, beams);
    expect_command_taken(taken);
    if (!taken)
      return;

    // A CTRL write of 0 whose acceptance falls in the cycle that a control
    // reset closes the port. The valids stay high one edge past the close.
    // Nothing is taken, so commands must still be accepted afterwards.
    valids_together = 1'b1;
    write_linger = 1;
    for (int round = 0; round < 8; round++) begin
      bit [31:0] value;
      fork
        begin
          bit [1:0] response;
          bit completed;
          axi_write(ADDR_CTRL, 32'h0, response, completed);
          if (completed)
            fail("CTRL write taken although a control reset closed the port in its accept cycle");
        end
        begin
          // asserted before the clk_cfg edge that first sees the valids
          wait (cfg_awvalid && cfg_wvalid);
          #(period * (10 + $urandom_range(150)) / 100.0);
          pulse_reset(1'b0, 1'b1, 0, 8 + 2*(round % 4));
        end
      join
      wait_both_open();
      read_register(ADDR_CTRL, value);
      expect_command_taken(taken);
      if (!taken)
        return;
    end
    valids_together = 1'b0;
    write_linger = 0;
    read_all_registers();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "correlation": test_correlation();
      "range": test_range();
      "cfg_reset": test_cfg_reset();
      "reset_phases": test_reset_phases();
      "reset_length": test_reset_length();
      "epochs": test_epochs();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "random": test_random();
      "codebook_replace": test_codebook_replace();
      "write_timing": test_write_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
