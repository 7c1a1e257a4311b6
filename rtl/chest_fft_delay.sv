// Short delay line of a butterfly stage in flops.
module chest_fft_delay #(
  parameter int DELAY = 32
) (
  input  logic               clk_gated,
  input  logic signed [19:0] store_re,
  input  logic signed [19:0] store_im,
  output logic signed [19:0] feedback_re,
  output logic signed [19:0] feedback_im
);

  logic [39:0] line [DELAY];

  always_ff @(posedge clk_gated) begin
    line[0] <= {store_re, store_im};
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= line[i - 1];
    end
  end

  assign feedback_re = line[DELAY - 1][39:20];
  assign feedback_im = line[DELAY - 1][19:0];

endmodule
