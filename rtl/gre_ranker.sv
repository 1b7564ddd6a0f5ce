// Ranker: best eight groups of a set by score, lower group index first on a tie.
module gre_ranker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         set_start,
  input  logic         rank_taken,

  // SCORED GROUPS
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_triple,
  input  logic [15:0]  in_score,
  input  logic [9:0]   in_index,
  input  logic [3:0]   in_pos_a,
  input  logic [3:0]   in_pos_b,
  input  logic [3:0]   in_pos_c,

  // BEST EIGHT, ENTRY 0 FIRST
  output logic         rank_valid,
  output logic [127:0] rank_score,
  output logic [79:0]  rank_index,
  output logic [7:0]   rank_triple,
  output logic [31:0]  rank_pos_a,
  output logic [31:0]  rank_pos_b,
  output logic [31:0]  rank_pos_c
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [15:0] score;
    logic [9:0]  index;
    logic        triple;
    logic [3:0]  pos_a;
    logic [3:0]  pos_b;
    logic [3:0]  pos_c;
  } group_t;

  function automatic logic better(input logic [15:0] score, input logic [9:0] index,
                                  input logic [15:0] held_score, input logic [9:0] held_index);
    better = {score, ~index} > {held_score, ~held_index};
  endfunction

  // INSERTION STAGES
  // Stage k keeps the better of its entry and the group arriving from stage
  // k-1 and passes the other on one cycle later, so each stage sees one
  // group per cycle and a set is sorted DEPTH cycles after its last group.
  logic   [DEPTH-1:0] entry_valid_q;
  group_t             entry_q [DEPTH];
  logic   [DEPTH-2:0] pass_valid_q;           // bit k: group from stage k to stage k+1
  group_t             pass_q [DEPTH-1];
  logic   [DEPTH-1:0] arrive_valid;
  group_t             arrive [DEPTH];

  assign arrive_valid[0] = in_valid;
  assign arrive[0]       = '{score: in_score, index: in_index, triple: in_triple,
                             pos_a: in_pos_a, pos_b: in_pos_b, pos_c: in_pos_c};

  for (genvar k = 1; k < DEPTH; k++) begin : g_link
    assign arrive_valid[k] = pass_valid_q[k-1];
    assign arrive[k]       = pass_q[k-1];
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic take;

    assign take = arrive_valid[k]
                & (~entry_valid_q[k] | better(arrive[k].score, arrive[k].index, entry_q[k].score, entry_q[k].index));

    always_ff @(posedge clk) begin
      if (!rst_n || set_start) begin
        entry_valid_q[k] <= 1'b0;
      end else begin
        entry_valid_q[k] <= entry_valid_q[k] | arrive_valid[k];
      end
    end

    logic entry_clk;

    gre_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (take | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Each stage's registers stand in its own block, since the array would
    // otherwise read as one memory written on eight clocks.
    group_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= arrive[k];
    end

    assign entry_q[k] = entry;

    // The last stage drops the group it loses.
    if (k < DEPTH - 1) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n || set_start) begin
          pass_valid_q[k] <= 1'b0;
        end else begin
          pass_valid_q[k] <= arrive_valid[k] & entry_valid_q[k];
        end
      end

      // A pass register is read only behind its valid bit, so it loads only
      // when that bit will be set.
      logic pass_clk;

      gre_clock_gate u_gate_pass (
        .clk         (clk),
        .enable      ((arrive_valid[k] & entry_valid_q[k]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
      );

      group_t loser;

      always_ff @(posedge pass_clk) begin
        loser <= take ? entry_q[k] : arrive[k];
      end

      assign pass_q[k] = loser;
    end

    assign rank_score[16*k +: 16] = entry_q[k].score;
    assign rank_index[10*k +: 10] = entry_q[k].index;
    assign rank_triple[k]         = entry_q[k].triple;
    assign rank_pos_a[4*k +: 4]   = entry_q[k].pos_a;
    assign rank_pos_b[4*k +: 4]   = entry_q[k].pos_b;
    assign rank_pos_c[4*k +: 4]   = entry_q[k].pos_c;
  end

  // FLUSH
  // The last group of a set reaches the last stage DEPTH-1 cycles after it
  // arrives, and the entries are final at the end of that cycle.
  logic [DEPTH-2:0] flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n || set_start) begin
      flush_q    <= '0;
      rank_valid <= 1'b0;
    end else begin
      flush_q    <= {flush_q[DEPTH-3:0], in_valid & in_last};
      rank_valid <= (rank_valid & ~rank_taken) | flush_q[DEPTH-2];
    end
  end

endmodule
