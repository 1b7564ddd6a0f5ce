package gre_tb_pkg;
  import gre_model_pkg::*;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID = 16'h000;
  localparam bit [15:0] ADDR_CTRL = 16'h004;
  localparam bit [15:0] ADDR_STATUS = 16'h008;
  localparam bit [15:0] ADDR_PARAM = 16'h00C;
  localparam bit [15:0] ADDR_CB_INDEX = 16'h010;
  localparam bit [15:0] ADDR_CORR_LIMIT = 16'h014;
  localparam bit [15:0] ADDR_CB_DATA0 = 16'h020;
  localparam bit [15:0] ADDR_CB_DATA7 = 16'h03C;
  localparam bit [15:0] ADDR_SINR0 = 16'h040;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  typedef enum int {REG_NONE, REG_READ_ONLY, REG_LOCAL, REG_SETTINGS, REG_COMMIT} register_kind_t;
  typedef enum int {PENDING, DONE, MAYBE} transfer_status_t;

  // MODEL RECORDS
  class table_version;
    entry_t entry [256];
  endclass

  class codebook_commit;
    int index;
    beam_t data;
    longint accept_edge;
    longint done_edge;
    transfer_status_t status;
  endclass

  class settings_version;
    bit [31:0] ctrl;
    bit [15:0] sinr [16];
    bit [12:0] corr_limit;
    longint accept_edge;
    longint done_edge;
    transfer_status_t status;
    bit discarded;
  endclass

  class command_record;
    bit [7:0] tag;
    int n;
    ue_list_t ue;
    bit malformed;
    longint accept_edge;
    int report_low;
  endclass

  // PORTS AT ONE EDGE
  typedef struct {
    bit rst_core_n;
    bit rst_cfg_n;
    bit rpt_tvalid;
    bit rpt_tready;
    bit [63:0] rpt_tdata;
    bit rpt_tlast;
    bit cmd_valid;
    bit cmd_ready;
    bit [127:0] cmd_data;
    bit cmd_last;
    bit res_tvalid;
    bit res_tready;
    bit [63:0] res_tdata;
    bit res_tlast;
    bit cfg_awvalid;
    bit cfg_awready;
    bit [15:0] cfg_awaddr;
    bit cfg_wvalid;
    bit cfg_wready;
    bit [31:0] cfg_wdata;
    bit [3:0] cfg_wstrb;
    bit cfg_bvalid;
    bit cfg_bready;
    bit [1:0] cfg_bresp;
    bit cfg_arvalid;
    bit cfg_arready;
    bit [15:0] cfg_araddr;
    bit cfg_rvalid;
    bit cfg_rready;
    bit [31:0] cfg_rdata;
    bit [1:0] cfg_rresp;
    bit cfg_edge;
    bit unknown_core;                  // a core handshake output is X or Z
    bit unknown_result;
    bit unknown_cfg;
  } port_sample_t;

  virtual class bench_tools;

    static function bit replies_equal(reply_t first, reply_t second);
      for (int p = 0; p < 8; p++)
        if (first[p] != second[p])
          return 1'b0;
      return 1'b1;
    endfunction

    static function bit int_listed(int list [$], int value);
      foreach (list[k])
        if (list[k] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    static function bit beam_listed(beam_t list [$], beam_t value);
      foreach (list[k])
        if (list[k] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    static function beam_t random_beam(int amplitude);
      beam_t beam;
      for (int e = 0; e < 32; e++)
        beam[8*e +: 8] = 8'($urandom_range(2*amplitude) - amplitude);
      return beam;
    endfunction

    static function ue_list_t random_ues(int n, int first_ue, int last_ue, bit distinct);
      ue_list_t ue;
      int picked [$];
      for (int k = 0; k < 16; k++) begin
        int candidate;
        do
          candidate = $urandom_range(last_ue, first_ue);
        while (distinct && k < n && int_listed(picked, candidate) && picked.size() < last_ue - first_ue + 1);
        picked.push_back(candidate);
        ue[k] = 8'(candidate);
      end
      return ue;
    endfunction

    static function ue_list_t ue_list(int list [$]);
      ue_list_t ue;
      foreach (ue[k])
        ue[k] = (k < list.size()) ? 8'(list[k]) : 8'd0;
      return ue;
    endfunction

    // Reserved bits and unused candidate fields carry noise, which must be ignored.
    static function void command_beats(bit [7:0] tag, int n, ue_list_t ue, bit noise, output bit [127:0] first,
                                       output bit [127:0] second);
      first = gre_model::command_beat0(tag, 5'(n), ue);
      second = gre_model::command_beat1(ue);
      if (noise) begin
        first[15:13] = 3'($urandom);
        for (int k = n; k < 14; k++)
          first[16+8*k +: 8] = 8'($urandom);
        second[127:16] = {$urandom, $urandom, $urandom, 16'($urandom)};
        if (n <= 14)
          second[15:0] = 16'($urandom);
      end
    endfunction

  endclass

  class scoreboard;

    // RUN STATE
    string test_name;
    int candidates_max = 0;            // N, taken from PARAM at the start of a run
    int errors = 0;
    int replies_checked = 0;
    longint cycle = 0;
    port_sample_t port;

    // COUNTS FOR THE RUN SUMMARY
    int close_checks [5];              // rpt_tready, cmd_ready, res_tvalid, cfg_bvalid, cfg_rvalid
    int core_write_errors = 0;         // core-bound writes answered SLVERR across a core reset
    longint write_valid_start = 0;     // edge at which the waiting write was first offered
    bit write_valid_seen = 1'b0;
    int held_core_writes = 0;          // core-bound writes accepted only after a core reset ended
    int open_outcomes = 0;             // replies for which the timing allowed more than one outcome
    int latency_checks [3];            // writes taken at once, writes held off by the core, reads
    int held_after_open [2];           // held writes taken one and two core edges after the core ports opened

    function void summary();
      $display("summary: %0d replies, %0d of them with more than one allowed outcome", replies_checked, open_outcomes);
      $display("summary: %0d core and %0d control resets; close checked at the second edge %0d/%0d/%0d/%0d/%0d times (rpt_tready, cmd_ready, res_tvalid, cfg_bvalid, cfg_rvalid)",
               core_resets, cfg_resets, close_checks[0], close_checks[1], close_checks[2], close_checks[3], close_checks[4]);
      $display("summary: %0d core-bound writes answered SLVERR across a core reset, %0d held off until the core was ready",
               core_write_errors, held_core_writes);
      $display("summary: accept latency checked on %0d writes taken at once, %0d held off by the core (%0d/%0d taken one/two clk_core cycles after the core ports opened) and %0d reads",
               latency_checks[0], latency_checks[1], held_after_open[0], held_after_open[1], latency_checks[2]);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %0.2f ns (core cycle %0d) [%s]: %s", $realtime, cycle, test_name, message);
      if (errors >= 20) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    // DRIVER QUEUES
    bit [64:0] report_queue [$];       // {tlast, tdata}
    bit [128:0] command_queue [$];     // {cmd_last, cmd_data}
    bit [7:0] next_tag = 8'd0;
    beam_t loaded_beams [int];

    function void send_report(int ue, int i1, int i2, int rank, int cqi, bit last);
      report_queue.push_back({last, gre_model::report_beat(8'(ue), 8'(i1), 2'(i2), 2'(rank), 4'(cqi))
                                    | (64'({$urandom, 8'($urandom)}) << 24)});
    endfunction

    function void send_command(int n, ue_list_t ue, bit noise);
      bit [127:0] first;
      bit [127:0] second;
      bench_tools::command_beats(next_tag, n, ue, noise, first, second);
      command_queue.push_back({1'b0, first});
      command_queue.push_back({1'b1, second});
      next_tag++;
    endfunction

    function reply_t model_reply(int n, ue_list_t ue, sinr_table_t sinr, bit [12:0] corr_limit);
      candidate_entries_t entry;
      candidate_beams_t beam;
      for (int k = 0; k < 16; k++) begin
        entry[k] = (k < n) ? fill_table[ue[k]] : '0;
        beam[k] = (k < n && gre_model::entry_valid(entry[k])) ? loaded_beams[gre_model::entry_i1(entry[k])] : '0;
      end
      return gre_model::evaluate_set(n, 8'd0, ue, entry, beam, sinr, corr_limit);
    endfunction

    // New contents for the target beam whose readback differs from the old one
    // and from both mixes of halves.
    function beam_t distinct_beam(int target, beam_t old_beam);
      beam_t candidate;
      ue_list_t ue = bench_tools::ue_list('{0, 1, 2, 3, 4});
      sinr_table_t sinr = settled_settings().sinr;
      bit [12:0] corr_limit = settled_settings().corr_limit;
      for (int attempt = 0; attempt < 20; attempt++) begin
        reply_t old_reply;
        reply_t new_reply;
        reply_t low_mix;
        reply_t high_mix;
        candidate = bench_tools::random_beam(60);
        loaded_beams[target] = old_beam;
        old_reply = model_reply(5, ue, sinr, corr_limit);
        loaded_beams[target] = candidate;
        new_reply = model_reply(5, ue, sinr, corr_limit);
        loaded_beams[target] = {old_beam[255:128], candidate[127:0]};
        low_mix = model_reply(5, ue, sinr, corr_limit);
        loaded_beams[target] = {candidate[255:128], old_beam[127:0]};
        high_mix = model_reply(5, ue, sinr, corr_limit);
        loaded_beams[target] = old_beam;
        if (!bench_tools::replies_equal(old_reply, new_reply) && !bench_tools::replies_equal(old_reply, low_mix) &&
            !bench_tools::replies_equal(old_reply, high_mix) && !bench_tools::replies_equal(new_reply, low_mix) &&
            !bench_tools::replies_equal(new_reply, high_mix))
          return candidate;
      end
      fail("testbench: no beam found whose readback tells old from new");
      return candidate;
    endfunction

    function void sample(port_sample_t values, longint edge_index);
      port = values;
      cycle = edge_index;
      monitor_core_edge();
    endfunction

    // MODEL STATE: REPORT TABLES
    entry_t fill_table [256];
    table_version active_versions [$];   // version k is the active table after k swaps
    longint swap_edges [$];              // edge of each closing beat
    int swaps_accepted = 0;
    int swaps_done = 0;
    bit swap_busy = 1'b0;
    longint last_swap_done_edge = 0;
    int report_version_floor = 0;        // sets never go back to an older table

    // MODEL STATE: CODEBOOK
    codebook_commit commits [$];
    beam_t matched_beams [int];        // beams seen by the last reply that was checked

    // MODEL STATE: CORE SETTINGS
    settings_version settings_log [$];   // entry 0 is the state after the core reset
    bit [12:0] matched_limit;            // limit seen by the last reply that was checked
    int limit_choices = 0;               // limits that the timing allowed for that reply

    // MODEL STATE: REGISTER BLOCK
    bit [31:0] register_value [int];
    bit [31:0] register_previous [int];
    longint register_changed_edge [int];
    bit register_ambiguous [int];

    // MODEL STATE: COMMANDS AND REPLIES
    command_record expected_commands [$];
    int command_state = 0;               // 0 first beat, 1 second beat, 2 discarding
    bit [127:0] command_first_beat;
    reply_t reply_beats;
    int reply_count = 0;
    bit reply_started = 1'b0;
    longint reply_start_edge = 0;
    longint reply_done_edges [$];
    int commands_accepted = 0;
    int max_outstanding = 1000;          // checked while results are held back

    // MODEL STATE: RESETS
    int core_low_edges = 0;
    bit core_quiet = 1'b1;               // core ports must be closed in the current cycle
    longint core_quiet_until = 0;
    bit core_open = 1'b0;                // core ports have opened since the last reset
    longint core_close_edge = -100;
    longint core_assert_edge = -100;
    longint core_open_edge = 0;
    bit core_open_at_close = 1'b0;     // the core had opened before the latest close
    bit block_core_open = 1'b0;        // the core as open or not to the register block at the previous edge
    int core_resets = 0;
    bit core_was_high [3];               // rpt_tready, cmd_ready, res_tvalid before the first reset edge
    bit core_fired_first [3];

    int cfg_low_edges = 0;
    bit cfg_quiet = 1'b1;
    longint cfg_quiet_until = 0;
    longint cfg_close_edge = -100;
    longint cfg_logic_edge = 0;        // first edge at which the register block runs after its reset
    int cfg_parity = 0;                // clk_cfg edges are the core edges of this parity
    int cfg_resets = 0;
    bit cfg_was_high [2];                // cfg_bvalid, cfg_rvalid before the first reset edge
    bit checks_enabled = 1'b0;

    // HANDSHAKES
    longint rpt_fire_edge = -1;
    longint cmd_fire_edge = -1;
    longint res_fire_edge = -1;
    longint aw_fire_edge = -1;
    longint b_fire_edge = -1;
    longint ar_fire_edge = -1;
    longint r_fire_edge = -1;
    bit [1:0] b_response_seen;
    bit [31:0] r_data_seen;
    bit [1:0] r_response_seen;

    // ACCEPT LATENCY
    longint write_both_start = 0;      // edge at which both write valids were first seen
    bit write_both_seen = 1'b0;
    bit write_decode_open = 1'b0;      // core open at the register block when it decoded the write
    longint read_valid_start = 0;
    bit read_valid_seen = 1'b0;
    longint rvalid_due_edge = -1;

    // MODEL STATE: AXI4-LITE
    bit write_outstanding = 1'b0;
    bit [15:0] write_address;
    register_kind_t write_kind;
    bit write_expect_error;
    longint write_accept_edge;
    codebook_commit write_commit;
    settings_version write_settings;
    bit busy_clear_seen = 1'b0;
    longint busy_clear_read_edge;
    longint last_core_write_done_edge = -100;

    bit read_outstanding = 1'b0;
    bit [15:0] read_address;
    longint read_accept_edge;

    // REGISTER MODEL
    function register_kind_t register_kind(bit [15:0] address);
      bit [15:0] word = {address[15:2], 2'b00};
      if (word == ADDR_ID || word == ADDR_STATUS || word == ADDR_PARAM)
        return REG_READ_ONLY;
      if (word == ADDR_CTRL || word == ADDR_CORR_LIMIT || (word >= ADDR_SINR0 && word <= ADDR_SINR0 + 16'h3C))
        return REG_SETTINGS;
      if (word == ADDR_CB_DATA7)
        return REG_COMMIT;
      if (word == ADDR_CB_INDEX || (word >= ADDR_CB_DATA0 && word < ADDR_CB_DATA7))
        return REG_LOCAL;
      return REG_NONE;
    endfunction

    function bit [31:0] register_mask(bit [15:0] word);
      if (word == ADDR_CTRL)
        return 32'h0000_0003;
      if (word == ADDR_CB_INDEX)
        return 32'h0000_00FF;
      if (word == ADDR_CORR_LIMIT)
        return 32'h0000_1FFF;
      if (word >= ADDR_SINR0)
        return 32'h0000_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    function void reset_registers();
      register_value.delete();
      register_previous.delete();
      register_changed_edge.delete();
      register_ambiguous.delete();
      register_value[ADDR_CTRL] = CTRL_DEFAULT;
      register_value[ADDR_CB_INDEX] = 0;
      register_value[ADDR_CORR_LIMIT] = {19'd0, CORR_LIMIT_DEFAULT};
      for (int k = 0; k < 8; k++)
        register_value[ADDR_CB_DATA0 + 4*k] = 0;
      for (int c = 0; c < 16; c++)
        register_value[ADDR_SINR0 + 4*c] = {16'd0, SINR_DEFAULT[c]};
      foreach (register_value[word]) begin
        register_previous[word] = register_value[word];
        register_changed_edge[word] = cycle;
        register_ambiguous[word] = 1'b0;
      end
    endfunction

    function settings_version settings_from_registers();
      settings_version version = new();
      version.ctrl = register_value[ADDR_CTRL];
      for (int c = 0; c < 16; c++)
        version.sinr[c] = register_value[ADDR_SINR0 + 4*c][15:0];
      version.corr_limit = register_value[ADDR_CORR_LIMIT][12:0];
      version.discarded = 1'b0;
      return version;
    endfunction

    function void reset_core_settings();
      settings_version version = new();
      foreach (settings_log[k])
        settings_log[k].discarded = 1'b1;
      settings_log.delete();
      version.ctrl = CTRL_DEFAULT;
      version.sinr = SINR_DEFAULT;
      version.corr_limit = CORR_LIMIT_DEFAULT;
      version.accept_edge = cycle;
      version.done_edge = cycle;
      version.status = DONE;
      version.discarded = 1'b0;
      settings_log.push_back(version);
    endfunction

    // The core's settings as far as they are certain at this moment.
    function settings_version settled_settings();
      settings_version latest = settings_log[0];
      foreach (settings_log[k])
        if (settings_log[k].status == DONE)
          latest = settings_log[k];
      return latest;
    endfunction

    function bit swap_enabled();
      settings_version settings = settled_settings();
      foreach (settings_log[k])
        if (settings_log[k].status != DONE && settings_log[k].ctrl[1] != settings.ctrl[1])
          fail("testbench: SWAP_ON_TLAST changes while reports arrive");
      return settings.ctrl[1];
    endfunction

    function void reset_report_tables();
      table_version empty = new();
      foreach (fill_table[u])
        fill_table[u] = '0;
      empty.entry = fill_table;
      active_versions.delete();
      active_versions.push_back(empty);
      swap_edges.delete();
      swaps_accepted = 0;
      swaps_done = 0;
      swap_busy = 1'b0;
      report_version_floor = 0;
    endfunction

    // HYPOTHESES FOR ONE SET
    // A set reads one table version, one settings version and, for each beam, one
    // commit. Every choice that the timing of the ports allows is tried.
    // The evaluator takes at most one group per cycle, so a set's fetch starts at
    // least one cycle per group before its first result beat. A settings write
    // accepted at or after that bound reached the core after the fetch started.
    function void settings_choices(longint accept_edge, longint fetch_bound, ref settings_version choices [$]);
      int first = 0;
      choices.delete();
      foreach (settings_log[k])
        if (settings_log[k].status == DONE && settings_log[k].done_edge < accept_edge)
          first = k;
      for (int k = first; k < settings_log.size(); k++)
        if (k == first || settings_log[k].accept_edge < fetch_bound)
          choices.push_back(settings_log[k]);
    endfunction

    function void beam_choices(int index, longint accept_edge, longint start_edge, ref beam_t choices [$]);
      int first = -1;
      choices.delete();
      foreach (commits[k])
        if (commits[k].index == index && commits[k].status == DONE && commits[k].done_edge < accept_edge)
          first = k;
      if (first < 0) begin
        foreach (commits[k])
          if (commits[k].index == index && commits[k].accept_edge < start_edge) begin
            first = k;
            break;
          end
        if (first < 0)
          return;
      end
      choices.push_back(commits[first].data);
      for (int k = first + 1; k < commits.size(); k++)
        if (commits[k].index == index && commits[k].accept_edge < start_edge && !bench_tools::beam_listed(choices, commits[k].data))
          choices.push_back(commits[k].data);
    endfunction

    function void check_reply(command_record command, longint start_edge, int report_high);
      reply_t expected;
      reply_t first_expected;
      bit matched = 1'b0;
      bit have_first = 1'b0;
      int matched_version = -1;
      int hypotheses = 0;
      settings_version sinr_choices [$];

      replies_checked++;
      if (command.malformed) begin
        expected = gre_model::error_reply(command.tag);
        if (!bench_tools::replies_equal(expected, reply_beats))
          report_reply_mismatch(command, expected, "error reply");
        return;
      end

      settings_choices(command.accept_edge, start_edge - gre_model::group_count(command.n), sinr_choices);
      limit_choices = 0;
      foreach (sinr_choices[s]) begin
        bit repeated = 1'b0;
        for (int k = 0; k < s; k++)
          if (sinr_choices[k].corr_limit == sinr_choices[s].corr_limit)
            repeated = 1'b1;
        if (!repeated)
          limit_choices++;
      end
      for (int version = command.report_low; version <= report_high; version++) begin
        candidate_entries_t entry;
        int beam_index [$];
        beam_t beam_options [16][$];
        int option_count [16];
        int combination = 1;
        bit missing = 1'b0;

        if (version < report_version_floor)
          continue;
        foreach (entry[k])
          entry[k] = (k < command.n) ? active_versions[version].entry[command.ue[k]] : '0;

        // distinct beams read by the set
        for (int k = 0; k < command.n; k++)
          if (gre_model::entry_valid(entry[k]) && !bench_tools::int_listed(beam_index, int'(gre_model::entry_i1(entry[k]))))
            beam_index.push_back(gre_model::entry_i1(entry[k]));
        foreach (beam_index[b]) begin
          beam_t choices [$];
          beam_choices(beam_index[b], command.accept_edge, start_edge, choices);
          if (choices.size() == 0) begin
            fail($sformatf("testbench: beam %0d is read before it was ever loaded", beam_index[b]));
            missing = 1'b1;
            break;
          end
          beam_options[b] = choices;
          option_count[b] = choices.size();
          combination *= choices.size();
        end
        if (missing)
          return;
        if (combination * sinr_choices.size() > 64) begin
          fail("testbench: too many outcomes allowed for one set");
          return;
        end

        for (int pick = 0; pick < combination; pick++) begin
          candidate_beams_t beam;
          beam_t chosen [16];
          int rest = pick;
          foreach (beam_index[b]) begin
            chosen[b] = beam_options[b][rest % option_count[b]];
            rest /= option_count[b];
          end
          foreach (beam[k]) begin
            beam[k] = '0;
            if (k < command.n && gre_model::entry_valid(entry[k]))
              foreach (beam_index[b])
                if (beam_index[b] == gre_model::entry_i1(entry[k]))
                  beam[k] = chosen[b];
          end
          foreach (sinr_choices[s]) begin
            sinr_table_t sinr = sinr_choices[s].sinr;
            expected = gre_model::evaluate_set(command.n, command.tag, command.ue, entry, beam, sinr,
                                               sinr_choices[s].corr_limit);
            hypotheses++;
            if (!have_first) begin
              first_expected = expected;
              have_first = 1'b1;
            end
            if (!matched && bench_tools::replies_equal(expected, reply_beats)) begin
              matched = 1'b1;
              matched_version = version;
              matched_limit = sinr_choices[s].corr_limit;
              matched_beams.delete();
              foreach (beam_index[b])
                matched_beams[beam_index[b]] = chosen[b];
            end
          end
        end
        if (matched)
          break;
      end

      if (hypotheses > 1)
        open_outcomes++;
      if (!matched) begin
        if (!have_first)
          fail($sformatf("testbench: no table version allowed for tag %0d (versions %0d to %0d, floor %0d)",
                         command.tag, command.report_low, report_high, report_version_floor));
        else
          report_reply_mismatch(command, first_expected,
                                $sformatf("%0d allowed outcome(s) from table versions %0d to %0d and %0d settings, first shown",
                                          hypotheses, command.report_low > report_version_floor ? command.report_low : report_version_floor,
                                          report_high, sinr_choices.size()));
      end else
        report_version_floor = matched_version;
    endfunction

    function void report_reply_mismatch(command_record command, reply_t expected, string note);
      string text = $sformatf("reply to tag %0d (n %0d, accepted at cycle %0d) differs from the model, %s:",
                              command.tag, command.n, command.accept_edge, note);
      for (int p = 0; p < 8; p++)
        if (expected[p] != reply_beats[p])
          text = {text, $sformatf("\n    beat %0d expected %s\n           seen     %s", p,
                                  gre_model::beat_text(expected[p]), gre_model::beat_text(reply_beats[p]))};
      fail(text);
    endfunction

    // MONITOR
    // Everything below samples the ports at the clock edge, before the design's
    // own registers update, and runs before any test thread acts in that cycle.
    function void monitor_core_edge();
      bit rpt_fire = port.rpt_tvalid && port.rpt_tready && checks_enabled;
      bit cmd_fire = port.cmd_valid && port.cmd_ready && checks_enabled;
      bit res_fire = port.res_tvalid && port.res_tready && checks_enabled;
      bit core_reset_sampled = !port.rst_core_n;
      longint edge_index = cycle;

      // core ports closed by reset
      if (checks_enabled && core_quiet && (port.rpt_tready || port.cmd_ready || port.res_tvalid))
        fail($sformatf("core port open while closed for reset (rpt_tready %b cmd_ready %b res_tvalid %b)",
                       port.rpt_tready, port.cmd_ready, port.res_tvalid));
      if (checks_enabled && !core_quiet && core_open && port.unknown_core)
        fail("core handshake output unknown");
      if (checks_enabled && port.res_tvalid && port.unknown_result)
        fail("res_tdata unknown while res_tvalid");

      // the close comes from the second synchronizer flop, two edges after assertion
      if (checks_enabled && core_low_edges == 1 && !core_quiet) begin
        if (core_was_high[0] && !core_fired_first[0] && !swap_busy) begin
          close_checks[0]++;
          if (!port.rpt_tready)
            fail("rpt_tready fell one cycle after core reset assertion, expected two");
        end
        if (core_was_high[1] && !core_fired_first[1]) begin
          close_checks[1]++;
          if (!port.cmd_ready)
            fail("cmd_ready fell one cycle after core reset assertion, expected two");
        end
        if (core_was_high[2] && !core_fired_first[2]) begin
          close_checks[2]++;
          if (!port.res_tvalid)
            fail("res_tvalid fell one cycle after core reset assertion, expected two");
        end
      end
      if (core_low_edges == 0 && core_reset_sampled) begin
        core_was_high = '{port.rpt_tready, port.cmd_ready, port.res_tvalid};
        core_fired_first = '{rpt_fire, cmd_fire || edge_index - cmd_fire_edge <= 3, res_fire};
      end

      if (port.rpt_tready || port.cmd_ready) begin
        if (!core_open && !core_quiet) begin
          core_open = 1'b1;
          core_open_edge = edge_index;
        end
      end

      // report stream
      if (swap_busy && port.rpt_tready && !core_quiet && edge_index > swap_edges[$]) begin
        if (edge_index - swap_edges[$] - 1 < 256)
          fail($sformatf("rpt_tready back %0d cycles after a closing beat, the sweep takes at least 256",
                         edge_index - swap_edges[$] - 1));
        swaps_done = swaps_accepted;
        swap_busy = 1'b0;
        last_swap_done_edge = edge_index;
      end
      if (rpt_fire) begin
        rpt_fire_edge = edge_index;
        if (swap_busy)
          fail("report beat accepted during a swap or copy sweep");
        fill_table[port.rpt_tdata[7:0]] = gre_model::report_entry(port.rpt_tdata);
        if (port.rpt_tlast && swap_enabled()) begin
          table_version version = new();
          version.entry = fill_table;
          active_versions.push_back(version);
          swap_edges.push_back(edge_index);
          swaps_accepted++;
          swap_busy = 1'b1;
        end
      end

      // command port
      if (cmd_fire) begin
        cmd_fire_edge = edge_index;
        monitor_command_beat(port.cmd_data, port.cmd_last, edge_index);
      end
      if (checks_enabled && commands_accepted - reply_done_edges.size() > max_outstanding)
        fail($sformatf("%0d commands accepted without a reply while results are held back",
                       commands_accepted - reply_done_edges.size()));

      // result stream
      if (port.res_tvalid && !reply_started && checks_enabled) begin
        reply_started = 1'b1;
        reply_start_edge = edge_index;
      end
      if (res_fire) begin
        res_fire_edge = edge_index;
        reply_beats[reply_count] = port.res_tdata;
        if (port.res_tlast != (reply_count == 7))
          fail($sformatf("res_tlast is %b on beat %0d of a reply", port.res_tlast, reply_count));
        reply_count++;
        if (reply_count == 8) begin
          if (expected_commands.size() == 0)
            fail($sformatf("reply with tag %0d but no command is waiting for one", port.res_tdata[63:56]));
          else begin
            command_record command = expected_commands.pop_front();
            check_reply(command, reply_start_edge, swaps_accepted_before(reply_start_edge));
          end
          reply_done_edges.push_back(edge_index);
          reply_count = 0;
          reply_started = 1'b0;
        end
      end

      // core reset synchronizer as seen from the ports
      if (core_reset_sampled) begin
        core_low_edges++;
        if (core_low_edges == 1)
          core_assert_edge = edge_index;
        if (core_low_edges == 2)
          flush_core(edge_index);
      end else begin
        if (core_low_edges >= 2)
          core_quiet_until = edge_index + 4;
        core_low_edges = 0;
      end
      core_quiet = (core_low_edges >= 2) || (edge_index < core_quiet_until);

      // The register block sees the core open one edge before the ready
      // outputs are seen high, and closed from the edge after the close.
      block_core_open = core_open || (core_open_at_close && core_close_edge >= edge_index - 1);
      if (write_both_seen && edge_index == write_both_start + 3)
        write_decode_open = block_core_open;

      if (port.cfg_edge)
        monitor_cfg_edge(edge_index);
    endfunction

    function longint next_cfg_edge(longint edge_index);
      return ((edge_index + 1) % 2 == cfg_parity) ? edge_index + 1 : edge_index + 2;
    endfunction

    // A write is taken two clk_cfg cycles after both valids are first seen. A
    // core-bound write that the closed or initializing core held off is taken
    // at the first clk_cfg edge after the core ports open, if that is later.
    function void check_write_latency(longint edge_index, bit core_bound);
      longint expected = write_both_start + 4;
      if (!checks_enabled || write_both_start < cfg_logic_edge)
        return;
      if (core_bound && !write_decode_open) begin
        if (!core_open) begin
          fail($sformatf("write to 0x%03h held off by the core was taken before the core ports opened", port.cfg_awaddr));
          return;
        end
        if (next_cfg_edge(core_open_edge) > expected)
          expected = next_cfg_edge(core_open_edge);
        latency_checks[1]++;
        if (edge_index == expected && edge_index - core_open_edge <= 2)
          held_after_open[edge_index - core_open_edge - 1]++;
      end else
        latency_checks[0]++;
      if (edge_index != expected)
        fail($sformatf("write to 0x%03h taken %0d core cycles after both valids were seen, expected %0d%s",
                       port.cfg_awaddr, edge_index - write_both_start, expected - write_both_start,
                       (core_bound && !write_decode_open) ? $sformatf(" (core ports open since cycle %0d)", core_open_edge) : ""));
    endfunction

    function void check_read_latency(longint edge_index);
      if (!checks_enabled || read_valid_start < cfg_logic_edge)
        return;
      latency_checks[2]++;
      if (edge_index != read_valid_start + 2)
        fail($sformatf("cfg_arready high %0d core cycles after cfg_arvalid was seen, expected 2",
                       edge_index - read_valid_start));
      if (port.cfg_rvalid)
        fail("cfg_rvalid high in the cycle of the read address handshake");
      rvalid_due_edge = edge_index + 2;
    endfunction

    function int swaps_accepted_before(longint edge_index);
      int count = 0;
      foreach (swap_edges[k])
        if (swap_edges[k] < edge_index)
          count++;
      return count;
    endfunction

    function void monitor_command_beat(bit [127:0] data, bit last, longint edge_index);
      command_record command;
      case (command_state)
        0: begin
          if (last) begin
            command = new_command(data, edge_index);
            command.malformed = 1'b1;
          end else begin
            command_first_beat = data;
            command_state = 1;
          end
        end
        1: begin
          if (last) begin
            command = new_command(command_first_beat, edge_index);
            command.ue = gre_model::command_ues(command_first_beat, data);
            command.malformed = command.n < 4 || command.n > candidates_max;
            command_state = 0;
          end else
            command_state = 2;
        end
        default: begin
          if (last) begin
            command = new_command(command_first_beat, edge_index);
            command.malformed = 1'b1;
            command_state = 0;
          end
        end
      endcase
      if (command != null) begin
        expected_commands.push_back(command);
        commands_accepted++;
      end
    endfunction

    function command_record new_command(bit [127:0] first_beat, longint edge_index);
      command_record command = new();
      command.tag = first_beat[7:0];
      command.n = first_beat[12:8];
      command.ue = gre_model::command_ues(first_beat, '0);
      command.accept_edge = edge_index;
      command.report_low = swaps_done;
      return command;
    endfunction

    // A core reset discards every command without a finished reply, the tables and
    // the core's settings. It is applied at the close, two edges after assertion.
    function void flush_core(longint edge_index);
      core_close_edge = edge_index;
      core_open_at_close = core_open;
      core_open = 1'b0;
      core_resets++;
      expected_commands.delete();
      command_state = 0;
      reply_count = 0;
      reply_started = 1'b0;
      commands_accepted = reply_done_edges.size();
      reset_report_tables();
      reset_core_settings();
    endfunction

    function void monitor_cfg_edge(longint edge_index);
      bit aw_fire = port.cfg_awvalid && port.cfg_awready && checks_enabled;
      bit w_fire = port.cfg_wvalid && port.cfg_wready && checks_enabled;
      bit b_fire = port.cfg_bvalid && port.cfg_bready && checks_enabled;
      bit ar_fire = port.cfg_arvalid && port.cfg_arready && checks_enabled;
      bit r_fire = port.cfg_rvalid && port.cfg_rready && checks_enabled;
      bit cfg_reset_sampled = !port.rst_cfg_n;

      if (checks_enabled && cfg_quiet && (port.cfg_awready || port.cfg_wready || port.cfg_arready || port.cfg_bvalid || port.cfg_rvalid))
        fail($sformatf("AXI4-Lite port open while closed for reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       port.cfg_awready, port.cfg_wready, port.cfg_arready, port.cfg_bvalid, port.cfg_rvalid));
      if (checks_enabled && !cfg_quiet && port.unknown_cfg)
        fail("AXI4-Lite handshake output unknown");
      if (checks_enabled && cfg_low_edges == 1 && !cfg_quiet) begin
        if (cfg_was_high[0]) begin
          close_checks[3]++;
          if (!port.cfg_bvalid)
            fail("cfg_bvalid fell one cycle after control reset assertion, expected two");
        end
        if (cfg_was_high[1]) begin
          close_checks[4]++;
          if (!port.cfg_rvalid)
            fail("cfg_rvalid fell one cycle after control reset assertion, expected two");
        end
      end
      if (cfg_low_edges == 0 && cfg_reset_sampled)
        cfg_was_high = '{port.cfg_bvalid && !port.cfg_bready, port.cfg_rvalid && !port.cfg_rready};

      cfg_parity = edge_index % 2;
      if (port.cfg_awvalid && !write_valid_seen)
        write_valid_start = edge_index;
      write_valid_seen = port.cfg_awvalid && !(port.cfg_awready && port.cfg_wready && port.cfg_wvalid);
      if (port.cfg_awvalid && port.cfg_wvalid && !write_both_seen) begin
        write_both_start = edge_index;
        write_decode_open = 1'b0;
      end
      write_both_seen = port.cfg_awvalid && port.cfg_wvalid && !(port.cfg_awready && port.cfg_wready);
      if (port.cfg_arvalid && !read_valid_seen)
        read_valid_start = edge_index;
      read_valid_seen = port.cfg_arvalid && !port.cfg_arready;
      if (checks_enabled && edge_index == rvalid_due_edge && !cfg_quiet && !port.cfg_rvalid)
        fail("cfg_rvalid not high one clk_cfg cycle after the read address handshake");

      // write address and data are taken together
      if (checks_enabled && !cfg_quiet && (port.cfg_awready != port.cfg_wready))
        fail($sformatf("cfg_awready %b and cfg_wready %b differ", port.cfg_awready, port.cfg_wready));
      if (checks_enabled && (port.cfg_awready || port.cfg_wready) && !(port.cfg_awvalid && port.cfg_wvalid))
        fail("write taken before both cfg_awvalid and cfg_wvalid were high");
      if (aw_fire && w_fire) begin
        register_kind_t kind = register_kind(port.cfg_awaddr);
        aw_fire_edge = edge_index;
        if (write_outstanding)
          fail("second write accepted before the first one's response");
        check_write_latency(edge_index, kind == REG_SETTINGS || kind == REG_COMMIT);
        accept_write(edge_index);
      end
      if (b_fire) begin
        b_fire_edge = edge_index;
        b_response_seen = port.cfg_bresp;
        if (!write_outstanding)
          fail("write response without an accepted write");
        else
          complete_write(edge_index);
      end

      if (ar_fire) begin
        ar_fire_edge = edge_index;
        check_read_latency(edge_index);
        if (read_outstanding)
          fail("second read accepted before the first one's data");
        read_outstanding = 1'b1;
        read_address = port.cfg_araddr;
        read_accept_edge = edge_index;
      end
      if (r_fire) begin
        r_fire_edge = edge_index;
        r_data_seen = port.cfg_rdata;
        r_response_seen = port.cfg_rresp;
        if (!read_outstanding)
          fail("read data without an accepted read");
        else
          complete_read(edge_index);
      end

      if (cfg_reset_sampled) begin
        cfg_low_edges++;
        if (cfg_low_edges == 2)
          flush_cfg(edge_index);
      end else begin
        if (cfg_low_edges >= 2)
          cfg_quiet_until = edge_index + 6;
        if (cfg_low_edges >= 1)
          cfg_logic_edge = edge_index + 8;
        cfg_low_edges = 0;
      end
      cfg_quiet = (cfg_low_edges >= 2) || (edge_index < cfg_quiet_until);
    endfunction

    // A control reset clears the register block and drops the transaction in
    // progress. A transfer that the core was answering may still land.
    function void flush_cfg(longint edge_index);
      cfg_close_edge = edge_index;
      cfg_resets++;
      if (write_outstanding) begin
        if (write_commit != null && write_commit.status == PENDING)
          write_commit.status = MAYBE;
        if (write_settings != null && write_settings.status == PENDING)
          write_settings.status = MAYBE;
      end
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      write_both_seen = 1'b0;
      read_valid_seen = 1'b0;
      rvalid_due_edge = -1;
      reset_registers();
    endfunction

    function void accept_write(longint edge_index);
      bit [15:0] word = {port.cfg_awaddr[15:2], 2'b00};
      register_kind_t kind = register_kind(port.cfg_awaddr);
      bit core_bound = kind == REG_SETTINGS || kind == REG_COMMIT;

      write_outstanding = 1'b1;
      write_address = word;
      write_kind = kind;
      write_accept_edge = edge_index;
      write_commit = null;
      write_settings = null;
      busy_clear_seen = 1'b0;
      write_expect_error = kind == REG_NONE || kind == REG_READ_ONLY || port.cfg_wstrb != 4'hF;

      // no core-bound write once the core logic is in reset, until it is initialized
      if (core_bound && core_open && core_open_edge >= write_valid_start && core_resets > 1)
        held_core_writes++;
      if (checks_enabled && core_bound && !core_open && edge_index >= core_close_edge + 3)
        fail($sformatf("write to 0x%03h accepted while the core is in reset or initializing", word));

      if (write_expect_error)
        return;
      register_previous[word] = register_value[word];
      register_value[word] = port.cfg_wdata & register_mask(word);
      register_changed_edge[word] = edge_index;
      register_ambiguous[word] = 1'b0;

      if (kind == REG_SETTINGS) begin
        write_settings = settings_from_registers();
        write_settings.accept_edge = edge_index;
        write_settings.status = PENDING;
        settings_log.push_back(write_settings);
      end
      if (kind == REG_COMMIT) begin
        write_commit = new();
        write_commit.index = register_value[ADDR_CB_INDEX][7:0];
        for (int k = 0; k < 8; k++)
          write_commit.data[32*k +: 32] = register_value[ADDR_CB_DATA0 + 4*k];
        write_commit.accept_edge = edge_index;
        write_commit.status = PENDING;
        commits.push_back(write_commit);
      end
    endfunction

    function void complete_write(longint edge_index);
      bit core_reset_near = core_assert_edge >= write_accept_edge - 8 || !core_open || core_low_edges > 0;
      write_outstanding = 1'b0;
      if (write_expect_error) begin
        if (b_response_seen != SLVERR)
          fail($sformatf("write to 0x%03h answered %0d, expected SLVERR", write_address, b_response_seen));
        return;
      end
      if (write_kind == REG_SETTINGS || write_kind == REG_COMMIT) begin
        last_core_write_done_edge = edge_index;
        if (b_response_seen == OKAY) begin
          if (write_commit != null) begin
            write_commit.status = DONE;
            write_commit.done_edge = edge_index;
          end
          if (write_settings != null) begin
            write_settings.status = DONE;
            write_settings.done_edge = edge_index;
          end
        end else if (b_response_seen == SLVERR && core_reset_near) begin
          core_write_errors++;
          if (write_commit != null)
            write_commit.status = MAYBE;
          if (write_settings != null)
            write_settings.status = MAYBE;
          register_ambiguous[write_address] = 1'b1;
        end else
          fail($sformatf("write to 0x%03h answered %0d, expected OKAY", write_address, b_response_seen));

        // settings taken by a core that is then reset fall back to the defaults
        if (write_settings != null && core_close_edge >= write_accept_edge - 4)
          for (int k = settings_log.size() - 1; k >= 0; k--)
            if (settings_log[k] == write_settings)
              settings_log.delete(k);
        if (write_kind == REG_COMMIT && busy_clear_seen && edge_index - busy_clear_read_edge > 10)
          fail("STATUS.CB_BUSY read 0 while a codebook commit was in progress");
        if (write_kind == REG_SETTINGS && busy_clear_seen && edge_index - busy_clear_read_edge > 10)
          fail("STATUS.SETTINGS_BUSY read 0 while a settings transfer was in progress");
      end else if (b_response_seen != OKAY)
        fail($sformatf("write to 0x%03h answered %0d, expected OKAY", write_address, b_response_seen));
    endfunction

    function bit read_value_allowed(bit [15:0] word, bit [31:0] data, longint accept_edge);
      bit [31:0] mask = register_mask(word);
      if (!register_value.exists(word))
        return 1'b0;
      if ((data & mask) == (register_value[word] & mask))
        return 1'b1;
      if ((register_changed_edge[word] >= accept_edge - 4 || register_ambiguous[word]) &&
          (data & mask) == (register_previous[word] & mask))
        return 1'b1;
      return 1'b0;
    endfunction

    function void complete_read(longint edge_index);
      bit [15:0] word = {read_address[15:2], 2'b00};
      register_kind_t kind = register_kind(read_address);
      read_outstanding = 1'b0;
      if (kind == REG_NONE) begin
        if (r_response_seen != SLVERR || r_data_seen != 0)
          fail($sformatf("read of unmapped 0x%03h gave %0d / 0x%08h, expected SLVERR and 0",
                         read_address, r_response_seen, r_data_seen));
        return;
      end
      if (r_response_seen != OKAY) begin
        fail($sformatf("read of 0x%03h answered %0d", read_address, r_response_seen));
        return;
      end
      if (word == ADDR_ID) begin
        if (r_data_seen != ID_VALUE)
          fail($sformatf("ID reads 0x%08h", r_data_seen));
      end else if (word == ADDR_PARAM) begin
        if (r_data_seen[4:0] != candidates_max[4:0] && candidates_max != 0)
          fail($sformatf("PARAM reads %0d, N is %0d", r_data_seen[4:0], candidates_max));
      end else if (word == ADDR_STATUS)
        check_status(r_data_seen, edge_index);
      else if (!read_value_allowed(word, r_data_seen, read_accept_edge))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", word, r_data_seen,
                       register_value[word] & register_mask(word)));
      else if (kind == REG_SETTINGS && (r_data_seen & ~register_mask(word)) != 0)
        fail($sformatf("register 0x%03h reads 0x%08h, bits outside its fields must read 0", word, r_data_seen));
    endfunction

    function void check_status(bit [31:0] status, longint edge_index);
      longint window_start = read_accept_edge - 12;
      if (core_open && core_open_edge < window_start && core_low_edges == 0 && core_assert_edge < core_open_edge &&
          !status[0])
        fail("STATUS.CORE_READY is 0 while the core is ready");
      if (core_low_edges > 0 && core_assert_edge < window_start && status[0])
        fail("STATUS.CORE_READY is 1 while the core is in reset");
      if (!write_outstanding && last_core_write_done_edge < window_start && cfg_close_edge < window_start &&
          status[2:1] != 2'b00)
        fail($sformatf("STATUS busy bits %b with no transfer to the core", status[2:1]));
      if (write_outstanding && !write_expect_error && write_accept_edge < window_start + 8 &&
          ((write_kind == REG_COMMIT && !status[2]) || (write_kind == REG_SETTINGS && !status[1]))) begin
        busy_clear_seen = 1'b1;
        busy_clear_read_edge = read_accept_edge;
      end
      if (core_open && core_open_edge < window_start && !swap_busy && last_swap_done_edge < window_start &&
          (swap_edges.size() == 0 || swap_edges[$] < window_start) && status[3] != swaps_done[0])
        fail($sformatf("STATUS.ACTIVE_TABLE is %b after %0d swaps", status[3], swaps_done));
    endfunction

  endclass

endpackage
