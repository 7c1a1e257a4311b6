// Reconstruction: tap table and forward frames built from the fitted taps.
module chest_recon
  import chest_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  occasion_t [3:0]                   occasion_table,

  // Tap table writes from the fitter
  input  logic                              tap_write,
  input  logic [TRACK_INDEX_W-1:0]          tap_write_entry,
  input  logic [BIN_W-1:0]                  tap_write_bin,
  input  logic [ANTENNAS-1:0][2*GAIN_W-1:0] tap_write_gains,
  input  logic [TAP_COUNT_W-1:0]            tap_count,
  input  logic                              fit_done,
  input  logic [1:0]                        fit_done_occasion,
  output logic                              tap_table_free,

  // Forward feed of the transform
  output logic                              fwd_valid,
  input  logic                              fwd_ready,
  output logic [31:0]                       fwd_data,
  output logic                              fwd_frame_end,
  output frame_tag_t                        fwd_tag,

  output logic                              forward_done,
  output logic [1:0]                        forward_done_occasion
);

  // TAP TABLE
  logic [TRACKS-1:0][BIN_W-1:0]                  table_bin;
  logic [TRACKS-1:0][ANTENNAS-1:0][2*GAIN_W-1:0] table_gains;

  // Entries change once per occasion, so each has its own clock gate.
  for (genvar e = 0; e < TRACKS; e++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic [BIN_W-1:0] entry_bin;
    logic [ANTENNAS-1:0][2*GAIN_W-1:0] entry_gains;

    assign table_bin[e] = entry_bin;
    assign table_gains[e] = entry_gains;
    assign entry_write = tap_write && (tap_write_entry == TRACK_INDEX_W'(e));

    chest_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bin <= tap_write_bin;
      entry_gains <= tap_write_gains;
    end
  end

  // SEQUENCE
  logic                   active;          // samples remain to be issued
  logic [1:0]             occasion;
  logic [3:0]             frames;
  logic [2:0]             issue_frame;
  logic [7:0]             issue_index;
  logic [TAP_COUNT_W-1:0] used_count;
  logic                   advance;
  logic                   issue;
  logic                   issue_last;

  occasion_t                  current;
  frame_info_t [ANTENNAS-1:0] current_info;

  assign current = occasion_table[occasion];
  assign current_info = current.frame_info;
  assign frames = current.frames;
  assign advance = !fwd_valid || fwd_ready;
  assign issue = active && advance;
  assign issue_last = (issue_index == 8'd255) && ({1'b0, issue_frame} + 4'd1 >= frames);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      occasion <= '0;
      issue_frame <= '0;
      issue_index <= '0;
    end else begin
      if (fit_done && !active) begin
        active <= 1'b1;
        occasion <= fit_done_occasion;
        issue_frame <= '0;
        issue_index <= '0;
      end else if (issue) begin
        issue_index <= issue_index + 8'd1;
        if (issue_index == 8'd255) begin
          issue_frame <= issue_frame + 3'd1;
        end
        if (issue_last) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_done && !active) begin
      used_count <= tap_count;
    end
  end

  // STAGE 1: TAP MATCH
  logic                   match_valid;
  logic [TRACKS-1:0]      match;
  logic [TRACKS-1:0]      match_next;
  logic [2:0]             match_frame;
  logic [7:0]             match_index;
  logic                   match_last;

  always_comb begin
    logic found;
    found = 1'b0;
    match_next = '0;
    for (int e = 0; e < TRACKS; e++) begin
      if (!found
          && (TAP_COUNT_W'(e) < used_count)
          && (issue_index[7:BIN_W] == '0)
          && (table_bin[e] == issue_index[BIN_W-1:0])) begin
        match_next[e] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (advance) begin
      match_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      match <= match_next;
      match_frame <= issue_frame;
      match_index <= issue_index;
      match_last <= issue_last;
    end
  end

  // STAGE 2: GAIN SELECT
  logic [2*GAIN_W-1:0] gain;
  frame_info_t         info;

  always_comb begin
    gain = '0;
    for (int e = 0; e < TRACKS; e++) begin
      logic [ANTENNAS-1:0][2*GAIN_W-1:0] entry_gains;
      entry_gains = table_gains[e];
      if (match[e]) begin
        gain = gain | entry_gains[match_frame];
      end
    end
  end

  assign info = current_info[match_frame];

  logic fwd_last;                          // last sample of the occasion

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_frame_end <= 1'b0;
      fwd_last <= 1'b0;
    end else if (advance) begin
      fwd_valid <= match_valid;
      fwd_frame_end <= match_valid && (match_index == 8'd255);
      fwd_last <= match_valid && match_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && match_valid) begin
      fwd_data <= {gain[2*GAIN_W-1:GAIN_W], 4'b0, gain[GAIN_W-1:0], 4'b0};
      fwd_tag.forward <= 1'b1;
      fwd_tag.occasion <= occasion;
      fwd_tag.frame <= match_frame;
      fwd_tag.last_frame <= {1'b0, match_frame} + 4'd1 >= frames;
      fwd_tag.antenna <= info.antenna;
      fwd_tag.context_tag <= info.context_tag;
      fwd_tag.count <= info.count;
      fwd_tag.region_context <= current.region_context;
      fwd_tag.region_slot <= current.region_slot;
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_table_free <= 1'b1;
      forward_done <= 1'b0;
      forward_done_occasion <= '0;
    end else begin
      forward_done <= 1'b0;
      if (fit_done && !active) begin
        tap_table_free <= 1'b0;
      end
      if (fwd_valid && fwd_ready && fwd_last) begin
        tap_table_free <= 1'b1;
        forward_done <= 1'b1;
        forward_done_occasion <= fwd_tag.occasion;
      end
    end
  end

endmodule
