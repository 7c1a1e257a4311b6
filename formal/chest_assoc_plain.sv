// Association of taps with tracks, written as a masked minimum over the track distances.
module chest_assoc_plain
  import chest_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic                                 taps_valid,
  input  logic [1:0]                           taps_occasion,
  input  logic [TAP_COUNT_W-1:0]               taps_count,
  input  logic [TRACKS-1:0][BIN_W-1:0]         taps_bin,
  output logic                                 taps_release,

  input  occasion_t [3:0]                      occasion_table,
  input  logic                                 track_clear_valid,
  input  logic [1:0]                           track_clear_context,

  output logic                                 fit_list_valid,
  output logic [1:0]                           fit_list_occasion,
  output logic [TAP_COUNT_W-1:0]               fit_list_count,
  output logic [TRACKS-1:0][TRACK_INDEX_W-1:0] fit_list_track,
  output logic [TRACKS-1:0][BIN_W-1:0]         fit_list_bin,
  output logic [TRACKS-1:0][7:0]               fit_list_presence,
  input  logic                                 fit_done
);

  typedef enum logic [2:0] {
    IDLE,
    PRE,
    LOOP,
    SECOND,
    WRITE,
    DONE
  } state_t;

  // Revision B narrows the gate here, for a track that missed the latest occasion.
  function automatic logic [3:0] track_gate(
    input logic [3:0] gate,
    input logic       narrow_missed,
    input logic       latest_present
  );
    track_gate = gate;
  endfunction

  function automatic logic [2:0] history_count(input logic [6:0] history);
    history_count = '0;
    for (int b = 0; b < 7; b++) begin
      history_count = history_count + 3'(history[b]);
    end
  endfunction

  // OCCASION CONTROL
  state_t                   state;
  state_t                   state_next;
  logic [1:0]               context_q;
  logic                     bundled_q;
  logic [3:0]               gate_q;
  logic [TAP_COUNT_W-1:0]   count_q;
  logic [TRACK_INDEX_W-1:0] tap_q;            // tap decided in this cycle
  logic [BIN_W-1:0]         tap_bin_q;
  logic [TRACK_INDEX_W-1:0] tap_next;
  logic                     tap_last;         // tap_q is the last tap
  logic                     start;
  logic                     finish;
  occasion_t                record;

  assign record = occasion_table[taps_occasion];
  assign start = (state == IDLE) & taps_valid;

  always_comb begin
    tap_next = '0;
    if (((state == LOOP) | (state == SECOND)) & ~tap_last) begin
      tap_next = tap_q + 1'b1;
    end
  end

  assign finish = (start & ~record.bundled & (taps_count == '0))
                | ((state == SECOND) & tap_last & ~bundled_q)
                | (state == WRITE);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start & record.bundled) begin
          state_next = PRE;
        end else if (start & (taps_count != '0)) begin
          state_next = SECOND;
        end else if (start) begin
          state_next = DONE;
        end
      end
      PRE: begin
        state_next = (count_q == '0) ? WRITE : LOOP;
      end
      LOOP: begin
        if (tap_last) begin
          state_next = SECOND;
        end
      end
      SECOND: begin
        if (tap_last) begin
          state_next = bundled_q ? WRITE : DONE;
        end
      end
      WRITE: begin
        state_next = DONE;
      end
      default: begin
        if (fit_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_q <= '0;
      bundled_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      context_q <= record.context_id;
      bundled_q <= record.bundled;
      count_q <= taps_count;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gate_q <= record.gate;
    end
  end

  // TAP READ AHEAD
  // The bin of the next tap is read a cycle early, so the order bits start from a register.
  // A new tap list may appear in the start cycle itself, so that cycle reads tap 0 directly.
  logic                     tap_last_next;
  logic [TRACK_INDEX_W-1:0] tap_after;
  logic [BIN_W-1:0]         bin_ahead_q;      // bin of tap_next

  assign tap_last_next = (TAP_COUNT_W'(tap_next) + 1'b1) == (start ? taps_count : count_q);

  always_comb begin
    tap_after = '0;
    if (((state_next == LOOP) | (state_next == SECOND)) & ~tap_last_next) begin
      tap_after = tap_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    tap_q <= tap_next;
    tap_last <= tap_last_next;
    bin_ahead_q <= taps_bin[tap_after];
    tap_bin_q <= start ? taps_bin[0] : bin_ahead_q;
  end

  // TRACK REGISTERS
  logic [CONTEXTS-1:0][TRACKS-1:0]            bank_valid;
  logic [CONTEXTS-1:0][TRACKS-1:0][BIN_W-1:0] bank_delay;
  logic [CONTEXTS-1:0][TRACKS-1:0][7:0]       bank_presence;
  logic [TRACKS-1:0]                          write_valid;
  logic [TRACKS-1:0][BIN_W-1:0]               write_delay;
  logic [TRACKS-1:0][7:0]                     write_presence;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_bank
    chest_assoc_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .write          ((state == WRITE) & (context_q == c)),
      .clear          (track_clear_valid & (track_clear_context == c)),
      .write_valid    (write_valid),
      .write_delay    (write_delay),
      .write_presence (write_presence),
      .valid          (bank_valid[c]),
      .delay          (bank_delay[c]),
      .presence       (bank_presence[c])
    );
  end

  // WORKING COPY
  // The occasion's context is copied at the start, so the loop reads local flops and no context mux.
  logic [TRACKS-1:0]            track_valid;
  logic [TRACKS-1:0][BIN_W-1:0] track_delay;
  logic [TRACKS-1:0][7:0]       track_presence;

  always_ff @(posedge clk) begin
    if (start) begin
      track_valid <= bank_valid[record.context_id];
      track_delay <= bank_delay[record.context_id];
      track_presence <= bank_presence[record.context_id];
    end
  end

  // OCCASION RESULTS
  logic [TRACKS-1:0]                    taken_q;      // claimed, opened or replaced
  logic [TRACKS-1:0]                    fresh_q;      // opened or replaced
  logic [TRACKS-1:0][BIN_W-1:0]         track_bin_q;
  logic [TRACKS-1:0]                    tap_present_q;
  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] tap_track_q;

  // MASKED MINIMUM
  logic [TRACKS-1:0][BIN_W-1:0] distance;
  logic [TRACKS-1:0][BIN_W-1:0] key;
  logic [TRACKS-1:0]            candidate;

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      if (tap_bin_q >= track_delay[i]) begin
        distance[i] = tap_bin_q - track_delay[i];
      end else begin
        distance[i] = track_delay[i] - tap_bin_q;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      if (state == SECOND) begin
        key[i] = BIN_W'(history_count(track_presence[i][6:0]));
        candidate[i] = track_valid[i] & ~taken_q[i];
      end else begin
        key[i] = distance[i];
        candidate[i] = track_valid[i] & ~taken_q[i]
                     & (distance[i] <= BIN_W'(track_gate(gate_q, record.narrow_missed, track_presence[i][0])));
      end
    end
  end

  logic                     minimum_found;
  logic [TRACK_INDEX_W-1:0] minimum_index;

  chest_assoc_plain_minimum u_minimum (
    .candidate (candidate),
    .key       (key),
    .found     (minimum_found),
    .index     (minimum_index)
  );

  // LOWEST FREE INVALID TRACK
  logic                     open_found;
  logic [TRACK_INDEX_W-1:0] open_index;

  always_comb begin
    open_found = 1'b0;
    open_index = '0;
    for (int i = TRACKS - 1; i >= 0; i--) begin
      if (~track_valid[i] & ~taken_q[i]) begin
        open_found = 1'b1;
        open_index = TRACK_INDEX_W'(i);
      end
    end
  end

  // EVENTS
  logic                     claim_hit;
  logic                     open_hit;
  logic                     replace_hit;
  logic [TRACK_INDEX_W-1:0] select_index;
  logic [TRACKS-1:0]        claim;
  logic [TRACKS-1:0]        open;
  logic [TRACKS-1:0]        replace;

  assign claim_hit = (state == LOOP) & minimum_found;
  assign open_hit = (state == LOOP) & ~minimum_found & open_found;
  assign replace_hit = (state == SECOND) & bundled_q & ~tap_present_q[tap_q] & minimum_found;
  assign select_index = open_hit ? open_index : minimum_index;

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      claim[i] = claim_hit & (minimum_index == TRACK_INDEX_W'(i));
      open[i] = open_hit & (open_index == TRACK_INDEX_W'(i));
      replace[i] = replace_hit & (minimum_index == TRACK_INDEX_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      taken_q <= '0;
      fresh_q <= '0;
    end else begin
      taken_q <= taken_q | claim | open | replace;
      fresh_q <= fresh_q | open | replace;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKS; i++) begin
      if (claim[i] | open[i] | replace[i]) begin
        track_bin_q[i] <= tap_bin_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOP) begin
      tap_present_q[tap_q] <= claim_hit | open_hit;
      tap_track_q[tap_q] <= select_index;
    end
  end

  // WRITE BACK
  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      write_valid[i] = taken_q[i] | (track_valid[i] & (track_presence[i][6:0] != '0));
      write_presence[i] = fresh_q[i] ? 8'd1 : {track_presence[i][6:0], taken_q[i]};
      write_delay[i] = taken_q[i] ? track_bin_q[i] : track_delay[i];
    end
  end

  // FIT LIST
  logic                     append;
  logic [TRACK_INDEX_W-1:0] append_track;
  logic [7:0]               append_presence;
  logic [TRACK_INDEX_W-1:0] kept_track;

  assign kept_track = tap_track_q[tap_q];
  assign append = (state == SECOND) & (~bundled_q | tap_present_q[tap_q] | replace_hit);

  always_comb begin
    if (~bundled_q) begin
      append_track = tap_q;
      append_presence = 8'd1;
    end else if (replace_hit) begin
      append_track = select_index;
      append_presence = 8'd1;
    end else begin
      append_track = kept_track;
      append_presence = fresh_q[kept_track] ? 8'd1 : {track_presence[kept_track][6:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACKS; k++) begin
      if (append & (fit_list_count == TAP_COUNT_W'(k))) begin
        fit_list_track[k] <= append_track;
        fit_list_bin[k] <= tap_bin_q;
        fit_list_presence[k] <= append_presence;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_list_count <= '0;
    end else if (start) begin
      fit_list_count <= '0;
    end else if (append) begin
      fit_list_count <= fit_list_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_list_occasion <= '0;
    end else if (start) begin
      fit_list_occasion <= taps_occasion;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_list_valid <= 1'b0;
      taps_release <= 1'b0;
    end else begin
      taps_release <= finish;
      if (finish) begin
        fit_list_valid <= 1'b1;
      end else if ((state == DONE) & fit_done) begin
        fit_list_valid <= 1'b0;
      end
    end
  end

endmodule
