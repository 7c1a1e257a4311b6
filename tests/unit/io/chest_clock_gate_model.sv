// Latch-based clock gate standing in for the kit's cell in unit benches.
module chest_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clk_gated = clk & enable_latched;

endmodule
