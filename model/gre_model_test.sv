module gre_model_test;
  import gre_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      $display("MISMATCH %s: seen %0d, expected %0d", what, seen, expected);
      errors++;
    end
  endtask

  // Score of a group in a reply, or -1 if the reply does not list it.
  function automatic int group_score(reply_t reply, int index);
    for (int p = 0; p < REPLY_BEATS; p++)
      if (reply[p][25:16] == index)
        return reply[p][15:0];
    return -1;
  endfunction

  task automatic run_checks();
    // ELEMENT NORM OF THE STANDARD CODEBOOK
    for (int i1 = 0; i1 < 256; i1++) begin
      beam_t beam = gre_model::standard_beam(i1);
      for (int e = 0; e < 16; e++)
        expect_equal($sformatf("norm of beam %0d element %0d", i1, e),
                     gre_model::element_i(beam, e)**2 + gre_model::element_q(beam, e)**2, 5525);
    end
    expect_equal("P0 I", gre_model::element_i(gre_model::standard_beam(0), 0), 73);
    expect_equal("P0 Q", gre_model::element_q(gre_model::standard_beam(0), 0), 14);
    expect_equal("beam 4 element 1 is P4 (I)", gre_model::element_i(gre_model::standard_beam(4), 1), -14);
    expect_equal("beam 4 element 1 is P4 (Q)", gre_model::element_q(gre_model::standard_beam(4), 1), 73);
    expect_equal("beam 1 element 1 is P1 (I)", gre_model::element_i(gre_model::standard_beam(1), 1), 62);
    expect_equal("beam 16 element 4 is P1 (Q)", gre_model::element_q(gre_model::standard_beam(16), 4), 41);
    expect_equal("beam 17 element 15 is P6 (I)", gre_model::element_i(gre_model::standard_beam(17), 15), -62);

    // SAME-BEAM CORRELATION AT EVERY I2 DIFFERENCE
    for (int i1 = 0; i1 < 256; i1 += 17)
      for (int i2_a = 0; i2_a < 4; i2_a++)
        for (int i2_c = 0; i2_c < 4; i2_c++) begin
          int expected [4] = '{4096, 2048, 0, 2048};
          expect_equal($sformatf("corr beam %0d i2 %0d,%0d", i1, i2_a, i2_c),
                       gre_model::correlation(gre_model::standard_beam(i1), 2'(i2_a), gre_model::standard_beam(i1), 2'(i2_c)),
                       expected[(i2_c - i2_a + 4) % 4]);
        end
    expect_equal("corr of orthogonal beams", gre_model::correlation(gre_model::standard_beam(0), 2'd0, gre_model::standard_beam(4), 2'd0), 0);
    expect_equal("corr with a zero beam", gre_model::correlation(gre_model::standard_beam(3), 2'd1, '0, 2'd0), 0);
    expect_equal("full-scale beams saturate", gre_model::correlation({16{16'h7F7F}}, 2'd0, {16{16'h7F7F}}, 2'd0), 8191);

    // RATES
    expect_equal("rate at x = 0xFFFF", gre_model::member_rate(16'hFFFF, 13'd4096), 8192);
    expect_equal("rate at x = 0", gre_model::member_rate(16'h0000, 13'd4096), 0);
    expect_equal("rate at zero factor", gre_model::member_rate(16'hFFFF, 13'd0), 0);
    expect_equal("rate at x = 1.0", gre_model::member_rate(16'h0100, 13'd4096), 1024);
    expect_equal("rate at x = 0.5 by factor", gre_model::member_rate(16'h0200, 13'd2048), 1024);
    expect_equal("rate at x = 3.0", gre_model::member_rate(16'h0300, 13'd4096), 2048);
    expect_equal("factor floor", gre_model::member_factor(4096 + 2048), 0);
    expect_equal("factor at 0.5", gre_model::member_factor(2048), 2048);

    // FRAC ENDPOINTS
    expect_equal("FRAC[0]", FRAC[0], 0);
    expect_equal("FRAC[31]", FRAC[31], 1000);
    for (int i = 0; i < 32; i++)
      expect_equal($sformatf("FRAC[%0d]", i), FRAC[i], longint'($floor(1024.0 * $ln(1.0 + i / 32.0) / $ln(2.0))));

    // SINR DEFAULT TABLE
    begin
      real decibels [16] = '{0.0, -6.7, -4.7, -2.3, 0.2, 2.4, 4.3, 5.9, 8.1, 10.3, 11.7, 14.1, 16.3, 18.7, 21.0, 22.7};
      for (int cqi = 1; cqi < 16; cqi++)
        expect_equal($sformatf("SINR default %0d", cqi), SINR_DEFAULT[cqi],
                     longint'($floor(256.0 * (10.0 ** (decibels[cqi] / 10.0)))));
      expect_equal("SINR default 0", SINR_DEFAULT[0], 0);
    end

    // GROUP ORDER AT N = 4
    begin
      int order [10][3] = '{'{0,1,-1}, '{0,2,-1}, '{1,2,-1}, '{0,1,2}, '{0,3,-1},
                            '{1,3,-1}, '{2,3,-1}, '{0,1,3}, '{0,2,3}, '{1,2,3}};
      expect_equal("groups at n = 4", gre_model::group_count(4), 10);
      expect_equal("groups at n = 12", gre_model::group_count(12), 286);
      expect_equal("groups at n = 16", gre_model::group_count(16), 680);
      for (int g = 0; g < 10; g++) begin
        group_t group = gre_model::group_at(4, g);
        bit triple = order[g][2] >= 0;
        expect_equal($sformatf("group %0d triple", g), group.triple, triple);
        expect_equal($sformatf("group %0d first", g), group.a, order[g][0]);
        expect_equal($sformatf("group %0d second", g), group.b, order[g][1]);
        if (triple)
          expect_equal($sformatf("group %0d third", g), group.c, order[g][2]);
      end
    end

    // LARGEST SCORE
    begin
      ue_list_t ue;
      candidate_entries_t entry;
      candidate_beams_t beam;
      sinr_table_t sinr;
      reply_t reply;
      for (int c = 0; c < 16; c++)
        sinr[c] = 16'hFFFF;
      for (int k = 0; k < MAX_CANDIDATES; k++) begin
        ue[k] = 8'(k + 10);
        entry[k] = gre_model::report_entry(gre_model::report_beat(ue[k], 8'(k * 4), 2'd0, 2'd0, 4'd15));
        beam[k] = gre_model::standard_beam(k * 4);
      end
      reply = gre_model::evaluate_set(4, 8'h5A, ue, entry, beam, sinr);
      expect_equal("largest score", reply[0][15:0], 24576);
      expect_equal("largest score group", reply[0][25:16], 3);
      expect_equal("largest score triple", reply[0][26], 1);
      expect_equal("second best is triple (0,1,3)", reply[1][25:16], 7);
      expect_equal("pair score", reply[4][15:0], 16384);
      expect_equal("best pair is the lowest index", reply[4][25:16], 0);
      expect_equal("pair members", reply[4][47:32], {8'd11, 8'd10});
      expect_equal("tag", reply[7][63:56], 8'h5A);
      expect_equal("position", reply[7][30:28], 7);
    end

    // CORRELATION LIMIT
    // X and Y share beam 0 one co-phase step apart (corr 2048), Z is on the orthogonal
    // beam 4 and W has no entry. Each order puts the correlated pair in another place
    // of triple (0,1,2), group 3.
    begin
      int order [3][4] = '{'{0, 1, 2, 3}, '{0, 2, 1, 3}, '{2, 0, 1, 3}};
      bit [63:0] beat [4];
      beam_t base [4];
      ue_list_t ue;
      candidate_entries_t entry;
      candidate_beams_t beam;
      reply_t open_reply;
      beat[0] = gre_model::report_beat(8'd20, 8'd0, 2'd0, 2'd0, 4'd15);
      beat[1] = gre_model::report_beat(8'd21, 8'd0, 2'd1, 2'd0, 4'd12);
      beat[2] = gre_model::report_beat(8'd22, 8'd4, 2'd0, 2'd0, 4'd9);
      base[0] = gre_model::standard_beam(0);
      base[1] = base[0];
      base[2] = gre_model::standard_beam(4);
      base[3] = '0;
      foreach (order[o]) begin
        for (int k = 0; k < MAX_CANDIDATES; k++) begin
          int member = (k < 4) ? order[o][k] : 3;
          ue[k] = 8'(20 + member);
          entry[k] = (member < 3) ? gre_model::report_entry(beat[member]) : '0;
          beam[k] = base[member];
        end
        open_reply = gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT);
        expect_equal($sformatf("order %0d limit 8191 is no limit", o),
                     gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd8191) == open_reply, 1);
        expect_equal($sformatf("order %0d triple passes at the limit", o),
                     group_score(gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd2048), 3),
                     group_score(open_reply, 3));
        expect_equal($sformatf("order %0d triple cut one below", o),
                     group_score(gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd2047), 3) <= 0, 1);
        expect_equal($sformatf("order %0d triple scores", o), group_score(open_reply, 3) > 0, 1);
      end

      // order X, Y, Z, W at limit 0: only the pairs of Z with X and Y, and of W
      // with each, pass
      for (int k = 0; k < MAX_CANDIDATES; k++) begin
        int member = (k < 4) ? k : 3;
        ue[k] = 8'(20 + member);
        entry[k] = (member < 3) ? gre_model::report_entry(beat[member]) : '0;
        beam[k] = base[member];
      end
      open_reply = gre_model::evaluate_set(4, 8'd1, ue, entry, beam, SINR_DEFAULT, 13'd0);
      expect_equal("limit 0 best group", open_reply[0][25:16], 1);
      expect_equal("limit 0 second group", open_reply[1][25:16], 8);
      expect_equal("limit 0 triple (0,1,2) cut", group_score(open_reply, 3) <= 0, 1);
      expect_equal("limit 0 triple (0,2,3) passes", group_score(open_reply, 8), group_score(open_reply, 1));
      expect_equal("limit 0 pair (0,1) last", open_reply[7][25:16], 0);
      expect_equal("limit 0 pair (0,1) cut", open_reply[7][15:0], 0);
    end

    // ERROR REPLY
    begin
      reply_t reply = gre_model::error_reply(8'hC3);
      expect_equal("error reply", reply[5], 64'hC300_0000_5800_0000);
    end

  endtask

  initial begin
    run_checks();
    if (errors == 0)
      $display("MODEL PASS");
    else
      $error("MODEL FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
