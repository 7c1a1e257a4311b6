// Miter of the restructured and the plain association: equal outputs and equal claim events.
module assoc_equiv
  import chest_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         taps_valid,
  input  logic [1:0]                   taps_occasion,
  input  logic [TAP_COUNT_W-1:0]       taps_count,
  input  logic [TRACKS-1:0][BIN_W-1:0] taps_bin,
  input  occasion_t [3:0]              occasion_table,
  input  logic                         track_clear_valid,
  input  logic [1:0]                   track_clear_context,
  input  logic                         fit_done
);

  localparam logic [2:0] PRE = 3'd1;
  localparam logic [2:0] LOOP = 3'd2;
  localparam logic [2:0] SECOND = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  function automatic int pair(input int i, input int j);
    pair = i * TRACKS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  function automatic logic [BIN_W-1:0] distance(input logic [BIN_W-1:0] a, input logic [BIN_W-1:0] b);
    distance = (a >= b) ? a - b : b - a;
  endfunction

  function automatic logic [2:0] history_count(input logic [6:0] history);
    history_count = '0;
    for (int b = 0; b < 7; b++) begin
      history_count = history_count + 3'(history[b]);
    end
  endfunction

  // BOTH FORMS
  logic                                 restructured_release;
  logic                                 restructured_valid;
  logic [1:0]                           restructured_occasion;
  logic [TAP_COUNT_W-1:0]               restructured_count;
  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] restructured_track;
  logic [TRACKS-1:0][BIN_W-1:0]         restructured_bin;
  logic [TRACKS-1:0][7:0]               restructured_presence;
  logic                                 plain_release;
  logic                                 plain_valid;
  logic [1:0]                           plain_occasion;
  logic [TAP_COUNT_W-1:0]               plain_count;
  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] plain_track;
  logic [TRACKS-1:0][BIN_W-1:0]         plain_bin;
  logic [TRACKS-1:0][7:0]               plain_presence;

  chest_assoc u_restructured (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .taps_valid          (taps_valid),
    .taps_occasion       (taps_occasion),
    .taps_count          (taps_count),
    .taps_bin            (taps_bin),
    .taps_release        (restructured_release),
    .occasion_table      (occasion_table),
    .track_clear_valid   (track_clear_valid),
    .track_clear_context (track_clear_context),
    .fit_list_valid      (restructured_valid),
    .fit_list_occasion   (restructured_occasion),
    .fit_list_count      (restructured_count),
    .fit_list_track      (restructured_track),
    .fit_list_bin        (restructured_bin),
    .fit_list_presence   (restructured_presence),
    .fit_done            (fit_done)
  );

  chest_assoc_plain u_plain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .taps_valid          (taps_valid),
    .taps_occasion       (taps_occasion),
    .taps_count          (taps_count),
    .taps_bin            (taps_bin),
    .taps_release        (plain_release),
    .occasion_table      (occasion_table),
    .track_clear_valid   (track_clear_valid),
    .track_clear_context (track_clear_context),
    .fit_list_valid      (plain_valid),
    .fit_list_occasion   (plain_occasion),
    .fit_list_count      (plain_count),
    .fit_list_track      (plain_track),
    .fit_list_bin        (plain_bin),
    .fit_list_presence   (plain_presence),
    .fit_done            (fit_done)
  );

  // START FROM RESET
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= 1'b1;
  end

  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
    assume (!test_enable);
    assume (taps_count <= TAP_COUNT_W'(TRACKS));
  end

  logic [2:0] state;
  logic       busy;

  // Tracks whose delay and presence were written since the start; the two forms hold equal values there.
  logic [CONTEXTS-1:0][TRACKS-1:0] known = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      known <= '0;
    end else if (u_plain.state == WRITE) begin
      known[u_plain.context_q] <= known[u_plain.context_q] | u_plain.taken_q;
    end
  end

  assign state = u_plain.state;
  assign busy = (state == PRE) | (state == LOOP) | (state == SECOND) | (state == WRITE);

  always_comb begin
    if (settled) begin

      // OUTPUTS
      assert (restructured_release == plain_release);
      assert (restructured_valid == plain_valid);
      assert (restructured_occasion == plain_occasion);
      assert (restructured_count == plain_count);
      for (int k = 0; k < TRACKS; k++) begin
        if (plain_valid & (TAP_COUNT_W'(k) < plain_count)) begin
          assert (restructured_track[k] == plain_track[k]);
          assert (restructured_bin[k] == plain_bin[k]);
          assert (restructured_presence[k] == plain_presence[k]);
        end
      end

      // CLAIM EVENTS
      assert (u_restructured.claim == u_plain.claim);
      assert (u_restructured.open == u_plain.open);
      assert (u_restructured.replace == u_plain.replace);
      if ((state == LOOP) | (state == SECOND)) begin
        assert (u_restructured.tap_q == u_plain.tap_q);
      end

      // CONTROL STATE
      assert (u_restructured.state == u_plain.state);
      assert (u_restructured.context_q == u_plain.context_q);
      assert (u_restructured.bundled_q == u_plain.bundled_q);
      assert (u_restructured.count_q == u_plain.count_q);
      if (state != 3'd0) begin
        assert (u_restructured.tap_q == u_plain.tap_q);
        assert (u_restructured.tap_last == u_plain.tap_last);
        assert (u_restructured.bin_ahead_q == u_plain.bin_ahead_q);
        assert (u_restructured.tap_bin_q == u_plain.tap_bin_q);
        assert (u_restructured.gate_q == u_plain.gate_q);
      end
      assert (u_plain.count_q <= TAP_COUNT_W'(TRACKS));
      if ((state == LOOP) | (state == SECOND)) begin
        assert (TAP_COUNT_W'(u_plain.tap_q) < u_plain.count_q);
        assert (u_plain.tap_last == ((TAP_COUNT_W'(u_plain.tap_q) + 1'b1) == u_plain.count_q));
      end
      if (state == PRE) begin
        assert (u_plain.tap_q == '0);
        assert (u_plain.tap_last == (u_plain.count_q == TAP_COUNT_W'(1)));
      end
      if ((state == PRE) | (state == LOOP)) begin
        assert (plain_count == '0);
      end
      if (state == SECOND) begin
        assert (plain_count <= TAP_COUNT_W'(u_plain.tap_q));
      end

      // TRACK REGISTERS
      assert (u_restructured.bank_valid == u_plain.bank_valid);
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int i = 0; i < TRACKS; i++) begin
          if (u_plain.bank_valid[c][i]) begin
            assert (known[c][i]);
          end
          if (known[c][i]) begin
            assert (u_restructured.bank_delay[c][i] == u_plain.bank_delay[c][i]);
            assert (u_restructured.bank_presence[c][i] == u_plain.bank_presence[c][i]);
          end
        end
      end

      // WORKING COPY
      if (busy) begin
        assert (u_restructured.track_valid == u_plain.track_valid);
        for (int i = 0; i < TRACKS; i++) begin
          if (u_plain.track_valid[i]) begin
            assert (known[u_plain.context_q][i]);
          end
          if (known[u_plain.context_q][i]) begin
            assert (u_restructured.track_delay[i] == u_plain.track_delay[i]);
            assert (u_restructured.track_presence[i] == u_plain.track_presence[i]);
          end
        end
      end

      // OCCASION RESULTS
      if (busy) begin
        assert (u_restructured.taken_q == u_plain.taken_q);
        assert (u_restructured.fresh_q == u_plain.fresh_q);
        for (int i = 0; i < TRACKS; i++) begin
          if (u_plain.taken_q[i]) begin
            assert (u_restructured.track_bin_q[i] == u_plain.track_bin_q[i]);
          end
          if (u_plain.fresh_q[i]) begin
            assert (u_plain.taken_q[i]);
          end
          if (u_plain.taken_q[i] & ~u_plain.fresh_q[i]) begin
            assert (known[u_plain.context_q][i]);
          end
        end
      end
      for (int t = 0; t < TRACKS; t++) begin
        if (((state == LOOP) & (t < int'(u_plain.tap_q)))
            | (((state == SECOND) | (state == WRITE)) & u_plain.bundled_q & (t < int'(u_plain.count_q)))) begin
          assert (u_restructured.tap_present_q[t] == u_plain.tap_present_q[t]);
          if (u_plain.tap_present_q[t]) begin
            assert (u_restructured.tap_track_q[t] == u_plain.tap_track_q[t]);
            assert (int'(u_plain.tap_track_q[t]) < TRACKS);
            assert (u_plain.taken_q[u_plain.tap_track_q[t]]);
          end
        end
      end
      if ((state == SECOND) | (state == WRITE) | (state == DONE)) begin
        for (int k = 0; k < TRACKS; k++) begin
          if (TAP_COUNT_W'(k) < plain_count) begin
            assert (restructured_track[k] == plain_track[k]);
            assert (restructured_bin[k] == plain_bin[k]);
            assert (restructured_presence[k] == plain_presence[k]);
          end
        end
      end

      // ORDER COMPUTED A CYCLE AHEAD
      for (int i = 0; i < TRACKS; i++) begin
        if ((state == LOOP) & u_plain.track_valid[i]) begin
          assert (u_restructured.candidate_q[i]
                  == (distance(u_plain.tap_bin_q, u_plain.track_delay[i]) <= BIN_W'(u_plain.gate_q)));
        end
        if ((state == SECOND) & u_plain.bundled_q & u_plain.track_valid[i]) begin
          assert (u_restructured.candidate_q[i]);
        end
        for (int j = i + 1; j < TRACKS; j++) begin
          if ((state == LOOP) & u_plain.track_valid[i] & u_plain.track_valid[j]) begin
            assert (u_restructured.before_q[pair(i, j)]
                    == (distance(u_plain.tap_bin_q, u_plain.track_delay[i])
                        <= distance(u_plain.tap_bin_q, u_plain.track_delay[j])));
          end
          if ((state == SECOND) & u_plain.bundled_q & u_plain.track_valid[i] & u_plain.track_valid[j]) begin
            assert (u_restructured.before_q[pair(i, j)]
                    == (history_count(u_plain.track_presence[i][6:0])
                        <= history_count(u_plain.track_presence[j][6:0])));
          end
        end
      end
    end
  end

endmodule
