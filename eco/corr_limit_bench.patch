diff -ruN a/model/gre_model_pkg.sv b/model/gre_model_pkg.sv
--- a/model/gre_model_pkg.sv
+++ b/model/gre_model_pkg.sv
@@ -36,6 +36,7 @@
 
   localparam bit [31:0] ID_VALUE = 32'h4752_4531;
   localparam bit [31:0] CTRL_DEFAULT = 32'h0000_0003;
+  localparam bit [12:0] CORR_LIMIT_DEFAULT = 13'h1FFF;
 
   virtual class gre_model;
 
@@ -222,9 +223,11 @@
     endfunction
 
     // Scores every group of a set and ranks the best eight. Entries and beams are per
-    // candidate, and the beam of a candidate without a valid entry must be zero.
+    // candidate, and the beam of a candidate without a valid entry must be zero. A group
+    // with any pair correlation above the limit scores 0.
     static function reply_t evaluate_set(int n, bit [7:0] tag, ue_list_t ue, candidate_entries_t entry,
-                                            candidate_beams_t beam, sinr_table_t sinr_table);
+                                            candidate_beams_t beam, sinr_table_t sinr_table,
+                                            bit [12:0] corr_limit = CORR_LIMIT_DEFAULT);
       reply_t reply;
       bit [12:0] corr [MAX_CANDIDATES][MAX_CANDIDATES];
       bit [15:0] sinr [MAX_CANDIDATES];
@@ -244,16 +247,20 @@
       for (int g = 0; g < groups; g++) begin
         group_t group = group_at(n, g);
         int total;
+        bit cut;
         taken[g] = 0;
         if (group.triple) begin
           total = member_rate(sinr[group.a], member_factor(corr[group.a][group.b] + corr[group.a][group.c]))
                 + member_rate(sinr[group.b], member_factor(corr[group.a][group.b] + corr[group.b][group.c]))
                 + member_rate(sinr[group.c], member_factor(corr[group.a][group.c] + corr[group.b][group.c]));
+          cut = corr[group.a][group.b] > corr_limit || corr[group.a][group.c] > corr_limit ||
+                corr[group.b][group.c] > corr_limit;
         end else begin
           total = member_rate(sinr[group.a], member_factor(corr[group.a][group.b]))
                 + member_rate(sinr[group.b], member_factor(corr[group.a][group.b]));
+          cut = corr[group.a][group.b] > corr_limit;
         end
-        score[g] = 16'(total);
+        score[g] = cut ? 16'd0 : 16'(total);
       end
 
       for (int p = 0; p < REPLY_BEATS; p++) begin
diff -ruN a/model/gre_model_test.sv b/model/gre_model_test.sv
--- a/model/gre_model_test.sv
+++ b/model/gre_model_test.sv
@@ -10,6 +10,14 @@
     end
   endtask
 
+  // Score of a group in a reply, or -1 if the reply does not list it.
+  function automatic int group_score(reply_t reply, int index);
+    for (int p = 0; p < REPLY_BEATS; p++)
+      if (reply[p][25:16] == index)
+        return reply[p][15:0];
+    return -1;
+  endfunction
+
   task automatic run_checks();
     // ELEMENT NORM OF THE STANDARD CODEBOOK
     for (int i1 = 0; i1 < 256; i1++) begin
@@ -108,6 +116,60 @@
       expect_equal("position", reply[7][30:28], 7);
     end
 
