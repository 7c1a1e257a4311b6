// Where the two association forms agree in state and the order registers hold, their claim events agree.
module assoc_equiv_events
  import chest_pkg::*;
#(
  parameter int PART = 0,               // claims, opens, replaces, select index
  parameter int BIT = 0                 // claim bit, or TRACKS for claim_hit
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

  // The claims are checked one bit a run, which the solver finds far easier than the whole vector. The select index
  // part takes the other three parts as given, each proved by its own runs without it.
  logic claim_bit_equal;

  always_comb begin
    if (BIT < TRACKS) begin
      claim_bit_equal = u_terms.u_restructured.claim[BIT] == u_terms.u_plain.claim[BIT];
    end else begin
      claim_bit_equal = u_terms.u_restructured.claim_hit == u_terms.u_plain.claim_hit;
    end
  end

  always_comb begin
    if (settled & state_equal & order_holds) begin
      if (PART == 0) begin
        assert (claim_bit_equal);
      end else begin
        if (PART == 3) begin
          assume (&events_equal[2:0]);
        end
        assert (events_equal[PART]);
      end
    end
  end

endmodule
