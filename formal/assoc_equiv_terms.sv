// Both association forms side by side, with their agreement split into state terms and claim event terms.
module assoc_equiv_terms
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
  input  logic                         fit_done,
  output logic                         settled,
  output logic                         state_equal,
  output logic [3:0]                   events_equal,       // claims, opens, replaces, select index
  output logic                         order_holds
);

  localparam logic [2:0] PRE = 3'd1;
  localparam logic [2:0] LOOP = 3'd2;
  localparam logic [2:0] SECOND = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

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
  initial settled = 1'b0;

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

  // ORDER REGISTERS OF THE RESTRUCTURED FORM
  assoc_order_invariant u_order (
    .state          (u_restructured.state),
    .bundled        (u_restructured.bundled_q),
    .gate           (u_restructured.gate_q),
    .tap_bin        (u_restructured.tap_bin_q),
    .track_delay    (u_restructured.track_delay),
    .track_presence (u_restructured.track_presence),
    .candidate      (u_restructured.candidate_q),
    .order          (u_restructured.before_q),
    .holds          (order_holds)
  );

  // CLAIM EVENTS
  // The select index is compared only where a track is taken, since neither form uses it otherwise.
  always_comb begin
    events_equal[0] = (u_restructured.claim == u_plain.claim) & (u_restructured.claim_hit == u_plain.claim_hit);
    events_equal[1] = (u_restructured.open == u_plain.open) & (u_restructured.open_hit == u_plain.open_hit);
    events_equal[2] = (u_restructured.replace == u_plain.replace)
                    & (u_restructured.replace_hit == u_plain.replace_hit);
    events_equal[3] = 1'b1;
    if ((u_plain.claim | u_plain.open | u_plain.replace) != '0) begin
      events_equal[3] = u_restructured.select_index == u_plain.select_index;
    end
  end

  always_comb begin
    state_equal = 1'b1;

    // OUTPUTS
    state_equal = state_equal & (restructured_release == plain_release);
    state_equal = state_equal & (restructured_valid == plain_valid);
    state_equal = state_equal & (restructured_occasion == plain_occasion);
    state_equal = state_equal & (restructured_count == plain_count);
    for (int k = 0; k < TRACKS; k++) begin
      if (plain_valid & (TAP_COUNT_W'(k) < plain_count)) begin
        state_equal = state_equal & (restructured_track[k] == plain_track[k]);
        state_equal = state_equal & (restructured_bin[k] == plain_bin[k]);
        state_equal = state_equal & (restructured_presence[k] == plain_presence[k]);
      end
    end

    // CONTROL STATE
    state_equal = state_equal & (u_restructured.state == u_plain.state);
    state_equal = state_equal & (u_restructured.context_q == u_plain.context_q);
    state_equal = state_equal & (u_restructured.bundled_q == u_plain.bundled_q);
    state_equal = state_equal & (u_restructured.count_q == u_plain.count_q);
    if (state != 3'd0) begin
      state_equal = state_equal & (u_restructured.tap_q == u_plain.tap_q);
      state_equal = state_equal & (u_restructured.tap_last == u_plain.tap_last);
      state_equal = state_equal & (u_restructured.bin_ahead_q == u_plain.bin_ahead_q);
      state_equal = state_equal & (u_restructured.tap_bin_q == u_plain.tap_bin_q);
      state_equal = state_equal & (u_restructured.gate_q == u_plain.gate_q);
    end
    state_equal = state_equal & (u_plain.count_q <= TAP_COUNT_W'(TRACKS));
    if ((state == LOOP) | (state == SECOND)) begin
      state_equal = state_equal & (TAP_COUNT_W'(u_plain.tap_q) < u_plain.count_q);
      state_equal = state_equal & (u_plain.tap_last == ((TAP_COUNT_W'(u_plain.tap_q) + 1'b1) == u_plain.count_q));
    end
    if (state == PRE) begin
      state_equal = state_equal & (u_plain.tap_q == '0);
      state_equal = state_equal & (u_plain.tap_last == (u_plain.count_q == TAP_COUNT_W'(1)));
    end
    if ((state == PRE) | (state == LOOP)) begin
      state_equal = state_equal & (plain_count == '0);
    end
    if (state == SECOND) begin
      state_equal = state_equal & (plain_count <= TAP_COUNT_W'(u_plain.tap_q));
    end

    // TRACK REGISTERS
    state_equal = state_equal & (u_restructured.bank_valid == u_plain.bank_valid);
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int i = 0; i < TRACKS; i++) begin
        if (u_plain.bank_valid[c][i]) begin
          state_equal = state_equal & known[c][i];
        end
        if (known[c][i]) begin
          state_equal = state_equal & (u_restructured.bank_delay[c][i] == u_plain.bank_delay[c][i]);
          state_equal = state_equal & (u_restructured.bank_presence[c][i] == u_plain.bank_presence[c][i]);
        end
      end
    end

    // WORKING COPY
    if (busy) begin
      state_equal = state_equal & (u_restructured.track_valid == u_plain.track_valid);
      for (int i = 0; i < TRACKS; i++) begin
        if (u_plain.track_valid[i]) begin
          state_equal = state_equal & known[u_plain.context_q][i];
        end
        if (known[u_plain.context_q][i]) begin
          state_equal = state_equal & (u_restructured.track_delay[i] == u_plain.track_delay[i]);
          state_equal = state_equal & (u_restructured.track_presence[i] == u_plain.track_presence[i]);
        end
      end
    end

    // OCCASION RESULTS
    if (busy) begin
      state_equal = state_equal & (u_restructured.taken_q == u_plain.taken_q);
      state_equal = state_equal & (u_restructured.fresh_q == u_plain.fresh_q);
      for (int i = 0; i < TRACKS; i++) begin
        if (u_plain.taken_q[i]) begin
          state_equal = state_equal & (u_restructured.track_bin_q[i] == u_plain.track_bin_q[i]);
        end
        if (u_plain.fresh_q[i]) begin
          state_equal = state_equal & u_plain.taken_q[i];
        end
        if (u_plain.taken_q[i] & ~u_plain.fresh_q[i]) begin
          state_equal = state_equal & known[u_plain.context_q][i];
        end
      end
    end
    for (int t = 0; t < TRACKS; t++) begin
      if (((state == LOOP) & (t < int'(u_plain.tap_q)))
          | (((state == SECOND) | (state == WRITE)) & u_plain.bundled_q & (t < int'(u_plain.count_q)))) begin
        state_equal = state_equal & (u_restructured.tap_present_q[t] == u_plain.tap_present_q[t]);
        if (u_plain.tap_present_q[t]) begin
          state_equal = state_equal & (u_restructured.tap_track_q[t] == u_plain.tap_track_q[t]);
          state_equal = state_equal & (int'(u_plain.tap_track_q[t]) < TRACKS);
          state_equal = state_equal & u_plain.taken_q[u_plain.tap_track_q[t]];
        end
      end
    end
    if ((state == SECOND) | (state == WRITE) | (state == DONE)) begin
      for (int k = 0; k < TRACKS; k++) begin
        if (TAP_COUNT_W'(k) < plain_count) begin
          state_equal = state_equal & (restructured_track[k] == plain_track[k]);
          state_equal = state_equal & (restructured_bin[k] == plain_bin[k]);
          state_equal = state_equal & (restructured_presence[k] == plain_presence[k]);
        end
      end
    end
  end

endmodule