+    // CORRELATION LIMIT
+    // X and Y share beam 0 one co-phase step apart (corr 2048), Z is on the orthogonal
+    // beam 4 and W has no entry. Each order puts the correlated pair in another place
+    // of triple (0,1,2), group 3.
+    begin
+      int order [3][4] = '{'{0, 1, 2, 3}, '{0, 2, 1, 3}, '{2, 0, 1, 3}};
+      bit [63:0] beat [4];
+      beam_t base [4];
+      ue_list_t ue;
+      candidate_entries_t entry;
+      candidate_beams_t beam;
+      reply_t open_reply;
+      beat[0] = gre_model::report_beat(8'd20, 8'd0, 2'd0, 2'd0, 4'd15);
+      beat[1] = gre_model::report_beat(8'd21, 8'd0, 2'd1, 2'd0, 4'd12);
+      beat[2] = gre_model::report_beat(8'd22, 8'd4, 2'd0, 2'd0, 4'd9);
+      base[0] = gre_model::standard_beam(0);
+      base[1] = base[0];
+      base[2] = gre_model::standard_beam(4);
+      base[3] = '0;
+      foreach (order[o]) begin
+        for (int k = 0; k < MAX_CANDIDATES; k++) begin
+          int member = (k < 4) ? order[o][k] : 3;
+          ue[k] = 8'(20 + member);
+          entry[k] = (member < 3) ? gre_model::report_entry(beat[member]) : '0;
+          beam[k] = base[member];
+        end
+        open_reply = gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT);
+        expect_equal($sformatf("order %0d limit 8191 is no limit", o),
+                     gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd8191) == open_reply, 1);
+        expect_equal($sformatf("order %0d triple passes at the limit", o),
+                     group_score(gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd2048), 3),
+                     group_score(open_reply, 3));
+        expect_equal($sformatf("order %0d triple cut one below", o),
+                     group_score(gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd2047), 3) <= 0, 1);
+        expect_equal($sformatf("order %0d triple scores", o), group_score(open_reply, 3) > 0, 1);
+      end
+
+      // order X, Y, Z, W at limit 0: only the pairs of Z with X and Y, and of W
+      // with each, pass
+      for (int k = 0; k < MAX_CANDIDATES; k++) begin
+        int member = (k < 4) ? k : 3;
+        ue[k] = 8'(20 + member);
+        entry[k] = (member < 3) ? gre_model::report_entry(beat[member]) : '0;
+        beam[k] = base[member];
+      end
+      open_reply = gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd0);
+      expect_equal("limit 0 best group", open_reply[0][25:16], 1);
+      expect_equal("limit 0 second group", open_reply[1][25:16], 8);
+      expect_equal("limit 0 triple (0,1,2) cut", group_score(open_reply, 3) <= 0, 1);
+      expect_equal("limit 0 triple (0,2,3) passes", group_score(open_reply, 8), group_score(open_reply, 1));
+      expect_equal("limit 0 pair (0,1) last", open_reply[7][25:16], 0);
+      expect_equal("limit 0 pair (0,1) cut", open_reply[7][15:0], 0);
+    end
+
     // ERROR REPLY
     begin
       reply_t reply = gre_model::error_reply(8'hC3);
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -10,7 +10,9 @@
 
 # test:seed, one bench run each
 BENCH_RUNS := workload:1 correlation:2 range:3 cfg_reset:4 reset_phases:5 reset_length:6 \
-              epochs:7 malformed:8 backpressure:9 random:10 codebook_replace:11 write_timing:12
+              epochs:7 malformed:8 backpressure:9 random:10 codebook_replace:11 write_timing:12 \
+              limit_reset:13 limit_zero:14 limit_edge:15 limit_triple:16 limit_repeat:17 \
+              limit_change:18 limit_midset:19 limit_access:20
 BENCH_PERIOD_NS := 1
 
 BENCH_BUILD := build/tb
diff -ruN a/tb/gre_tb.sv b/tb/gre_tb.sv
--- a/tb/gre_tb.sv
+++ b/tb/gre_tb.sv
@@ -53,9 +53,11 @@
 
   // RUN SETTINGS
   string test_name = "workload";
+  string then_list;                      // more tests after the first, comma separated
   int seed = 1;
   realtime period = 1.0;
   longint cycle_limit = 200000;
+  longint cycle_base = 0;                // core cycle at which the running test began
   scoreboard board = new();
 
   // CLOCKS
@@ -91,7 +93,7 @@
   endfunction
 
   initial begin
-    wait (core_cycle >= cycle_limit);
+    wait (core_cycle - cycle_base >= cycle_limit);
     fail($sformatf("watchdog: run still going after %0d core cycles", cycle_limit));
     $display("BENCH FAIL: watchdog");
     $finish;
@@ -477,6 +479,7 @@
 
   task automatic start_run();
     bit [31:0] value;
+    board.checks_enabled = 1'b0;
     board.reset_registers();
     board.reset_report_tables();
     board.reset_core_settings();
@@ -515,6 +518,21 @@
     board.test_name = test_name;
     $display("test %s seed %0d", test_name, seed);
     run_test();
+    if ($value$plusargs("then=%s", then_list)) begin
+      string name = "";
+      for (int i = 0; i <= then_list.len(); i++) begin
+        if (i == then_list.len() || then_list[i] == ",") begin
+          test_name = name;
+          board.test_name = name;
+          cycle_base = core_cycle;
+          $display("then test %s", name);
+          run_test();
+          name = "";
+        end else begin
+          name = {name, string'(then_list[i])};
+        end
+      end
+    end
     if (board.errors == 0 && board.replies_checked == 0)
       fail("no reply was checked");
     board.summary();
diff -ruN a/tb/gre_tb_pkg.sv b/tb/gre_tb_pkg.sv
--- a/tb/gre_tb_pkg.sv
+++ b/tb/gre_tb_pkg.sv
@@ -7,6 +7,7 @@
   localparam bit [15:0] ADDR_STATUS = 16'h008;
   localparam bit [15:0] ADDR_PARAM = 16'h00C;
   localparam bit [15:0] ADDR_CB_INDEX = 16'h010;
+  localparam bit [15:0] ADDR_CORR_LIMIT = 16'h014;
   localparam bit [15:0] ADDR_CB_DATA0 = 16'h020;
   localparam bit [15:0] ADDR_CB_DATA7 = 16'h03C;
   localparam bit [15:0] ADDR_SINR0 = 16'h040;
@@ -33,6 +34,7 @@
   class settings_version;
     bit [31:0] ctrl;
     bit [15:0] sinr [16];
+    bit [12:0] corr_limit;
     longint accept_edge;
     longint done_edge;
     transfer_status_t status;
@@ -214,14 +216,14 @@
       next_tag++;
     endfunction
 
-    function reply_t model_reply(int n, ue_list_t ue, sinr_table_t sinr);
+    function reply_t model_reply(int n, ue_list_t ue, sinr_table_t sinr, bit [12:0] corr_limit);
       candidate_entries_t entry;
       candidate_beams_t beam;
       for (int k = 0; k < 16; k++) begin
         entry[k] = (k < n) ? fill_table[ue[k]] : '0;
         beam[k] = (k < n && gre_model::entry_valid(entry[k])) ? loaded_beams[gre_model::entry_i1(entry[k])] : '0;
       end
-      return gre_model::evaluate_set(n, 8'd0, ue, entry, beam, sinr);
+      return gre_model::evaluate_set(n, 8'd0, ue, entry, beam, sinr, corr_limit);
     endfunction
 
     // New contents for the target beam whose readback differs from the old one
@@ -230,6 +232,7 @@
       beam_t candidate;
       ue_list_t ue = bench_tools::ue_list('{0, 1, 2, 3, 4});
       sinr_table_t sinr = settled_settings().sinr;
+      bit [12:0] corr_limit = settled_settings().corr_limit;
       for (int attempt = 0; attempt < 20; attempt++) begin
         reply_t old_reply;
         reply_t new_reply;
@@ -237,13 +240,13 @@
         reply_t high_mix;
         candidate = bench_tools::random_beam(60);
         loaded_beams[target] = old_beam;
-        old_reply = model_reply(5, ue, sinr);
+        old_reply = model_reply(5, ue, sinr, corr_limit);
         loaded_beams[target] = candidate;
-        new_reply = model_reply(5, ue, sinr);
+        new_reply = model_reply(5, ue, sinr, corr_limit);
         loaded_beams[target] = {old_beam[255:128], candidate[127:0]};
-        low_mix = model_reply(5, ue, sinr);
+        low_mix = model_reply(5, ue, sinr, corr_limit);
         loaded_beams[target] = {candidate[255:128], old_beam[127:0]};
-        high_mix = model_reply(5, ue, sinr);
+        high_mix = model_reply(5, ue, sinr, corr_limit);
         loaded_beams[target] = old_beam;
         if (!bench_tools::replies_equal(old_reply, new_reply) && !bench_tools::replies_equal(old_reply, low_mix) &&
             !bench_tools::replies_equal(old_reply, high_mix) && !bench_tools::replies_equal(new_reply, low_mix) &&
@@ -276,6 +279,8 @@
 
     // MODEL STATE: CORE SETTINGS
     settings_version settings_log [$];   // entry 0 is the state after the core reset
+    bit [12:0] matched_limit;            // limit seen by the last reply that was checked
+    int limit_choices = 0;               // limits that the timing allowed for that reply
 
     // MODEL STATE: REGISTER BLOCK
     bit [31:0] register_value [int];
@@ -360,7 +365,7 @@
       bit [15:0] word = {address[15:2], 2'b00};
       if (word == ADDR_ID || word == ADDR_STATUS || word == ADDR_PARAM)
         return REG_READ_ONLY;
-      if (word == ADDR_CTRL || (word >= ADDR_SINR0 && word <= ADDR_SINR0 + 16'h3C))
+      if (word == ADDR_CTRL || word == ADDR_CORR_LIMIT || (word >= ADDR_SINR0 && word <= ADDR_SINR0 + 16'h3C))
         return REG_SETTINGS;
       if (word == ADDR_CB_DATA7)
         return REG_COMMIT;
@@ -374,6 +379,8 @@
         return 32'h0000_0003;
       if (word == ADDR_CB_INDEX)
         return 32'h0000_00FF;
+      if (word == ADDR_CORR_LIMIT)
+        return 32'h0000_1FFF;
       if (word >= ADDR_SINR0)
         return 32'h0000_FFFF;
       return 32'hFFFF_FFFF;
@@ -386,6 +393,7 @@
       register_ambiguous.delete();
       register_value[ADDR_CTRL] = CTRL_DEFAULT;
       register_value[ADDR_CB_INDEX] = 0;
+      register_value[ADDR_CORR_LIMIT] = {19'd0, CORR_LIMIT_DEFAULT};
       for (int k = 0; k < 8; k++)
         register_value[ADDR_CB_DATA0 + 4*k] = 0;
       for (int c = 0; c < 16; c++)
@@ -402,6 +410,7 @@
       version.ctrl = register_value[ADDR_CTRL];
       for (int c = 0; c < 16; c++)
         version.sinr[c] = register_value[ADDR_SINR0 + 4*c][15:0];
+      version.corr_limit = register_value[ADDR_CORR_LIMIT][12:0];
       version.discarded = 1'b0;
       return version;
     endfunction
@@ -413,6 +422,7 @@
       settings_log.delete();
       version.ctrl = CTRL_DEFAULT;
       version.sinr = SINR_DEFAULT;
+      version.corr_limit = CORR_LIMIT_DEFAULT;
       version.accept_edge = cycle;
       version.done_edge = cycle;
       version.status = DONE;
@@ -454,14 +464,17 @@
     // HYPOTHESES FOR ONE SET
     // A set reads one table version, one settings version and, for each beam, one
     // commit. Every choice that the timing of the ports allows is tried.
-    function void settings_choices(longint accept_edge, longint start_edge, ref settings_version choices [$]);
+    // The evaluator takes at most one group per cycle, so a set's fetch starts at
+    // least one cycle per group before its first result beat. A settings write
+    // accepted at or after that bound reached the core after the fetch started.
+    function void settings_choices(longint accept_edge, longint fetch_bound, ref settings_version choices [$]);
       int first = 0;
       choices.delete();
       foreach (settings_log[k])
         if (settings_log[k].status == DONE && settings_log[k].done_edge < accept_edge)
           first = k;
       for (int k = first; k < settings_log.size(); k++)
-        if (k == first || settings_log[k].accept_edge < start_edge)
+        if (k == first || settings_log[k].accept_edge < fetch_bound)
           choices.push_back(settings_log[k]);
     endfunction
 
@@ -503,7 +516,16 @@
         return;
       end
 
-      settings_choices(command.accept_edge, start_edge, sinr_choices);
+      settings_choices(command.accept_edge, start_edge - gre_model::group_count(command.n), sinr_choices);
+      limit_choices = 0;
+      foreach (sinr_choices[s]) begin
+        bit repeated = 1'b0;
+        for (int k = 0; k < s; k++)
+          if (sinr_choices[k].corr_limit == sinr_choices[s].corr_limit)
+            repeated = 1'b1;
+        if (!repeated)
+          limit_choices++;
+      end
       for (int version = command.report_low; version <= report_high; version++) begin
         candidate_entries_t entry;
         int beam_index [$];
@@ -557,7 +579,8 @@
           end
           foreach (sinr_choices[s]) begin
             sinr_table_t sinr = sinr_choices[s].sinr;
-            expected = gre_model::evaluate_set(command.n, command.tag, command.ue, entry, beam, sinr);
+            expected = gre_model::evaluate_set(command.n, command.tag, command.ue, entry, beam, sinr,
+                                               sinr_choices[s].corr_limit);
             hypotheses++;
             if (!have_first) begin
               first_expected = expected;
@@ -566,6 +589,7 @@
             if (!matched && bench_tools::replies_equal(expected, reply_beats)) begin
               matched = 1'b1;
               matched_version = version;
+              matched_limit = sinr_choices[s].corr_limit;
               matched_beams.delete();
               foreach (beam_index[b])
                 matched_beams[beam_index[b]] = chosen[b];
@@ -1081,6 +1105,8 @@
       else if (!read_value_allowed(word, r_data_seen, read_accept_edge))
         fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", word, r_data_seen,
                        register_value[word] & register_mask(word)));
+      else if (kind == REG_SETTINGS && (r_data_seen & ~register_mask(word)) != 0)
+        fail($sformatf("register 0x%03h reads 0x%08h, bits outside its fields must read 0", word, r_data_seen));
     endfunction
 
     function void check_status(bit [31:0] status, longint edge_index);
diff -ruN a/tb/gre_tb_tests.svh b/tb/gre_tb_tests.svh
--- a/tb/gre_tb_tests.svh
+++ b/tb/gre_tb_tests.svh
@@ -932,6 +932,638 @@
     read_all_registers();
   endtask
 
+  // CORRELATION LIMIT SET-UPS
+  int orthogonal_beams [$] = '{0, 4, 8, 12, 64, 68, 72, 76, 128, 132, 136, 140, 192, 196, 200, 204};
+  beam_t full_scale_beam = {16{16'h7F7F}};
+
+  // Bits above the field carry noise, which the register must drop.
+  task automatic set_limit(bit [12:0] limit);
+    write_register(ADDR_CORR_LIMIT, {19'($urandom), limit});
+  endtask
+
+  // Squared correlation of two UEs as a set started now would see it.
+  function automatic bit [12:0] ue_corr(int first, int second);
+    entry_t entry_a = board.fill_table[first];
+    entry_t entry_c = board.fill_table[second];
+    beam_t beam_a = '0;
+    beam_t beam_c = '0;
+    if (gre_model::entry_valid(entry_a))
+      beam_a = board.loaded_beams[gre_model::entry_i1(entry_a)];
+    if (gre_model::entry_valid(entry_c))
+      beam_c = board.loaded_beams[gre_model::entry_i1(entry_c)];
+    return gre_model::correlation(beam_a, gre_model::entry_i2(entry_a), beam_c, gre_model::entry_i2(entry_c));
+  endfunction
+
+  // Score of a group in a reply, or -1 if the reply does not list it.
+  function automatic int group_score(reply_t reply, int index);
+    for (int p = 0; p < 8; p++)
+      if (reply[p][25:16] == index)
+        return reply[p][15:0];
+    return -1;
+  endfunction
+
+  function automatic reply_t limit_model(int n, ue_list_t ue, bit [12:0] limit);
+    return board.model_reply(n, ue, board.settled_settings().sinr, limit);
+  endfunction
+
+  function automatic void expect_reply(int n, ue_list_t ue, bit [12:0] limit);
+    reply_t expected = limit_model(n, ue, limit);
+    for (int p = 0; p < 8; p++)
+      if (board.reply_beats[p][55:0] != expected[p][55:0])
+        fail($sformatf("at limit %0d beat %0d is %s, expected %s", limit, p, gre_model::beat_text(board.reply_beats[p]),
+                       gre_model::beat_text(expected[p])));
+  endfunction
+
+  // Runs one set at the limit that the core holds. The other limit must give
+  // another reply, so that the set shows which one was used.
+  task automatic limit_set(int n, ue_list_t ue, bit [12:0] limit, bit [12:0] other);
+    if (other != limit && bench_tools::replies_equal(limit_model(n, ue, limit), limit_model(n, ue, other)))
+      fail($sformatf("testbench: limits %0d and %0d give the same reply", limit, other));
+    send_command(n, ue);
+    settle_commands();
+    expect_reply(n, ue, limit);
+  endtask
+
+  // A random set whose reply differs between the two limits.
+  function automatic ue_list_t distinguishing_set(int n, int first_ue, int last_ue, bit distinct, bit [12:0] limit,
+                                                  bit [12:0] other);
+    ue_list_t ue;
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      ue = random_ues(n, first_ue, last_ue, distinct);
+      if (!bench_tools::replies_equal(limit_model(n, ue, limit), limit_model(n, ue, other)))
+        return ue;
+    end
+    fail($sformatf("testbench: no set of UEs %0d to %0d tells limits %0d and %0d apart", first_ue, last_ue, limit, other));
+    return ue;
+  endfunction
+
+  // The group keeps its score at the pass limit and scores 0 at the cut limit. A
+  // design that cut it at the pass limit, or kept it at the cut limit, would list
+  // it with another score.
+  task automatic limit_case(int n, ue_list_t ue, int group, bit [12:0] pass_limit, bit [12:0] cut_limit);
+    reply_t cut_reply = limit_model(n, ue, cut_limit);
+    int open_score = group_score(limit_model(n, ue, pass_limit), group);
+    if (open_score <= 0 || group_score(cut_reply, group) > 0 || open_score <= cut_reply[7][15:0])
+      fail($sformatf("testbench: group %0d of UEs %0d,%0d,%0d,%0d does not show limits %0d and %0d",
+                     group, ue[0], ue[1], ue[2], ue[3], pass_limit, cut_limit));
+    set_limit(pass_limit);
+    limit_set(n, ue, pass_limit, cut_limit);
+    if (group_score(board.reply_beats, group) != open_score)
+      fail($sformatf("group %0d scores %0d at limit %0d, expected %0d", group, group_score(board.reply_beats, group),
+                     pass_limit, open_score));
+    set_limit(cut_limit);
+    limit_set(n, ue, cut_limit, pass_limit);
+    if (group_score(board.reply_beats, group) > 0)
+      fail($sformatf("group %0d scores %0d at limit %0d, expected 0", group, group_score(board.reply_beats, group),
+                     cut_limit));
+  endtask
+
+  // 13. CORRELATION LIMIT AT ITS RESET VALUE
+  // UEs 0 and 1 share the full-scale beam and correlate at 8191, the largest corr.
+  // UE 2 is orthogonal to both, so triple (0,1,2) scores UE 2's rate while the
+  // limit is 8191 and 0 below it.
+  task automatic test_limit_reset();
+    int beams [$] = '{4, 8, 1, 17, 33};
+    ue_list_t corner = ue_list('{0, 1, 2, 3});
+    bit [31:0] value;
+    cycle_limit = 60000;
+    start_run();
+    read_register(ADDR_CORR_LIMIT, value);
+    if (value != 32'h0000_1FFF)
+      fail($sformatf("CORR_LIMIT reads 0x%08h after reset, expected 0x00001fff", value));
+    load_standard(beams);
+    load_beam(250, full_scale_beam);
+    load_random('{251, 252}, 127);
+    beams.push_back(250);
+    beams.push_back(251);
+    beams.push_back(252);
+
+    send_report(0, 250, 0, 0, 2);
+    send_report(1, 250, 0, 1, 3);
+    send_report(2, 4, 1, 2, 15);
+    send_report(3, 8, 2, 3, 1);
+    for (int ue = 4; ue < 40; ue++)
+      send_report(ue, beams[$urandom_range(beams.size() - 1)], $urandom_range(3), $urandom_range(3),
+                  $urandom_range(15, 1), ue == 39);
+    settle_reports();
+    if (ue_corr(0, 1) != 13'd8191 || ue_corr(0, 2) != 0 || ue_corr(1, 2) != 0)
+      fail("testbench: UEs 0, 1 and 2 do not correlate at 8191, 0 and 0");
+
+    limit_set(4, corner, 13'h1FFF, 13'd8190);
+    if (group_score(board.reply_beats, 3) != gre_model::member_rate(SINR_DEFAULT[15], 13'd4096))
+      fail($sformatf("triple (0,1,2) with a pair at corr 8191 scores %0d at the reset value, expected %0d",
+                     group_score(board.reply_beats, 3), gre_model::member_rate(SINR_DEFAULT[15], 13'd4096)));
+
+    // random sets at the reset value
+    for (int k = 0; k < 10; k++) begin
+      int n = $urandom_range(board.candidates_max, 4);
+      send_command(n, random_ues(n, 0, 39, $urandom_range(1)));
+    end
+    settle_commands();
+
+    // reset value with all bits set
+    write_register(ADDR_CORR_LIMIT, 32'hFFFF_FFFF);
+    read_register(ADDR_CORR_LIMIT, value);
+    if (value != 32'h0000_1FFF)
+      fail($sformatf("CORR_LIMIT reads 0x%08h after a write of 0xffffffff, expected 0x00001fff", value));
+    limit_set(4, corner, 13'h1FFF, 13'd8190);
+
+    // A control reset returns the register to 0x1FFF while the core keeps 8190
+    // until the next settings write copies the group.
+    set_limit(13'd8190);
+    limit_set(4, corner, 13'd8190, 13'h1FFF);
+    core_tick();
+    #(random_phase());
+    pulse_reset(1'b0, 1'b1, 0, 8);
+    wait_both_open();
+    read_register(ADDR_CORR_LIMIT, value);
+    if (value != 32'h0000_1FFF)
+      fail($sformatf("CORR_LIMIT reads 0x%08h after a control reset, expected 0x00001fff", value));
+    limit_set(4, corner, 13'd8190, 13'h1FFF);
+    set_sinr(15, SINR_DEFAULT[15]);
+    limit_set(4, corner, 13'h1FFF, 13'd8190);
+    read_all_registers();
+  endtask
+
+  // 14. LIMIT 0
+  // Every listed group with a nonzero score must have all its pairs at corr 0.
+  function automatic void check_zero_limit();
+    for (int p = 0; p < 8; p++) begin
+      result_beat_t beat = board.reply_beats[p];
+      int members [$];
+      members.push_back(beat[39:32]);
+      members.push_back(beat[47:40]);
+      if (beat[26])
+        members.push_back(beat[55:48]);
+      foreach (members[a])
+        foreach (members[c])
+          if (a < c && beat[15:0] != 0 && ue_corr(members[a], members[c]) != 0)
+            fail($sformatf("group %0d scores %0d at limit 0 with UEs %0d and %0d at corr %0d", beat[25:16], beat[15:0],
+                           members[a], members[c], ue_corr(members[a], members[c])));
+    end
+  endfunction
+
+  task automatic test_limit_zero();
+    int near [$] = '{1, 2, 16, 17};
+    int randoms [$] = '{240, 241, 242, 243};
+    int beams [$];
+    ue_list_t ue;
+    bit [31:0] value;
+    cycle_limit = 80000;
+    start_run();
+    load_standard(orthogonal_beams);
+    load_standard(near);
+    load_random(randoms, 50);
+    beams = {orthogonal_beams, near, randoms};
+    set_limit(13'd0);
+    read_register(ADDR_CORR_LIMIT, value);
+    if (value != 0)
+      fail($sformatf("CORR_LIMIT reads 0x%08h after a write of 0", value));
+
+    // UEs 0 to 14 on orthogonal beams, 16 and 17 on beam 0 two co-phase steps
+    // apart, 15 on the neighbour beam 1 at the co-phase of 16, 48 never reported
+    for (int u = 0; u < 15; u++)
+      send_report(u, orthogonal_beams[u + 1], $urandom_range(3), $urandom_range(3), $urandom_range(15, 1));
+    send_report(15, 1, 0, 0, 12);
+    send_report(16, 0, 0, 0, 15);
+    send_report(17, 0, 2, 0, 14);
+    for (int u = 18; u < 48; u++)
+      send_report(u, beams[$urandom_range(beams.size() - 1)], $urandom_range(3), $urandom_range(3),
+                  $urandom_range(15, 1), u == 47);
+    settle_reports();
+    if (ue_corr(16, 17) != 0 || ue_corr(15, 16) == 0)
+      fail("testbench: UEs 15, 16 and 17 do not correlate as planned");
+
+    // orthogonal set, nothing cut
+    ue = random_ues(12, 0, 14);
+    if (!bench_tools::replies_equal(limit_model(12, ue, 13'd0), limit_model(12, ue, 13'h1FFF)))
+      fail("testbench: UEs 0 to 14 correlate");
+    limit_set(12, ue, 13'd0, 13'd0);
+    check_zero_limit();
+
+    // beam 0 pair passes, beam 1 cut
+    limit_set(4, ue_list('{16, 17, 15, 0}), 13'd0, 13'h1FFF);
+    check_zero_limit();
+    limit_set(5, ue_list('{15, 16, 48, 17, 3}), 13'd0, 13'h1FFF);
+    check_zero_limit();
+
+    for (int k = 0; k < 12; k++) begin
+      int n = $urandom_range(board.candidates_max, 4);
+      limit_set(n, distinguishing_set(n, 0, 48, 1'b1, 13'd0, 13'h1FFF), 13'd0, 13'h1FFF);
+      check_zero_limit();
+    end
+    read_all_registers();
+  endtask
+
+  // 15. LIMIT EQUAL TO AND ONE BELOW A PAIR CORRELATION
+  // The pair is candidates 0 and 1. Pair (0,1) shows the limit while its own score
+  // is not 0; at corr 4096 and above, triple (0,1,2) with an orthogonal third
+  // member shows it.
+  task automatic test_limit_edge();
+    int randoms [$] = '{240, 241, 242, 243, 244, 245};
+    int found = 0;
+    cycle_limit = 80000;
+    start_run();
+    load_standard('{0, 1, 4});
+    load_beam(250, full_scale_beam);
+    load_random(randoms, 60);
+
+    // UEs 0, 1 and 2 on beam 0 at co-phase 0, 1 and 0, 3 on the orthogonal beam 4,
+    // 4 and 5 on the full-scale beam, 6 on beam 1, 7 never reported
+    send_report(0, 0, 0, 0, 15);
+    send_report(1, 0, 1, 0, 13);
+    send_report(2, 0, 0, 0, 11);
+    send_report(3, 4, 0, 0, 14);
+    send_report(4, 250, 0, 0, 9);
+    send_report(5, 250, 0, 0, 10);
+    send_report(6, 1, 0, 0, 12);
+    for (int u = 8; u < 32; u++)
+      send_report(u, randoms[$urandom_range(randoms.size() - 1)], $urandom_range(3), 0, $urandom_range(15, 8), u == 31);
+    settle_reports();
+    if (ue_corr(0, 1) != 13'd2048 || ue_corr(0, 2) != 13'd4096 || ue_corr(4, 5) != 13'd8191 || ue_corr(0, 6) == 0)
+      fail("testbench: UEs 0 to 6 do not correlate as planned");
+
+    limit_case(4, ue_list('{0, 1, 3, 7}), 0, 13'd2048, 13'd2047);
+    limit_case(4, ue_list('{0, 2, 3, 7}), 3, 13'd4096, 13'd4095);
+    limit_case(4, ue_list('{4, 5, 3, 7}), 3, 13'd8191, 13'd8190);
+    limit_case(4, ue_list('{0, 6, 3, 7}), 0, ue_corr(0, 6), ue_corr(0, 6) - 13'd1);
+
+    // pairs on random beams
+    for (int attempt = 0; attempt < 200 && found < 6; attempt++) begin
+      ue_list_t ue = random_ues(4, 8, 31);
+      bit [12:0] corr = ue_corr(ue[0], ue[1]);
+      reply_t cut_reply;
+      int open_score;
+      ue[2] = 8'd7;
+      if (corr == 0 || corr >= 13'd4096)
+        continue;
+      cut_reply = limit_model(4, ue, corr - 13'd1);
+      open_score = group_score(limit_model(4, ue, corr), 0);
+      if (open_score <= cut_reply[7][15:0])
+        continue;
+      limit_case(4, ue, 0, corr, corr - 13'd1);
+      found++;
+    end
+    if (found < 6)
+      fail($sformatf("testbench: %0d random pairs found that show the limit, expected 6", found));
+    read_all_registers();
+  endtask
+
+  // 16. A TRIPLE CUT BY ONE OF ITS PAIRS
+  // Triple (0,1,2) has one pair above the cut limit and two at or below it, and
+  // the three orders put that pair at (0,1), (0,2) and (1,2). UE 3 has no report.
+  task automatic triple_orders(int high_a, int high_c, int third, bit [12:0] pass_limit, bit [12:0] cut_limit);
+    limit_case(4, ue_list('{high_a, high_c, third, 3}), 3, pass_limit, cut_limit);
+    limit_case(4, ue_list('{high_a, third, high_c, 3}), 3, pass_limit, cut_limit);
+    limit_case(4, ue_list('{third, high_a, high_c, 3}), 3, pass_limit, cut_limit);
+  endtask
+
+  task automatic test_limit_triple();
+    int randoms [$] = '{240, 241, 242, 243, 244, 245};
+    int found = 0;
+    cycle_limit = 100000;
+    start_run();
+    load_standard('{0, 4});
+    load_random(randoms, 60);
+
+    // UEs 0 and 1 on beam 0 one co-phase step apart, 2 on the orthogonal beam 4
+    send_report(0, 0, 0, 0, 15);
+    send_report(1, 0, 1, 0, 13);
+    send_report(2, 4, 0, 0, 11);
+    for (int u = 8; u < 32; u++)
+      send_report(u, randoms[$urandom_range(randoms.size() - 1)], $urandom_range(3), 0, $urandom_range(15, 8), u == 31);
+    settle_reports();
+    if (ue_corr(0, 1) != 13'd2048 || ue_corr(0, 2) != 0 || ue_corr(1, 2) != 0)
+      fail("testbench: UEs 0, 1 and 2 do not correlate at 2048, 0 and 0");
+    triple_orders(0, 1, 2, 13'd2048, 13'd2047);
+    triple_orders(0, 1, 2, 13'd2048, 13'd0);
+
+    // random triples, middle corr as the limit
+    for (int attempt = 0; attempt < 200 && found < 3; attempt++) begin
+      ue_list_t pick = random_ues(3, 8, 31);
+      bit [12:0] corr [3];
+      int order [3] = '{0, 1, 2};
+      bit usable = 1'b1;
+      corr[0] = ue_corr(pick[0], pick[1]);
+      corr[1] = ue_corr(pick[0], pick[2]);
+      corr[2] = ue_corr(pick[1], pick[2]);
+      order.sort() with (corr[item]);
+      if (corr[order[1]] == corr[order[2]])
+        continue;
+      // high pair and third member
+      begin
+        int high_a = (order[2] == 2) ? pick[1] : pick[0];
+        int high_c = (order[2] == 0) ? pick[1] : pick[2];
+        int third = (order[2] == 0) ? pick[2] : (order[2] == 1) ? pick[1] : pick[0];
+        ue_list_t orders [3];
+        orders[0] = ue_list('{high_a, high_c, third, 3});
+        orders[1] = ue_list('{high_a, third, high_c, 3});
+        orders[2] = ue_list('{third, high_a, high_c, 3});
+        foreach (orders[k]) begin
+          reply_t cut_reply = limit_model(4, orders[k], corr[order[1]]);
+          if (group_score(limit_model(4, orders[k], corr[order[2]]), 3) <= cut_reply[7][15:0])
+            usable = 1'b0;
+        end
+        if (!usable)
+          continue;
+        triple_orders(high_a, high_c, third, corr[order[2]], corr[order[1]]);
+        found++;
+      end
+    end
+    if (found < 3)
+      fail($sformatf("testbench: %0d random triples found that show the limit, expected 3", found));
+    read_all_registers();
+  endtask
+
+  // 17. A UE TWICE IN A SET
+  // UE 0 correlates with itself at 4096, UE 1 is orthogonal to it, UE 2 sits on a
+  // random beam and UE 3 has no report, so it correlates at 0 even with itself.
+  task automatic test_limit_repeat();
+    int randoms [$] = '{240, 241, 242, 243};
+    int found = 0;
+    bit [12:0] self_corr;
+    cycle_limit = 100000;
+    start_run();
+    load_standard('{0, 4});
+    load_random(randoms, 60);
+    send_report(0, 0, 0, 0, 15);
+    send_report(1, 4, 2, 0, 12);
+    send_report(2, 240, 1, 0, 14);
+    for (int u = 8; u < 24; u++)
+      send_report(u, randoms[$urandom_range(randoms.size() - 1)], $urandom_range(3), 0, $urandom_range(15, 6), u == 23);
+    settle_reports();
+    self_corr = ue_corr(2, 2);
+    if (ue_corr(0, 0) != 13'd4096 || ue_corr(0, 1) != 0 || ue_corr(3, 3) != 0 || self_corr == 0 || self_corr >= 13'd4096)
+      fail("testbench: UEs 0 to 3 do not correlate as planned");
+
+    // repeat at each pair of the triple
+    limit_case(4, ue_list('{0, 0, 1, 3}), 3, 13'd4096, 13'd4095);
+    limit_case(4, ue_list('{0, 1, 0, 3}), 3, 13'd4096, 13'd4095);
+    limit_case(4, ue_list('{1, 0, 0, 3}), 3, 13'd4096, 13'd4095);
+    limit_case(4, ue_list('{2, 2, 3, 1}), 0, self_corr, self_corr - 13'd1);
+
+    // UE 3 three times passes limit 0
+    set_limit(13'd0);
+    limit_set(4, ue_list('{3, 3, 1, 3}), 13'd0, 13'd0);
+    if (group_score(board.reply_beats, 3) != gre_model::member_rate(SINR_DEFAULT[12], 13'd4096))
+      fail($sformatf("triple of UE 3 twice and UE 1 scores %0d at limit 0, expected %0d", group_score(board.reply_beats, 3),
+                     gre_model::member_rate(SINR_DEFAULT[12], 13'd4096)));
+
+    // random sets with repeats
+    for (int attempt = 0; attempt < 200 && found < 6; attempt++) begin
+      int n = $urandom_range(board.candidates_max, 4);
+      ue_list_t ue = random_ues(n, 8, 23, 1'b0);
+      int first = $urandom_range(n - 1);
+      int repeat_at = -1;
+      bit [12:0] corr;
+      for (int k = 0; k < n; k++)
+        if (k != first && ue[k] == ue[first])
+          repeat_at = k;
+      if (repeat_at < 0)
+        continue;
+      corr = ue_corr(ue[first], ue[first]);
+      if (corr == 0 || bench_tools::replies_equal(limit_model(n, ue, corr), limit_model(n, ue, corr - 13'd1)))
+        continue;
+      set_limit(corr);
+      limit_set(n, ue, corr, corr - 13'd1);
+      set_limit(corr - 13'd1);
+      limit_set(n, ue, corr - 13'd1, corr);
+      found++;
+    end
+    if (found < 6)
+      fail($sformatf("testbench: %0d random sets with a repeated UE found that show the limit, expected 6", found));
+    read_all_registers();
+  endtask
+
+  // 18. LIMIT CHANGED BETWEEN SETS
+  // A random set and a limit under which its reply differs from the one at the
+  // previous limit. Kinds: 0 limit 0, 1 the reset value, 2 the corr of a pair in
+  // the set, 3 one below it, 4 any value.
+  function automatic bit [12:0] changed_limit(int n, int kind, bit [12:0] previous, output ue_list_t ue);
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      bit [12:0] limit = 13'($urandom);
+      int a = $urandom_range(n - 1);
+      int c = $urandom_range(n - 1);
+      ue = random_ues(n, 0, 47, $urandom_range(1));
+      if (kind == 0)
+        limit = 13'd0;
+      else if (kind == 1)
+        limit = 13'h1FFF;
+      else if (kind == 2)
+        limit = ue_corr(ue[a], ue[c]);
+      else if (kind == 3)
+        limit = ue_corr(ue[a], ue[c]) - 13'd1;
+      if (!bench_tools::replies_equal(limit_model(n, ue, limit), limit_model(n, ue, previous)))
+        return limit;
+    end
+    fail($sformatf("testbench: no set shows a change from limit %0d", previous));
+    return previous;
+  endfunction
+
+  task automatic test_limit_change();
+    int beams [$] = '{0, 1, 2, 4, 5, 16, 17, 33, 64};
+    bit [12:0] previous = 13'h1FFF;
+    bit [31:0] value;
+    cycle_limit = 120000;
+    start_run();
+    load_standard(beams);
+    load_random(random_set, 60);
+    beams = {beams, random_set};
+    report_population(0, 47, beams);
+
+    for (int round = 0; round < 20; round++) begin
+      int n = $urandom_range(board.candidates_max, 4);
+      ue_list_t ue;
+      bit [12:0] limit;
+      if (round % 4 == 3)
+        set_sinr($urandom_range(15, 1), 16'($urandom_range(16'hFFFF, 16'h0100)));
+      limit = changed_limit(n, round % 5, previous, ue);
+      set_limit(limit);
+      if (round % 4 == 1)
+        write_register(ADDR_CTRL, 32'h3);
+      limit_set(n, ue, limit, previous);
+      previous = limit;
+    end
+
+    // Writes while sets run back to back. A set accepted before the write's
+    // response may use either limit, but one for all its groups.
+    for (int round = 0; round < 6; round++) begin
+      for (int k = 0; k < 4; k++) begin
+        int n = $urandom_range(board.candidates_max, 4);
+        send_command(n, random_ues(n, 0, 47));
+      end
+      core_tick($urandom_range(1200, 20));
+      set_limit(13'($urandom_range(4096)));
+      settle_commands();
+    end
+    read_register(ADDR_CORR_LIMIT, value);
+    read_all_registers();
+  endtask
+
+  // 19. LIMIT WRITTEN WHILE A SET IS EVALUATED
+  // Candidates 0 to 9 sit on orthogonal beams, 10 and 11 on beam 0 one co-phase
+  // step apart (corr 2048). Only groups that hold both 10 and 11 depend on the
+  // limit, and all of them are in column 11, which the evaluator reaches about
+  // 290 cycles into the set. The write lands before that, and the set must still
+  // show the old limit for those groups.
+  task automatic test_limit_midset();
+    ue_list_t ue = ue_list('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11});
+    bit [12:0] limits [4] = '{13'h1FFF, 13'd2047, 13'd2048, 13'd0};
+    int crowded [$] = '{0, 1, 4, 5};
+    cycle_limit = 60000;
+    start_run();
+    load_standard(orthogonal_beams);
+    load_standard('{1, 5});
+    for (int u = 0; u < 10; u++)
+      send_report(u, orthogonal_beams[u + 1], $urandom_range(3), 0, $urandom_range(6, 1));
+    send_report(10, 0, 0, 0, 15);
+    send_report(11, 0, 1, 0, 14);
+    for (int u = 12; u < 48; u++)
+      send_report(u, crowded[$urandom_range(3)], $urandom_range(3), 0, $urandom_range(15, 1), u == 47);
+    settle_reports();
+    for (int a = 0; a < 12; a++)
+      for (int c = a + 1; c < 12; c++)
+        if (ue_corr(a, c) != ((a == 10 && c == 11) ? 13'd2048 : 13'd0))
+          fail($sformatf("testbench: UEs %0d and %0d correlate at %0d", a, c, ue_corr(a, c)));
+
+    for (int round = 0; round < 12; round++) begin
+      bit [12:0] old_limit = limits[round % 4];
+      bit [12:0] new_limit = limits[(round + 1) % 4];
+      ue_list_t set_ue = ue;
+      int checked = board.replies_checked;
+      longint accepted;
+      longint write_done;
+      if (board.settled_settings().corr_limit != old_limit)
+        fail("testbench: the core does not hold the old limit");
+
+      // random sets in the last rounds
+      if (round >= 8)
+        set_ue = distinguishing_set(12, 12, 47, 1'b1, old_limit, new_limit);
+      else if (bench_tools::replies_equal(limit_model(12, ue, old_limit), limit_model(12, ue, new_limit)))
+        fail($sformatf("testbench: limits %0d and %0d give the same reply", old_limit, new_limit));
+
+      send_command(12, set_ue);
+      while (board.expected_commands.size() == 0)
+        core_tick();
+      accepted = board.cmd_fire_edge;
+      core_tick($urandom_range(200, 120));
+      set_limit(new_limit);
+      write_done = board.b_fire_edge;
+      send_command(12, set_ue);
+
+      while (board.replies_checked == checked)
+        core_tick();
+      $display("round %0d: limit %0d to %0d written %0d cycles after the command, first result beat after %0d",
+               round, old_limit, new_limit, write_done - accepted, board.reply_start_edge - accepted);
+      if (write_done >= board.reply_start_edge)
+        fail("testbench: the write ended after the reply started");
+      if (board.limit_choices != 1)
+        fail("testbench: the write came too early to bind the set to the old limit");
+      expect_reply(12, set_ue, old_limit);
+
+      while (board.replies_checked == checked + 1)
+        core_tick();
+      if (board.limit_choices != 1)
+        fail("testbench: the next set was free to use either limit");
+      expect_reply(12, set_ue, new_limit);
+      settle_commands();
+    end
+  endtask
+
+  // 20. CORR_LIMIT ACCESS, STROBES AND WRITES CUT BY A CORE RESET
+  // UEs 0 and 1 correlate at 2048 and UE 2 is orthogonal to both, so every limit
+  // below 2048 shows in the set.
+  task automatic limit_reports();
+    send_report(0, 0, 0, 0, 15);
+    send_report(1, 0, 1, 0, 13);
+    send_report(2, 4, 0, 0, 11, 1'b1);
+    settle_reports();
+  endtask
+
+  task automatic test_limit_access();
+    ue_list_t ue = ue_list('{0, 1, 2, 3});
+    bit [31:0] patterns [6] = '{32'h0000_0000, 32'h0000_1FFF, 32'hFFFF_E000, 32'hFFFF_FFFF, 32'h1234_5678, 32'hA5A5_0ACE};
+    bit [31:0] value;
+    bit [1:0] response;
+    bit completed;
+    longint start;
+    longint span;
+    int cut = 0;
+    int after_reset = 0;
+    cycle_limit = 150000;
+    start_run();
+    load_standard('{0, 4});
+    limit_reports();
+
+    // read back through the aliases
+    foreach (patterns[k]) begin
+      axi_write(ADDR_CORR_LIMIT + 16'(k % 4), patterns[k], response, completed);
+      if (!completed || response != OKAY)
+        fail($sformatf("CORR_LIMIT write of 0x%08h answered %0d", patterns[k], response));
+      axi_read(ADDR_CORR_LIMIT + 16'((k + 1) % 4), value, response, completed);
+      if (!completed || response != OKAY || value != (patterns[k] & 32'h0000_1FFF))
+        fail($sformatf("CORR_LIMIT reads 0x%08h (response %0d) after a write of 0x%08h", value, response, patterns[k]));
+    end
+
+    // partial strobes
+    set_limit(13'd2048);
+    limit_set(4, ue, 13'd2048, 13'd2047);
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      axi_write(ADDR_CORR_LIMIT, (strobe % 2 == 0) ? 32'h0 : $urandom, response, completed, 4'(strobe));
+      if (!completed || response != SLVERR)
+        fail($sformatf("CORR_LIMIT write with strobe %b answered %0d, expected SLVERR", 4'(strobe), response));
+      read_register(ADDR_CORR_LIMIT, value);
+      if (value != 32'd2048)
+        fail($sformatf("CORR_LIMIT reads 0x%08h after a write with strobe %b, expected 0x00000800", value, 4'(strobe)));
+      if (strobe % 5 == 4)
+        limit_set(4, ue, 13'd2048, 13'd2047);
+    end
+
+    // A core reset in every cycle of the transfer. The register keeps the written
+    // value whatever the response, and the core's copy returns to the reset value
+    // unless the write reached the core after the reset.
+    start = core_cycle;
+    set_limit(13'd2048);
+    span = core_cycle - start + 6;
+    for (int offset = 0; offset < span; offset++) begin
+      bit [12:0] written = 13'($urandom_range(2047));
+      bit [12:0] core_limit;
+      fork
+        axi_write(ADDR_CORR_LIMIT, {19'd0, written}, response, completed);
+        begin
+          core_tick(offset);
+          #(random_phase());
+          pulse_reset(1'b1, 1'b0, 8 + $urandom_range(3), 0);
+        end
+      join
+      wait_both_open();
+      if (!completed)
+        fail("CORR_LIMIT write not completed across a core reset");
+      else if (response == SLVERR)
+        cut++;
+      read_register(ADDR_CORR_LIMIT, value);
+      if (value != {19'd0, written})
+        fail($sformatf("CORR_LIMIT reads 0x%08h after a write of %0d answered %0d across a core reset", value, written,
+                       response));
+      core_limit = board.settled_settings().corr_limit;
+      if (core_limit == written)
+        after_reset++;
+      else if (core_limit != 13'h1FFF)
+        fail("testbench: the core holds neither the reset value nor the written limit");
+      limit_reports();
+      limit_set(4, ue, core_limit, (core_limit == written) ? 13'h1FFF : written);
+
+      // CTRL write copies the group
+      write_register(ADDR_CTRL, 32'h3);
+      limit_set(4, ue, written, 13'h1FFF);
+    end
+    $display("CORR_LIMIT writes across a core reset: %0d in all, %0d answered SLVERR, %0d reached the core after it",
+             span, cut, after_reset);
+    if (cut == 0)
+      fail("testbench: no CORR_LIMIT write was cut by a core reset");
+    read_all_registers();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -946,6 +1578,14 @@
       "random": test_random();
       "codebook_replace": test_codebook_replace();
       "write_timing": test_write_timing();
+      "limit_reset": test_limit_reset();
+      "limit_zero": test_limit_zero();
+      "limit_edge": test_limit_edge();
+      "limit_triple": test_limit_triple();
+      "limit_repeat": test_limit_repeat();
+      "limit_change": test_limit_change();
+      "limit_midset": test_limit_midset();
+      "limit_access": test_limit_access();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
