// Two-flop synchronizer for one level signal.
module chest_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // The first stage has no reset, so that the foreign level is its only input.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_stage <= 1'b0;
    end else begin
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
