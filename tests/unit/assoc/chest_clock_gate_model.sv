// Behavioural clock gate for simulation without the kit's cell library.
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
