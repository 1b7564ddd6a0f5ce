package gre_model_pkg;

  // FORMATS
  localparam int MAX_CANDIDATES = 16;
  localparam int MAX_GROUPS = 680;
  localparam int REPLY_BEATS = 8;

  typedef bit [255:0] beam_t;      // element e in bits 16e+15:16e, I low byte, Q high byte
  typedef bit [31:0] entry_t;      // report table entry
  typedef bit [63:0] result_beat_t;
  typedef bit [15:0] sinr_table_t [16];
  typedef bit [7:0] ue_list_t [MAX_CANDIDATES];
  typedef beam_t candidate_beams_t [MAX_CANDIDATES];
  typedef entry_t candidate_entries_t [MAX_CANDIDATES];
  typedef result_beat_t reply_t [REPLY_BEATS];

  typedef struct {
    int a;
    int b;
    int c;
    bit triple;
  } group_t;

  // TABLES
  localparam bit [9:0] FRAC [32] = '{
    10'd0,   10'd45,  10'd89,  10'd132, 10'd174, 10'd214, 10'd253, 10'd292,
    10'd329, 10'd366, 10'd401, 10'd436, 10'd470, 10'd503, 10'd536, 10'd567,
    10'd599, 10'd629, 10'd659, 10'd688, 10'd717, 10'd745, 10'd773, 10'd800,
    10'd826, 10'd852, 10'd878, 10'd903, 10'd928, 10'd953, 10'd977, 10'd1000
  };

  localparam bit [15:0] SINR_DEFAULT [16] = '{
    16'h0000, 16'h0036, 16'h0056, 16'h0096, 16'h010C, 16'h01BC, 16'h02B1, 16'h03E3,
    16'h0674, 16'h0AB7, 16'h0ECA, 16'h19B4, 16'h2AA8, 16'h4A21, 16'h7DE4, 16'hBA35
  };

  localparam bit [31:0] ID_VALUE = 32'h4752_4531;
  localparam bit [31:0] CTRL_DEFAULT = 32'h0000_0003;
  localparam bit [12:0] CORR_LIMIT_DEFAULT = 13'h1FFF;

  virtual class gre_model;

    // STANDARD CODEBOOK
    static function bit [15:0] standard_point(int t);
      int base_i [4] = '{73, 62, 41, 14};
      int base_q [4] = '{14, 41, 62, 73};
      int point_i;
      int point_q;
      int swap;
      t = t % 16;
      point_i = base_i[t % 4];
      point_q = base_q[t % 4];
      for (int turn = 0; turn < t / 4; turn++) begin
        swap = point_i;
        point_i = -point_q;
        point_q = swap;
      end
      return {point_q[7:0], point_i[7:0]};
    endfunction

    static function beam_t standard_beam(int i1);
      beam_t beam;
      int l1 = i1 % 16;
      int l2 = i1 / 16;
      for (int n2 = 0; n2 < 4; n2++)
        for (int n1 = 0; n1 < 4; n1++)
          beam[16*(4*n2+n1) +: 16] = standard_point((l1*n1 + l2*n2) % 16);
      return beam;
    endfunction

    static function int element_i(beam_t beam, int e);
      return int'($signed(beam[16*e +: 8]));
    endfunction

    static function int element_q(beam_t beam, int e);
      return int'($signed(beam[16*e+8 +: 8]));
    endfunction

    // CORRELATION LANE
    static function bit [12:0] correlation(beam_t beam_a, bit [1:0] i2_a, beam_t beam_c, bit [1:0] i2_c);
      bit [1:0] delta = i2_c - i2_a;
      longint sum_real = 0;
      longint sum_imag = 0;
      longint magnitude;
      longint scaled;
      for (int e = 0; e < 16; e++) begin
        longint a_i = longint'(element_i(beam_a, e));
        longint a_q = longint'(element_q(beam_a, e));
        longint c_i = longint'(element_i(beam_c, e));
        longint c_q = longint'(element_q(beam_c, e));
        longint d_i;
        longint d_q;
        case (delta)
          2'd0: begin d_i = 2*c_i;     d_q = 2*c_q;     end
          2'd1: begin d_i = c_i - c_q; d_q = c_q + c_i; end
          2'd2: begin d_i = 0;         d_q = 0;         end
          default: begin d_i = c_i + c_q; d_q = c_q - c_i; end
        endcase
        sum_real += a_i*d_i + a_q*d_q;
        sum_imag += a_i*d_q - a_q*d_i;
      end
      magnitude = sum_real*sum_real + sum_imag*sum_imag;
      if (magnitude >= (64'sd1 << 36))
        return 13'd8191;
      scaled = (magnitude * 9005) >>> 36;
      return (scaled > 8191) ? 13'd8191 : 13'(scaled);
    endfunction

    // GROUP EVALUATOR
    static function bit [12:0] member_factor(int correlation_sum);
      return (correlation_sum >= 4096) ? 13'd0 : 13'(4096 - correlation_sum);
    endfunction

    static function bit [13:0] member_rate(bit [15:0] sinr, bit [12:0] factor);
      bit [28:0] product = sinr * factor;
      bit [15:0] x = product[27:12];
      bit [16:0] y = {1'b0, x} + 17'd256;
      int lead = 16;
      bit [4:0] fraction;
      while (!y[lead])
        lead--;
      fraction = 5'(y >> (lead - 5));
      return 14'(1024*(lead - 8) + FRAC[fraction]);
    endfunction

    static function int group_count(int n);
      return n*(n-1)/2 + n*(n-1)*(n-2)/6;
    endfunction

    // Evaluation order: column c, its pairs, then its triples with a major.
    static function group_t group_at(int n, int index);
      group_t group;
      int count = 0;
      for (int c = 1; c < n; c++) begin
        for (int a = 0; a < c; a++) begin
          if (count == index) begin
            group.a = a;
            group.b = c;
            group.c = 0;
            group.triple = 0;
            return group;
          end
          count++;
        end
        for (int a = 0; a < c; a++)
          for (int b = a + 1; b < c; b++) begin
            if (count == index) begin
              group.a = a;
              group.b = b;
              group.c = c;
              group.triple = 1;
              return group;
            end
            count++;
          end
      end
      group.a = -1;
      return group;
    endfunction

    // REPORTS AND COMMANDS
    static function bit [63:0] report_beat(bit [7:0] ue, bit [7:0] i1, bit [1:0] i2, bit [1:0] rank, bit [3:0] cqi);
      return {40'd0, cqi, rank, i2, i1, ue};
    endfunction

    static function entry_t report_entry(bit [63:0] beat);
      return {15'd0, 1'b1, beat[23:20], beat[19:18], beat[17:16], beat[15:8]};
    endfunction

    static function bit entry_valid(entry_t entry);
      return entry[16];
    endfunction

    static function bit [7:0] entry_i1(entry_t entry);
      return entry[7:0];
    endfunction

    static function bit [1:0] entry_i2(entry_t entry);
      return entry[9:8];
    endfunction

    static function bit [3:0] entry_cqi(entry_t entry);
      return entry[15:12];
    endfunction

    static function bit [127:0] command_beat0(bit [7:0] tag, bit [4:0] n, ue_list_t ue);
      bit [127:0] beat = '0;
      beat[7:0] = tag;
      beat[12:8] = n;
      for (int k = 0; k < 14; k++)
        beat[16+8*k +: 8] = ue[k];
      return beat;
    endfunction

    static function bit [127:0] command_beat1(ue_list_t ue);
      bit [127:0] beat = '0;
      beat[7:0] = ue[14];
      beat[15:8] = ue[15];
      return beat;
    endfunction

    static function ue_list_t command_ues(bit [127:0] beat0, bit [127:0] beat1);
      ue_list_t ue;
      for (int k = 0; k < 14; k++)
        ue[k] = beat0[16+8*k +: 8];
      ue[14] = beat1[7:0];
      ue[15] = beat1[15:8];
      return ue;
    endfunction

    // REPLIES
    static function result_beat_t result_beat(bit [15:0] score, bit [9:0] index, bit triple, bit error,
                                                 bit [2:0] position, bit [7:0] ue_a, bit [7:0] ue_b,
                                                 bit [7:0] ue_c, bit [7:0] tag);
      return {tag, ue_c, ue_b, ue_a, 1'b0, position, error, triple, index, score};
    endfunction

    static function reply_t error_reply(bit [7:0] tag);
      reply_t reply;
      for (int p = 0; p < REPLY_BEATS; p++)
        reply[p] = result_beat(16'd0, 10'd0, 1'b0, 1'b1, 3'(p), 8'd0, 8'd0, 8'd0, tag);
      return reply;
    endfunction

    // Scores every group of a set and ranks the best eight. Entries and beams are per
    // candidate, and the beam of a candidate without a valid entry must be zero. A group
    // with any pair correlation above the limit scores 0.
    static function reply_t evaluate_set(int n, bit [7:0] tag, ue_list_t ue, candidate_entries_t entry,
                                            candidate_beams_t beam, sinr_table_t sinr_table,
                                            bit [12:0] corr_limit = CORR_LIMIT_DEFAULT);
      reply_t reply;
      bit [12:0] corr [MAX_CANDIDATES][MAX_CANDIDATES];
      bit [15:0] sinr [MAX_CANDIDATES];
      bit [15:0] score [MAX_GROUPS];
      bit taken [MAX_GROUPS];
      int groups = group_count(n);

      for (int k = 0; k < n; k++)
        sinr[k] = entry_valid(entry[k]) ? sinr_table[entry_cqi(entry[k])] : 16'd0;

      for (int c = 1; c < n; c++)
        for (int a = 0; a < c; a++) begin
          corr[a][c] = correlation(beam[a], entry_i2(entry[a]), beam[c], entry_i2(entry[c]));
          corr[c][a] = corr[a][c];
        end

      for (int g = 0; g < groups; g++) begin
        group_t group = group_at(n, g);
        int total;
        bit cut;
        taken[g] = 0;
        if (group.triple) begin
          total = member_rate(sinr[group.a], member_factor(corr[group.a][group.b] + corr[group.a][group.c]))
                + member_rate(sinr[group.b], member_factor(corr[group.a][group.b] + corr[group.b][group.c]))
                + member_rate(sinr[group.c], member_factor(corr[group.a][group.c] + corr[group.b][group.c]));
          cut = corr[group.a][group.b] > corr_limit || corr[group.a][group.c] > corr_limit ||
                corr[group.b][group.c] > corr_limit;
        end else begin
          total = member_rate(sinr[group.a], member_factor(corr[group.a][group.b]))
                + member_rate(sinr[group.b], member_factor(corr[group.a][group.b]));
          cut = corr[group.a][group.b] > corr_limit;
        end
        score[g] = cut ? 16'd0 : 16'(total);
      end

      for (int p = 0; p < REPLY_BEATS; p++) begin
        int best = -1;
        group_t group;
        for (int g = 0; g < groups; g++)
          if (!taken[g] && (best < 0 || score[g] > score[best]))
            best = g;
        taken[best] = 1;
        group = group_at(n, best);
        if (group.triple)
          reply[p] = result_beat(score[best], 10'(best), 1'b1, 1'b0, 3'(p), ue[group.a], ue[group.b], ue[group.c], tag);
        else
          reply[p] = result_beat(score[best], 10'(best), 1'b0, 1'b0, 3'(p), ue[group.a], ue[group.b], 8'd0, tag);
      end
      return reply;
    endfunction

    static function string beat_text(result_beat_t beat);
      return $sformatf("score %0d index %0d triple %0d error %0d position %0d ue %0d,%0d,%0d tag %0d",
                       beat[15:0], beat[25:16], beat[26], beat[27], beat[30:28],
                       beat[39:32], beat[47:40], beat[55:48], beat[63:56]);
    endfunction

  endclass

endpackage
