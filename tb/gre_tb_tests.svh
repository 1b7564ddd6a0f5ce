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

  // CORRELATION LIMIT SET-UPS
  int orthogonal_beams [$] = '{0, 4, 8, 12, 64, 68, 72, 76, 128, 132, 136, 140, 192, 196, 200, 204};
  beam_t full_scale_beam = {16{16'h7F7F}};

  // Bits above the field carry noise, which the register must drop.
  task automatic set_limit(bit [12:0] limit);
    write_register(ADDR_CORR_LIMIT, {19'($urandom), limit});
  endtask

  // Squared correlation of two UEs as a set started now would see it.
  function automatic bit [12:0] ue_corr(int first, int second);
    entry_t entry_a = board.fill_table[first];
    entry_t entry_c = board.fill_table[second];
    beam_t beam_a = '0;
    beam_t beam_c = '0;
    if (gre_model::entry_valid(entry_a))
      beam_a = board.loaded_beams[gre_model::entry_i1(entry_a)];
    if (gre_model::entry_valid(entry_c))
      beam_c = board.loaded_beams[gre_model::entry_i1(entry_c)];
    return gre_model::correlation(beam_a, gre_model::entry_i2(entry_a), beam_c, gre_model::entry_i2(entry_c));
  endfunction

  // Score of a group in a reply, or -1 if the reply does not list it.
  function automatic int group_score(reply_t reply, int index);
    for (int p = 0; p < 8; p++)
      if (reply[p][25:16] == index)
        return reply[p][15:0];
    return -1;
  endfunction

  function automatic reply_t limit_model(int n, ue_list_t ue, bit [12:0] limit);
    return board.model_reply(n, ue, board.settled_settings().sinr, limit);
  endfunction

  function automatic void expect_reply(int n, ue_list_t ue, bit [12:0] limit);
    reply_t expected = limit_model(n, ue, limit);
    for (int p = 0; p < 8; p++)
      if (board.reply_beats[p][55:0] != expected[p][55:0])
        fail($sformatf("at limit %0d beat %0d is %s, expected %s", limit, p, gre_model::beat_text(board.reply_beats[p]),
                       gre_model::beat_text(expected[p])));
  endfunction

  // Runs one set at the limit that the core holds. The other limit must give
  // another reply, so that the set shows which one was used.
  task automatic limit_set(int n, ue_list_t ue, bit [12:0] limit, bit [12:0] other);
    if (other != limit && bench_tools::replies_equal(limit_model(n, ue, limit), limit_model(n, ue, other)))
      fail($sformatf("testbench: limits %0d and %0d give the same reply", limit, other));
    send_command(n, ue);
    settle_commands();
    expect_reply(n, ue, limit);
  endtask

  // A random set whose reply differs between the two limits.
  function automatic ue_list_t distinguishing_set(int n, int first_ue, int last_ue, bit distinct, bit [12:0] limit,
                                                  bit [12:0] other);
    ue_list_t ue;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ue = random_ues(n, first_ue, last_ue, distinct);
      if (!bench_tools::replies_equal(limit_model(n, ue, limit), limit_model(n, ue, other)))
        return ue;
    end
    fail($sformatf("testbench: no set of UEs %0d to %0d tells limits %0d and %0d apart", first_ue, last_ue, limit, other));
    return ue;
  endfunction

  // The group keeps its score at the pass limit and scores 0 at the cut limit. A
  // design that cut it at the pass limit, or kept it at the cut limit, would list
  // it with another score.
  task automatic limit_case(int n, ue_list_t ue, int group, bit [12:0] pass_limit, bit [12:0] cut_limit);
    reply_t cut_reply = limit_model(n, ue, cut_limit);
    int open_score = group_score(limit_model(n, ue, pass_limit), group);
    if (open_score <= 0 || group_score(cut_reply, group) > 0 || open_score <= cut_reply[7][15:0])
      fail($sformatf("testbench: group %0d of UEs %0d,%0d,%0d,%0d does not show limits %0d and %0d",
                     group, ue[0], ue[1], ue[2], ue[3], pass_limit, cut_limit));
    set_limit(pass_limit);
    limit_set(n, ue, pass_limit, cut_limit);
    if (group_score(board.reply_beats, group) != open_score)
      fail($sformatf("group %0d scores %0d at limit %0d, expected %0d", group, group_score(board.reply_beats, group),
                     pass_limit, open_score));
    set_limit(cut_limit);
    limit_set(n, ue, cut_limit, pass_limit);
    if (group_score(board.reply_beats, group) > 0)
      fail($sformatf("group %0d scores %0d at limit %0d, expected 0", group, group_score(board.reply_beats, group),
                     cut_limit));
  endtask

  // 13. CORRELATION LIMIT AT ITS RESET VALUE
  // UEs 0 and 1 share the full-scale beam and correlate at 8191, the largest corr.
  // UE 2 is orthogonal to both, so triple (0,1,2) scores UE 2's rate while the
  // limit is 8191 and 0 below it.
  task automatic test_limit_reset();
    int beams [$] = '{4, 8, 1, 17, 33};
    ue_list_t corner = ue_list('{0, 1, 2, 3});
    bit [31:0] value;
    cycle_limit = 60000;
    start_run();
    read_register(ADDR_CORR_LIMIT, value);
    if (value != 32'h0000_1FFF)
      fail($sformatf("CORR_LIMIT reads 0x%08h after reset, expected 0x00001fff", value));
    load_standard(beams);
    load_beam(250, full_scale_beam);
    load_random('{251, 252}, 127);
    beams.push_back(250);
    beams.push_back(251);
    beams.push_back(252);

    send_report(0, 250, 0, 0, 2);
    send_report(1, 250, 0, 1, 3);
    send_report(2, 4, 1, 2, 15);
    send_report(3, 8, 2, 3, 1);
    for (int ue = 4; ue < 40; ue++)
      send_report(ue, beams[$urandom_range(beams.size() - 1)], $urandom_range(3), $urandom_range(3),
                  $urandom_range(15, 1), ue == 39);
    settle_reports();
    if (ue_corr(0, 1) != 13'd8191 || ue_corr(0, 2) != 0 || ue_corr(1, 2) != 0)
      fail("testbench: UEs 0, 1 and 2 do not correlate at 8191, 0 and 0");

    limit_set(4, corner, 13'h1FFF, 13'd8190);
    if (group_score(board.reply_beats, 3) != gre_model::member_rate(SINR_DEFAULT[15], 13'd4096))
      fail($sformatf("triple (0,1,2) with a pair at corr 8191 scores %0d at the reset value, expected %0d",
                     group_score(board.reply_beats, 3), gre_model::member_rate(SINR_DEFAULT[15], 13'd4096)));

    // random sets at the reset value
    for (int k = 0; k < 10; k++) begin
      int n = $urandom_range(board.candidates_max, 4);
      send_command(n, random_ues(n, 0, 39, $urandom_range(1)));
    end
    settle_commands();

    // reset value with all bits set
    write_register(ADDR_CORR_LIMIT, 32'hFFFF_FFFF);
    read_register(ADDR_CORR_LIMIT, value);
    if (value != 32'h0000_1FFF)
      fail($sformatf("CORR_LIMIT reads 0x%08h after a write of 0xffffffff, expected 0x00001fff", value));
    limit_set(4, corner, 13'h1FFF, 13'd8190);

    // A control reset returns the register to 0x1FFF while the core keeps 8190
    // until the next settings write copies the group.
    set_limit(13'd8190);
    limit_set(4, corner, 13'd8190, 13'h1FFF);
    core_tick();
    #(random_phase());
    pulse_reset(1'b0, 1'b1, 0, 8);
    wait_both_open();
    read_register(ADDR_CORR_LIMIT, value);
    if (value != 32'h0000_1FFF)
      fail($sformatf("CORR_LIMIT reads 0x%08h after a control reset, expected 0x00001fff", value));
    limit_set(4, corner, 13'd8190, 13'h1FFF);
    set_sinr(15, SINR_DEFAULT[15]);
    limit_set(4, corner, 13'h1FFF, 13'd8190);
    read_all_registers();
  endtask

  // 14. LIMIT 0
  // Every listed group with a nonzero score must have all its pairs at corr 0.
  function automatic void check_zero_limit();
    for (int p = 0; p < 8; p++) begin
      result_beat_t beat = board.reply_beats[p];
      int members [$];
      members.push_back(beat[39:32]);
      members.push_back(beat[47:40]);
      if (beat[26])
        members.push_back(beat[55:48]);
      foreach (members[a])
        foreach (members[c])
          if (a < c && beat[15:0] != 0 && ue_corr(members[a], members[c]) != 0)
            fail($sformatf("group %0d scores %0d at limit 0 with UEs %0d and %0d at corr %0d", beat[25:16], beat[15:0],
                           members[a], members[c], ue_corr(members[a], members[c])));
    end
  endfunction

  task automatic test_limit_zero();
    int near [$] = '{1, 2, 16, 17};
    int randoms [$] = '{240, 241, 242, 243};
    int beams [$];
    ue_list_t ue;
    bit [31:0] value;
    cycle_limit = 80000;
    start_run();
    load_standard(orthogonal_beams);
    load_standard(near);
    load_random(randoms, 50);
    beams = {orthogonal_beams, near, randoms};
    set_limit(13'd0);
    read_register(ADDR_CORR_LIMIT, value);
    if (value != 0)
      fail($sformatf("CORR_LIMIT reads 0x%08h after a write of 0", value));

    // UEs 0 to 14 on orthogonal beams, 16 and 17 on beam 0 two co-phase steps
    // apart, 15 on the neighbour beam 1 at the co-phase of 16, 48 never reported
    for (int u = 0; u < 15; u++)
      send_report(u, orthogonal_beams[u + 1], $urandom_range(3), $urandom_range(3), $urandom_range(15, 1));
    send_report(15, 1, 0, 0, 12);
    send_report(16, 0, 0, 0, 15);
    send_report(17, 0, 2, 0, 14);
    for (int u = 18; u < 48; u++)
      send_report(u, beams[$urandom_range(beams.size() - 1)], $urandom_range(3), $urandom_range(3),
                  $urandom_range(15, 1), u == 47);
    settle_reports();
    if (ue_corr(16, 17) != 0 || ue_corr(15, 16) == 0)
      fail("testbench: UEs 15, 16 and 17 do not correlate as planned");

    // orthogonal set, nothing cut
    ue = random_ues(12, 0, 14);
    if (!bench_tools::replies_equal(limit_model(12, ue, 13'd0), limit_model(12, ue, 13'h1FFF)))
      fail("testbench: UEs 0 to 14 correlate");
    limit_set(12, ue, 13'd0, 13'd0);
    check_zero_limit();

    // beam 0 pair passes, beam 1 cut
    limit_set(4, ue_list('{16, 17, 15, 0}), 13'd0, 13'h1FFF);
    check_zero_limit();
    limit_set(5, ue_list('{15, 16, 48, 17, 3}), 13'd0, 13'h1FFF);
    check_zero_limit();

    for (int k = 0; k < 12; k++) begin
      int n = $urandom_range(board.candidates_max, 4);
      limit_set(n, distinguishing_set(n, 0, 48, 1'b1, 13'd0, 13'h1FFF), 13'd0, 13'h1FFF);
      check_zero_limit();
    end
    read_all_registers();
  endtask

  // 15. LIMIT EQUAL TO AND ONE BELOW A PAIR CORRELATION
  // The pair is candidates 0 and 1. Pair (0,1) shows the limit while its own score
  // is not 0; at corr 4096 and above, triple (0,1,2) with an orthogonal third
  // member shows it.
  task automatic test_limit_edge();
    int randoms [$] = '{240, 241, 242, 243, 244, 245};
    int found = 0;
    cycle_limit = 80000;
    start_run();
    load_standard('{0, 1, 4});
    load_beam(250, full_scale_beam);
    load_random(randoms, 60);

    // UEs 0, 1 and 2 on beam 0 at co-phase 0, 1 and 0, 3 on the orthogonal beam 4,
    // 4 and 5 on the full-scale beam, 6 on beam 1, 7 never reported
    send_report(0, 0, 0, 0, 15);
    send_report(1, 0, 1, 0, 13);
    send_report(2, 0, 0, 0, 11);
    send_report(3, 4, 0, 0, 14);
    send_report(4, 250, 0, 0, 9);
    send_report(5, 250, 0, 0, 10);
    send_report(6, 1, 0, 0, 12);
    for (int u = 8; u < 32; u++)
      send_report(u, randoms[$urandom_range(randoms.size() - 1)], $urandom_range(3), 0, $urandom_range(15, 8), u == 31);
    settle_reports();
    if (ue_corr(0, 1) != 13'd2048 || ue_corr(0, 2) != 13'd4096 || ue_corr(4, 5) != 13'd8191 || ue_corr(0, 6) == 0)
      fail("testbench: UEs 0 to 6 do not correlate as planned");

    limit_case(4, ue_list('{0, 1, 3, 7}), 0, 13'd2048, 13'd2047);
    limit_case(4, ue_list('{0, 2, 3, 7}), 3, 13'd4096, 13'd4095);
    limit_case(4, ue_list('{4, 5, 3, 7}), 3, 13'd8191, 13'd8190);
    limit_case(4, ue_list('{0, 6, 3, 7}), 0, ue_corr(0, 6), ue_corr(0, 6) - 13'd1);

    // pairs on random beams
    for (int attempt = 0; attempt < 200 && found < 6; attempt++) begin
      ue_list_t ue = random_ues(4, 8, 31);
      bit [12:0] corr = ue_corr(ue[0], ue[1]);
      reply_t cut_reply;
      int open_score;
      ue[2] = 8'd7;
      if (corr == 0 || corr >= 13'd4096)
        continue;
      cut_reply = limit_model(4, ue, corr - 13'd1);
      open_score = group_score(limit_model(4, ue, corr), 0);
      if (open_score <= cut_reply[7][15:0])
        continue;
      limit_case(4, ue, 0, corr, corr - 13'd1);
      found++;
    end
    if (found < 6)
      fail($sformatf("testbench: %0d random pairs found that show the limit, expected 6", found));
    read_all_registers();
  endtask

  // 16. A TRIPLE CUT BY ONE OF ITS PAIRS
  // Triple (0,1,2) has one pair above the cut limit and two at or below it, and
  // the three orders put that pair at (0,1), (0,2) and (1,2). UE 3 has no report.
  task automatic triple_orders(int high_a, int high_c, int third, bit [12:0] pass_limit, bit [12:0] cut_limit);
    limit_case(4, ue_list('{high_a, high_c, third, 3}), 3, pass_limit, cut_limit);
    limit_case(4, ue_list('{high_a, third, high_c, 3}), 3, pass_limit, cut_limit);
    limit_case(4, ue_list('{third, high_a, high_c, 3}), 3, pass_limit, cut_limit);
  endtask

  task automatic test_limit_triple();
    int randoms [$] = '{240, 241, 242, 243, 244, 245};
    int found = 0;
    cycle_limit = 100000;
    start_run();
    load_standard('{0, 4});
    load_random(randoms, 60);

    // UEs 0 and 1 on beam 0 one co-phase step apart, 2 on the orthogonal beam 4
    send_report(0, 0, 0, 0, 15);
    send_report(1, 0, 1, 0, 13);
    send_report(2, 4, 0, 0, 11);
    for (int u = 8; u < 32; u++)
      send_report(u, randoms[$urandom_range(randoms.size() - 1)], $urandom_range(3), 0, $urandom_range(15, 8), u == 31);
    settle_reports();
    if (ue_corr(0, 1) != 13'd2048 || ue_corr(0, 2) != 0 || ue_corr(1, 2) != 0)
      fail("testbench: UEs 0, 1 and 2 do not correlate at 2048, 0 and 0");
    triple_orders(0, 1, 2, 13'd2048, 13'd2047);
    triple_orders(0, 1, 2, 13'd2048, 13'd0);

    // random triples, middle corr as the limit
    for (int attempt = 0; attempt < 200 && found < 3; attempt++) begin
      ue_list_t pick = random_ues(3, 8, 31);
      bit [12:0] corr [3];
      int order [3] = '{0, 1, 2};
      bit usable = 1'b1;
      corr[0] = ue_corr(pick[0], pick[1]);
      corr[1] = ue_corr(pick[0], pick[2]);
      corr[2] = ue_corr(pick[1], pick[2]);
      order.sort() with (corr[item]);
      if (corr[order[1]] == corr[order[2]])
        continue;
      // high pair and third member
      begin
        int high_a = (order[2] == 2) ? pick[1] : pick[0];
        int high_c = (order[2] == 0) ? pick[1] : pick[2];
        int third = (order[2] == 0) ? pick[2] : (order[2] == 1) ? pick[1] : pick[0];
        ue_list_t orders [3];
        orders[0] = ue_list('{high_a, high_c, third, 3});
        orders[1] = ue_list('{high_a, third, high_c, 3});
        orders[2] = ue_list('{third, high_a, high_c, 3});
        foreach (orders[k]) begin
          reply_t cut_reply = limit_model(4, orders[k], corr[order[1]]);
          if (group_score(limit_model(4, orders[k], corr[order[2]]), 3) <= cut_reply[7][15:0])
            usable = 1'b0;
        end
        if (!usable)
          continue;
        triple_orders(high_a, high_c, third, corr[order[2]], corr[order[1]]);
        found++;
      end
    end
    if (found < 3)
      fail($sformatf("testbench: %0d random triples found that show the limit, expected 3", found));
    read_all_registers();
  endtask

  // 17. A UE TWICE IN A SET
  // UE 0 correlates with itself at 4096, UE 1 is orthogonal to it, UE 2 sits on a
  // random beam and UE 3 has no report, so it correlates at 0 even with itself.
  task automatic test_limit_repeat();
    int randoms [$] = '{240, 241, 242, 243};
    int found = 0;
    bit [12:0] self_corr;
    cycle_limit = 100000;
    start_run();
    load_standard('{0, 4});
    load_random(randoms, 60);
    send_report(0, 0, 0, 0, 15);
    send_report(1, 4, 2, 0, 12);
    send_report(2, 240, 1, 0, 14);
    for (int u = 8; u < 24; u++)
      send_report(u, randoms[$urandom_range(randoms.size() - 1)], $urandom_range(3), 0, $urandom_range(15, 6), u == 23);
    settle_reports();
    self_corr = ue_corr(2, 2);
    if (ue_corr(0, 0) != 13'd4096 || ue_corr(0, 1) != 0 || ue_corr(3, 3) != 0 || self_corr == 0 || self_corr >= 13'd4096)
      fail("testbench: UEs 0 to 3 do not correlate as planned");

    // repeat at each pair of the triple
    limit_case(4, ue_list('{0, 0, 1, 3}), 3, 13'd4096, 13'd4095);
    limit_case(4, ue_list('{0, 1, 0, 3}), 3, 13'd4096, 13'd4095);
    limit_case(4, ue_list('{1, 0, 0, 3}), 3, 13'd4096, 13'd4095);
    limit_case(4, ue_list('{2, 2, 3, 1}), 0, self_corr, self_corr - 13'd1);

    // UE 3 three times passes limit 0
    set_limit(13'd0);
    limit_set(4, ue_list('{3, 3, 1, 3}), 13'd0, 13'd0);
    if (group_score(board.reply_beats, 3) != gre_model::member_rate(SINR_DEFAULT[12], 13'd4096))
      fail($sformatf("triple of UE 3 twice and UE 1 scores %0d at limit 0, expected %0d", group_score(board.reply_beats, 3),
                     gre_model::member_rate(SINR_DEFAULT[12], 13'd4096)));

    // random sets with repeats
    for (int attempt = 0; attempt < 200 && found < 6; attempt++) begin
      int n = $urandom_range(board.candidates_max, 4);
      ue_list_t ue = random_ues(n, 8, 23, 1'b0);
      int first = $urandom_range(n - 1);
      int repeat_at = -1;
      bit [12:0] corr;
      for (int k = 0; k < n; k++)
        if (k != first && ue[k] == ue[first])
          repeat_at = k;
      if (repeat_at < 0)
        continue;
      corr = ue_corr(ue[first], ue[first]);
      if (corr == 0 || bench_tools::replies_equal(limit_model(n, ue, corr), limit_model(n, ue, corr - 13'd1)))
        continue;
      set_limit(corr);
      limit_set(n, ue, corr, corr - 13'd1);
      set_limit(corr - 13'd1);
      limit_set(n, ue, corr - 13'd1, corr);
      found++;
    end
    if (found < 6)
      fail($sformatf("testbench: %0d random sets with a repeated UE found that show the limit, expected 6", found));
    read_all_registers();
  endtask

  // 18. LIMIT CHANGED BETWEEN SETS
  // A random set and a limit under which its reply differs from the one at the
  // previous limit. Kinds: 0 limit 0, 1 the reset value, 2 the corr of a pair in
  // the set, 3 one below it, 4 any value.
  function automatic bit [12:0] changed_limit(int n, int kind, bit [12:0] previous, output ue_list_t ue);
    for (int attempt = 0; attempt < 100; attempt++) begin
      bit [12:0] limit = 13'($urandom);
      int a = $urandom_range(n - 1);
      int c = $urandom_range(n - 1);
      ue = random_ues(n, 0, 47, $urandom_range(1));
      if (kind == 0)
        limit = 13'd0;
      else if (kind == 1)
        limit = 13'h1FFF;
      else if (kind == 2)
        limit = ue_corr(ue[a], ue[c]);
      else if (kind == 3)
        limit = ue_corr(ue[a], ue[c]) - 13'd1;
      if (!bench_tools::replies_equal(limit_model(n, ue, limit), limit_model(n, ue, previous)))
        return limit;
    end
    fail($sformatf("testbench: no set shows a change from limit %0d", previous));
    return previous;
  endfunction

  task automatic test_limit_change();
    int beams [$] = '{0, 1, 2, 4, 5, 16, 17, 33, 64};
    bit [12:0] previous = 13'h1FFF;
    bit [31:0] value;
    cycle_limit = 120000;
    start_run();
    load_standard(beams);
    load_random(random_set, 60);
    beams = {beams, random_set};
    report_population(0, 47, beams);

    for (int round = 0; round < 20; round++) begin
      int n = $urandom_range(board.candidates_max, 4);
      ue_list_t ue;
      bit [12:0] limit;
      if (round % 4 == 3)
        set_sinr($urandom_range(15, 1), 16'($urandom_range(16'hFFFF, 16'h0100)));
      limit = changed_limit(n, round % 5, previous, ue);
      set_limit(limit);
      if (round % 4 == 1)
        write_register(ADDR_CTRL, 32'h3);
      limit_set(n, ue, limit, previous);
      previous = limit;
    end

    // Writes while sets run back to back. A set accepted before the write's
    // response may use either limit, but one for all its groups.
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        int n = $urandom_range(board.candidates_max, 4);
        send_command(n, random_ues(n, 0, 47));
      end
      core_tick($urandom_range(1200, 20));
      set_limit(13'($urandom_range(4096)));
      settle_commands();
    end
    read_register(ADDR_CORR_LIMIT, value);
    read_all_registers();
  endtask

  // 19. LIMIT WRITTEN WHILE A SET IS EVALUATED
  // Candidates 0 to 9 sit on orthogonal beams, 10 and 11 on beam 0 one co-phase
  // step apart (corr 2048). Only groups that hold both 10 and 11 depend on the
  // limit, and all of them are in column 11, which the evaluator reaches about
  // 290 cycles into the set. The write lands before that, and the set must still
  // show the old limit for those groups.
  task automatic test_limit_midset();
    ue_list_t ue = ue_list('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11});
    bit [12:0] limits [4] = '{13'h1FFF, 13'd2047, 13'd2048, 13'd0};
    int crowded [$] = '{0, 1, 4, 5};
    cycle_limit = 60000;
    start_run();
    load_standard(orthogonal_beams);
    load_standard('{1, 5});
    for (int u = 0; u < 10; u++)
      send_report(u, orthogonal_beams[u + 1], $urandom_range(3), 0, $urandom_range(6, 1));
    send_report(10, 0, 0, 0, 15);
    send_report(11, 0, 1, 0, 14);
    for (int u = 12; u < 48; u++)
      send_report(u, crowded[$urandom_range(3)], $urandom_range(3), 0, $urandom_range(15, 1), u == 47);
    settle_reports();
    for (int a = 0; a < 12; a++)
      for (int c = a + 1; c < 12; c++)
        if (ue_corr(a, c) != ((a == 10 && c == 11) ? 13'd2048 : 13'd0))
          fail($sformatf("testbench: UEs %0d and %0d correlate at %0d", a, c, ue_corr(a, c)));

    for (int round = 0; round < 12; round++) begin
      bit [12:0] old_limit = limits[round % 4];
      bit [12:0] new_limit = limits[(round + 1) % 4];
      ue_list_t set_ue = ue;
      int checked = board.replies_checked;
      longint accepted;
      longint write_done;
      if (board.settled_settings().corr_limit != old_limit)
        fail("testbench: the core does not hold the old limit");

      // random sets in the last rounds
      if (round >= 8)
        set_ue = distinguishing_set(12, 12, 47, 1'b1, old_limit, new_limit);
      else if (bench_tools::replies_equal(limit_model(12, ue, old_limit), limit_model(12, ue, new_limit)))
        fail($sformatf("testbench: limits %0d and %0d give the same reply", old_limit, new_limit));

      send_command(12, set_ue);
      while (board.expected_commands.size() == 0)
        core_tick();
      accepted = board.cmd_fire_edge;
      core_tick($urandom_range(200, 120));
      set_limit(new_limit);
      write_done = board.b_fire_edge;
      send_command(12, set_ue);

      while (board.replies_checked == checked)
        core_tick();
      $display("round %0d: limit %0d to %0d written %0d cycles after the command, first result beat after %0d",
               round, old_limit, new_limit, write_done - accepted, board.reply_start_edge - accepted);
      if (write_done >= board.reply_start_edge)
        fail("testbench: the write ended after the reply started");
      if (board.limit_choices != 1)
        fail("testbench: the write came too early to bind the set to the old limit");
      expect_reply(12, set_ue, old_limit);

      while (board.replies_checked == checked + 1)
        core_tick();
      if (board.limit_choices != 1)
        fail("testbench: the next set was free to use either limit");
      expect_reply(12, set_ue, new_limit);
      settle_commands();
    end
  endtask

  // 20. CORR_LIMIT ACCESS, STROBES AND WRITES CUT BY A CORE RESET
  // UEs 0 and 1 correlate at 2048 and UE 2 is orthogonal to both, so every limit
  // below 2048 shows in the set.
  task automatic limit_reports();
    send_report(0, 0, 0, 0, 15);
    send_report(1, 0, 1, 0, 13);
    send_report(2, 4, 0, 0, 11, 1'b1);
    settle_reports();
  endtask

  task automatic test_limit_access();
    ue_list_t ue = ue_list('{0, 1, 2, 3});
    bit [31:0] patterns [6] = '{32'h0000_0000, 32'h0000_1FFF, 32'hFFFF_E000, 32'hFFFF_FFFF, 32'h1234_5678, 32'hA5A5_0ACE};
    bit [31:0] value;
    bit [1:0] response;
    bit completed;
    longint start;
    longint span;
    int cut = 0;
    int after_reset = 0;
    cycle_limit = 150000;
    start_run();
    load_standard('{0, 4});
    limit_reports();

    // read back through the aliases
    foreach (patterns[k]) begin
      axi_write(ADDR_CORR_LIMIT + 16'(k % 4), patterns[k], response, completed);
      if (!completed || response != OKAY)
        fail($sformatf("CORR_LIMIT write of 0x%08h answered %0d", patterns[k], response));
      axi_read(ADDR_CORR_LIMIT + 16'((k + 1) % 4), value, response, completed);
      if (!completed || response != OKAY || value != (patterns[k] & 32'h0000_1FFF))
        fail($sformatf("CORR_LIMIT reads 0x%08h (response %0d) after a write of 0x%08h", value, response, patterns[k]));
    end

    // partial strobes
    set_limit(13'd2048);
    limit_set(4, ue, 13'd2048, 13'd2047);
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(ADDR_CORR_LIMIT, (strobe % 2 == 0) ? 32'h0 : $urandom, response, completed, 4'(strobe));
      if (!completed || response != SLVERR)
        fail($sformatf("CORR_LIMIT write with strobe %b answered %0d, expected SLVERR", 4'(strobe), response));
      read_register(ADDR_CORR_LIMIT, value);
      if (value != 32'd2048)
        fail($sformatf("CORR_LIMIT reads 0x%08h after a write with strobe %b, expected 0x00000800", value, 4'(strobe)));
      if (strobe % 5 == 4)
        limit_set(4, ue, 13'd2048, 13'd2047);
    end

    // A core reset in every cycle of the transfer. The register keeps the written
    // value whatever the response, and the core's copy returns to the reset value
    // unless the write reached the core after the reset.
    start = core_cycle;
    set_limit(13'd2048);
    span = core_cycle - start + 6;
    for (int offset = 0; offset < span; offset++) begin
      bit [12:0] written = 13'($urandom_range(2047));
      bit [12:0] core_limit;
      fork
        axi_write(ADDR_CORR_LIMIT, {19'd0, written}, response, completed);
        begin
          core_tick(offset);
          #(random_phase());
          pulse_reset(1'b1, 1'b0, 8 + $urandom_range(3), 0);
        end
      join
      wait_both_open();
      if (!completed)
        fail("CORR_LIMIT write not completed across a core reset");
      else if (response == SLVERR)
        cut++;
      read_register(ADDR_CORR_LIMIT, value);
      if (value != {19'd0, written})
        fail($sformatf("CORR_LIMIT reads 0x%08h after a write of %0d answered %0d across a core reset", value, written,
                       response));
      core_limit = board.settled_settings().corr_limit;
      if (core_limit == written)
        after_reset++;
      else if (core_limit != 13'h1FFF)
        fail("testbench: the core holds neither the reset value nor the written limit");
      limit_reports();
      limit_set(4, ue, core_limit, (core_limit == written) ? 13'h1FFF : written);

      // CTRL write copies the group
      write_register(ADDR_CTRL, 32'h3);
      limit_set(4, ue, written, 13'h1FFF);
    end
    $display("CORR_LIMIT writes across a core reset: %0d in all, %0d answered SLVERR, %0d reached the core after it",
             span, cut, after_reset);
    if (cut == 0)
      fail("testbench: no CORR_LIMIT write was cut by a core reset");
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
      "limit_reset": test_limit_reset();
      "limit_zero": test_limit_zero();
      "limit_edge": test_limit_edge();
      "limit_triple": test_limit_triple();
      "limit_repeat": test_limit_repeat();
      "limit_change": test_limit_change();
      "limit_midset": test_limit_midset();
      "limit_access": test_limit_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
