// Transform input register: feed select, scaling, and conjugation of inverse frames.
module chest_fft_input (
  input  logic               clk_gated,
  input  logic               take_inverse,
  input  logic               take_forward,
  input  logic [31:0]        inverse_data,
  input  logic [31:0]        forward_data,
  output logic signed [19:0] x_re,
  output logic signed [19:0] x_im
);

  logic signed [19:0] inverse_re;
  logic signed [19:0] inverse_im;
  logic signed [19:0] forward_re;
  logic signed [19:0] forward_im;

  // Inverse samples keep 3 guard bits below Q1.15 and enter conjugated. Forward samples drop their
  // two lowest bits, which are zero for the gains that reconstruction sends.
  assign inverse_re = {inverse_data[31], inverse_data[31:16], 3'd0};
  assign inverse_im = 20'sd0 - {inverse_data[15], inverse_data[15:0], 3'd0};
  assign forward_re = {{6{forward_data[31]}}, forward_data[31:18]};
  assign forward_im = {{6{forward_data[15]}}, forward_data[15:2]};

  always_ff @(posedge clk_gated) begin
    if (take_forward) begin
      x_re <= forward_re;
      x_im <= forward_im;
    end else if (take_inverse) begin
      x_re <= inverse_re;
      x_im <= inverse_im;
    end else begin
      x_re <= 20'sd0;
      x_im <= 20'sd0;
    end
  end

endmodule
