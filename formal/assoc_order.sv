// The restructured association alone keeps its order registers in step with its tap and track registers.
module assoc_order
  import chest_pkg::*;
#(
  parameter int TRACK = -1              // the terms of this track alone, or of every track
)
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

  logic                                 release_unused;
  logic                                 valid_unused;
  logic [1:0]                           occasion_unused;
  logic [TAP_COUNT_W-1:0]               count_unused;
  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] track_unused;
  logic [TRACKS-1:0][BIN_W-1:0]         bin_unused;
  logic [TRACKS-1:0][7:0]               presence_unused;

  chest_assoc u_assoc (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .taps_valid          (taps_valid),
    .taps_occasion       (taps_occasion),
    .taps_count          (taps_count),
    .taps_bin            (taps_bin),
    .taps_release        (release_unused),
    .occasion_table      (occasion_table),
    .track_clear_valid   (track_clear_valid),
    .track_clear_context (track_clear_context),
    .fit_list_valid      (valid_unused),
    .fit_list_occasion   (occasion_unused),
    .fit_list_count      (count_unused),
    .fit_list_track      (track_unused),
    .fit_list_bin        (bin_unused),
    .fit_list_presence   (presence_unused),
    .fit_done            (fit_done)
  );

  logic holds;

  assoc_order_invariant #(
    .TRACK (TRACK)
  ) u_invariant (
    .state          (u_assoc.state),
    .bundled        (u_assoc.bundled_q),
    .gate           (u_assoc.gate_q),
    .tap_bin        (u_assoc.tap_bin_q),
    .track_delay    (u_assoc.track_delay),
    .track_presence (u_assoc.track_presence),
    .candidate      (u_assoc.candidate_q),
    .order          (u_assoc.before_q),
    .holds          (holds)
  );

  // START FROM RESET
  // Every input is otherwise free, a wider environment than the miter's, which assumes this property.
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= 1'b1;
  end

  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
    if (settled) begin
      assert (holds);
    end
  end

endmodule
