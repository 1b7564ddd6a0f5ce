diff -ruN a/rtl/gre.sv b/rtl/gre.sv
--- a/rtl/gre.sv
+++ b/rtl/gre.sv
@@ -108,6 +108,7 @@
   logic         settings_req;
   logic [1:0]   settings_ctrl;
   logic [255:0] settings_sinr;
+  logic [12:0]  settings_corr_limit;
   logic         settings_ack;
   logic         commit_req;
   logic [7:0]   commit_index;
@@ -144,6 +145,7 @@
     .settings_req  (settings_req),
     .settings_ctrl (settings_ctrl),
     .settings_sinr (settings_sinr),
+    .settings_corr_limit (settings_corr_limit),
     .settings_ack  (settings_ack),
     .commit_req    (commit_req),
     .commit_index  (commit_index),
@@ -237,6 +239,7 @@
   logic [2*N-1:0]  cand_i2;
   logic            set_start;
   logic [4:0]      set_n;
+  logic [12:0]     set_corr_limit;
   logic            engine_busy;
   logic            rank_taken;
   logic [7:0]      set_tag;
@@ -256,6 +259,7 @@
     .settings_req  (settings_req),
     .settings_ctrl (settings_ctrl),
     .settings_sinr (settings_sinr),
+    .settings_corr_limit (settings_corr_limit),
     .settings_ack  (settings_ack),
     .enable        (enable),
     .swap_on_tlast (swap_on_tlast),
@@ -279,6 +283,7 @@
     .cand_i2       (cand_i2),
     .set_start     (set_start),
     .set_n         (set_n),
+    .set_corr_limit (set_corr_limit),
     .engine_busy   (engine_busy),
     .rank_taken    (rank_taken),
     .set_tag       (set_tag),
@@ -457,6 +462,7 @@
     .corr_ac    (corr_ac),
     .corr_bc    (corr_bc),
     .cand_sinr  (cand_sinr),
+    .corr_limit (set_corr_limit),
     .out_valid  (eval_valid),
     .out_last   (eval_last),
     .out_triple (eval_triple),
diff -ruN a/rtl/gre_csr.sv b/rtl/gre_csr.sv
--- a/rtl/gre_csr.sv
+++ b/rtl/gre_csr.sv
@@ -35,6 +35,7 @@
   output logic         settings_req,
   output logic [1:0]   settings_ctrl,
   output logic [255:0] settings_sinr,
+  output logic [12:0]  settings_corr_limit,
   input  logic         settings_ack,
 
   // CODEBOOK COMMIT
@@ -80,6 +81,7 @@
   logic [7:0]   cb_index_q;
   logic [255:0] cb_data_q;
   logic [255:0] sinr_q;
+  logic [12:0]  corr_limit_q;
   logic         settings_req_q;
   logic         commit_req_q;
 
@@ -96,6 +98,7 @@
   assign settings_req  = settings_req_q;
   assign settings_ctrl = ctrl_q;
   assign settings_sinr = sinr_q;
+  assign settings_corr_limit = corr_limit_q;
   assign commit_req    = commit_req_q;
   assign commit_index  = cb_index_q;
   assign commit_data   = cb_data_q;
@@ -115,6 +118,7 @@
   logic write_is_cb_index;
   logic write_is_cb_data;
   logic write_is_sinr;
+  logic write_is_corr_limit;
   logic write_error;
   logic write_settings;
   logic write_commit;
@@ -124,9 +128,11 @@
   assign write_is_cb_index = write_word_q == 14'd4;
   assign write_is_cb_data  = write_word_q[13:3] == 11'd1;
   assign write_is_sinr     = write_word_q[13:4] == 10'd1;
+  assign write_is_corr_limit = write_word_q == 14'd5;
 
