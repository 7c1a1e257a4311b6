// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module chest_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // These two flops map to DFFASRHQNx1, which has no scan version, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      second_stage <= 1'b0;
    end else begin
      second_stage <= first_stage;
    end
  end

  // Test mode hands the reset to the pin, so scan controls it
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
