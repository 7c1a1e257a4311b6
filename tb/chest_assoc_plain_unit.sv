// The claim trace run of the plain association form builds the block with this module in place of
// rtl/chest_assoc.sv, so that the plain form sits at u_assoc.u_plain with the same ports.
module chest_assoc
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

  chest_assoc_plain u_plain (.*);

endmodule