-  assign write_error    = (write_strb_q != 4'hF) | ~(write_is_ctrl | write_is_cb_index | write_is_cb_data | write_is_sinr);
-  assign write_settings = ~write_error & (write_is_ctrl | write_is_sinr);
+  assign write_error    = (write_strb_q != 4'hF)
+                        | ~(write_is_ctrl | write_is_cb_index | write_is_cb_data | write_is_sinr | write_is_corr_limit);
+  assign write_settings = ~write_error & (write_is_ctrl | write_is_sinr | write_is_corr_limit);
   assign write_commit   = ~write_error & write_is_cb_data & (write_word_q[2:0] == 3'd7);
 
   // A core-bound write waits for an open core and for the acknowledge of the
@@ -311,6 +317,24 @@
     end
   end
 
+  // PAIR-CORRELATION LIMIT
+  logic corr_limit_clk;
+
+  gre_clock_gate u_gate_corr_limit (
+    .clk         (clk),
+    .enable      ((register_write & write_is_corr_limit) | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (corr_limit_clk)
+  );
+
+  always_ff @(posedge corr_limit_clk) begin
+    if (!rst_n) begin
+      corr_limit_q <= 13'h1FFF;
+    end else begin
+      corr_limit_q <= write_data_q[12:0];
+    end
+  end
+
   // READ CHANNEL
   logic [31:0] read_value;
   logic        read_error;
@@ -328,6 +352,8 @@
       read_value = 32'(NUM_CANDIDATES);
     end else if (read_word_q == 14'd4) begin
       read_value = {24'd0, cb_index_q};
+    end else if (read_word_q == 14'd5) begin
+      read_value = {19'd0, corr_limit_q};
     end else if (read_word_q[13:3] == 11'd1) begin
       read_value = cb_data_q[32*read_word_q[2:0] +: 32];
     end else if (read_word_q[13:4] == 10'd1) begin
diff -ruN a/rtl/gre_fetch.sv b/rtl/gre_fetch.sv
--- a/rtl/gre_fetch.sv
+++ b/rtl/gre_fetch.sv
@@ -12,6 +12,7 @@
   input  logic                         settings_req,
   input  logic [1:0]                   settings_ctrl,
   input  logic [255:0]                 settings_sinr,
+  input  logic [12:0]                  settings_corr_limit,
   output logic                         settings_ack,
   output logic                         enable,
   output logic                         swap_on_tlast,
@@ -43,6 +44,7 @@
   output logic [2*NUM_CANDIDATES-1:0]  cand_i2,
   output logic                         set_start,
   output logic [4:0]                   set_n,
+  output logic [12:0]                  set_corr_limit,
   input  logic                         engine_busy,
   input  logic                         rank_taken,
 
@@ -62,6 +64,7 @@
   logic         settings_ack_q;
   logic [1:0]   ctrl_q;
   logic [255:0] sinr_table_q;
+  logic [12:0]  corr_limit_q;
   logic         fetching_q;
   logic         settings_take;
   logic         settings_clk;
@@ -89,9 +92,11 @@
     if (!rst_n) begin
       ctrl_q       <= 2'b11;
       sinr_table_q <= SINR_DEFAULT;
+      corr_limit_q <= 13'h1FFF;
     end else begin
       ctrl_q       <= settings_ctrl;
       sinr_table_q <= settings_sinr;
+      corr_limit_q <= settings_corr_limit;
     end
   end
 
@@ -117,6 +122,7 @@
   logic [7:0]     set_tag_q;
   logic [4:0]     set_n_q;
   logic [8*N-1:0] set_ue_q;
+  logic [12:0]    set_corr_limit_q;
   logic           set_command_clk;
 
   gre_clock_gate u_gate_set_command (
@@ -132,9 +138,16 @@
     set_ue_q  <= cmd_ue_list;
   end
 
-  assign set_tag     = set_tag_q;
-  assign set_n       = set_n_q;
-  assign set_ue_list = set_ue_q;
+  // A settings transfer taken in the cycle of a start counts for the set, as
+  // it does for the SINR table, but has not reached the copy yet.
+  always_ff @(posedge set_command_clk) begin
+    set_corr_limit_q <= settings_take ? settings_corr_limit : corr_limit_q;
+  end
+
+  assign set_tag        = set_tag_q;
+  assign set_n          = set_n_q;
+  assign set_ue_list    = set_ue_q;
+  assign set_corr_limit = set_corr_limit_q;
 
   // REPORT READS
   logic          reading_q;
diff -ruN a/rtl/gre_group_eval.sv b/rtl/gre_group_eval.sv
--- a/rtl/gre_group_eval.sv
+++ b/rtl/gre_group_eval.sv
@@ -21,6 +21,7 @@
   input  logic [12:0]                       corr_bc,
 
   input  logic [16*NUM_CANDIDATES-1:0]      cand_sinr,
+  input  logic [12:0]                       corr_limit,    // held for the set
 
   // SCORED GROUP TO THE RANKER
   output logic                              out_valid,
@@ -112,6 +113,20 @@
     sinr_c2_q  <= sinr_c_q;
   end
 
+  // PAIR-CORRELATION LIMIT
+  // The compare runs beside the factors and its result follows the group to
+  // the rate stage, which loads 0 for each member. The product and the sum
+  // of the rates keep their paths.
+  logic              over_limit_1;
+  logic [STAGES-2:2] over_limit_q;
+
+  assign over_limit_1 = (corr_ac_q > corr_limit)
+                      | (triple_1 & ((corr_ab_q > corr_limit) | (corr_bc_q > corr_limit)));
+
+  always_ff @(posedge eval_clk) begin
+    over_limit_q <= {over_limit_q[STAGES-3:2], over_limit_1};
+  end
+
   // SCALED SINR
   // x = floor(s f / 4096) in Q8.8.
   logic [15:0] scaled_a_q, scaled_b_q, scaled_c_q;
@@ -126,21 +141,24 @@
   logic [13:0] rate_a, rate_b, rate_c;
 
   gre_log2 u_log2_a (
-    .clk  (eval_clk),
-    .x    (scaled_a_q),
-    .rate (rate_a)
+    .clk   (eval_clk),
+    .x     (scaled_a_q),
+    .clear (over_limit_q[STAGES-2]),
+    .rate  (rate_a)
   );
 
   gre_log2 u_log2_b (
-    .clk  (eval_clk),
-    .x    (scaled_b_q),
-    .rate (rate_b)
+    .clk   (eval_clk),
+    .x     (scaled_b_q),
+    .clear (over_limit_q[STAGES-2]),
+    .rate  (rate_b)
   );
 
   gre_log2 u_log2_c (
-    .clk  (eval_clk),
-    .x    (scaled_c_q),
-    .rate (rate_c)
+    .clk   (eval_clk),
+    .x     (scaled_c_q),
+    .clear (over_limit_q[STAGES-2]),
+    .rate  (rate_c)
   );
 
   // GROUP SCORE
diff -ruN a/rtl/gre_log2.sv b/rtl/gre_log2.sv
--- a/rtl/gre_log2.sv
+++ b/rtl/gre_log2.sv
@@ -2,6 +2,7 @@
 module gre_log2 (
   input  logic        clk,
   input  logic [15:0] x,           // Q8.8
+  input  logic        clear,       // with exponent and index: the rate is 0
   output logic [13:0] rate         // Q4.10, two cycles after x
 );
 
@@ -74,7 +75,7 @@
   end
 
   always_ff @(posedge clk) begin
-    rate <= {exponent_q, fraction};
+    rate <= clear ? 14'd0 : {exponent_q, fraction};
   end
 
 endmodule
