// Track registers of one context with write enables in place of clock gates, for the equivalence proof.
module chest_assoc_bank
  import chest_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         write,
  input  logic                         clear,
  input  logic [TRACKS-1:0]            write_valid,
  input  logic [TRACKS-1:0][BIN_W-1:0] write_delay,
  input  logic [TRACKS-1:0][7:0]       write_presence,
  output logic [TRACKS-1:0]            valid,
  output logic [TRACKS-1:0][BIN_W-1:0] delay,
  output logic [TRACKS-1:0][7:0]       presence
);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (write | test_enable) begin
      valid <= write_valid;
    end
  end

  // DELAY AND PRESENCE
  always_ff @(posedge clk) begin
    if (write | test_enable) begin
      delay <= write_delay;
      presence <= write_presence;
    end
  end

endmodule
