// Track registers of one context, written back once per association.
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

  // CLOCK GATES
  logic valid_clk;
  logic data_clk;

  // The valid bits also take the clear and the reset, so they have a gate of their own.
  chest_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (write | clear | ~rst_n),
    .test_enable (test_enable),
    .clk_gated   (valid_clk)
  );

  chest_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .clk_gated   (data_clk)
  );

  // VALID BITS
  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= write_valid;
    end
  end

  // DELAY AND PRESENCE
  always_ff @(posedge data_clk) begin
    delay <= write_delay;
    presence <= write_presence;
  end

endmodule
