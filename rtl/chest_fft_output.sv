// Transform output: conjugation and rounding of inverse frames, scaling of forward frames, saturation to 16 bits.
module chest_fft_output #(
  parameter int OFFSET = 273             // advances from a sample's pop to its arrival at x
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_gated,
  input  logic               advance,
  input  logic [3:0]         frame_forward,
  input  logic signed [19:0] x_re,
  input  logic signed [19:0] x_im,
  output logic [31:0]        out_data
);

  localparam logic [9:0] POSITION_START = 10'(1024 - OFFSET);

  // DIRECTION
  // Registered with the advance that brings the sample, as in the butterflies
  logic [9:0] position;
  logic [9:0] position_next;
  logic       inverse;

  assign position_next = position + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= POSITION_START;
      inverse <= 1'b1;
    end else if (advance) begin
      position <= position_next;
      inverse <= !frame_forward[position_next[9:8]];
    end
  end

  // ROUNDING AND SCALING
  // Inverse frames drop their 3 guard bits, rounding half up, and the imaginary part is negated
  // first. Forward frames move from a least significant bit of 2^-13 to 2^-15.
  logic [20:0]        re_rounded;
  logic [20:0]        im_rounded;
  logic signed [21:0] re_wide;
  logic signed [21:0] im_wide;

  assign re_rounded = {x_re[19], x_re} + 21'd4;
  assign im_rounded = 21'd4 - {x_im[19], x_im};

  always_ff @(posedge clk_gated) begin
    if (inverse) begin
      re_wide <= {{4{re_rounded[20]}}, re_rounded[20:3]};
      im_wide <= {{4{im_rounded[20]}}, im_rounded[20:3]};
    end else begin
      re_wide <= {x_re, 2'b00};
      im_wide <= {x_im, 2'b00};
    end
  end

  // SATURATION
  logic [15:0] re_out;
  logic [15:0] im_out;

  always_comb begin
    if (re_wide[21:15] == {7{re_wide[21]}}) begin
      re_out = re_wide[15:0];
    end else begin
      re_out = re_wide[21] ? 16'h8000 : 16'h7fff;
    end
    if (im_wide[21:15] == {7{im_wide[21]}}) begin
      im_out = im_wide[15:0];
    end else begin
      im_out = im_wide[21] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge clk_gated) begin
    out_data <= {re_out, im_out};
  end

endmodule
