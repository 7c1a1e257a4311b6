// The two association forms agree in state and outputs, given their claim events agreed in the cycle before.
module assoc_equiv_state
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

  logic settled;
  logic state_equal;
  logic [3:0] events_equal;
  logic order_holds;

  assoc_equiv_terms u_terms (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .taps_valid          (taps_valid),
    .taps_occasion       (taps_occasion),
    .taps_count          (taps_count),
    .taps_bin            (taps_bin),
    .occasion_table      (occasion_table),
    .track_clear_valid   (track_clear_valid),
    .track_clear_context (track_clear_context),
    .fit_done            (fit_done),
    .settled             (settled),
    .state_equal         (state_equal),
    .events_equal        (events_equal),
    .order_holds         (order_holds)
  );

  // LEMMAS
  // assoc_order.sby proves the order registers for every reachable state, so that assumption removes none. Equal
  // events in the cycle before follow from equal state and the order registers in that cycle (assoc_equiv_events.sby),
  // so assuming them only there is no circular argument.
  logic events_before = 1'b1;

  always_ff @(posedge clk) begin
    events_before <= ~settled | (&events_equal);
  end

  always_comb begin
    if (settled) begin
      assume (order_holds);
    end
    assume (events_before);
    if (settled) begin
      assert (state_equal);
    end
  end

endmodule
