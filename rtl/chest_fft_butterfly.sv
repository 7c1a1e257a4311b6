// One radix-2 butterfly stage of the single-path delay feedback pipeline.
module chest_fft_butterfly #(
  parameter int DELAY = 128,             // delay-line length, half the butterfly span
  parameter bit ROTATE = 1'b0,           // second stage of a radix-2^2 pair, with the -j rotation
  parameter int OFFSET = 1               // advances from a sample's pop to its arrival at x
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_gated,
  input  logic               advance,
  input  logic [3:0]         frame_forward,

  input  logic signed [19:0] x_re,
  input  logic signed [19:0] x_im,
  input  logic signed [19:0] feedback_re,
  input  logic signed [19:0] feedback_im,
  output logic signed [19:0] store_re,
  output logic signed [19:0] store_im,
  output logic signed [19:0] y_re,
  output logic signed [19:0] y_im
);

  localparam int HALF_BIT = $clog2(DELAY);
  localparam logic [9:0] POSITION_START = 10'(1024 - OFFSET);

  // CONTROL
  // The controls of the sample at x are registered with the advance that brings it, so their
  // decode stays off the data path. A frame's record is written with its first pop, at least one
  // advance before any of its samples reaches a stage.
  logic [9:0] position;                  // [9:8] frame record, [7:0] position of x in its frame
  logic [9:0] position_next;
  logic       first_half;
  logic       rotate;
  logic       inverse;

  assign position_next = position + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= POSITION_START;
      first_half <= !POSITION_START[HALF_BIT];
      rotate <= ROTATE && POSITION_START[HALF_BIT] && POSITION_START[HALF_BIT + 1];
      inverse <= 1'b1;
    end else if (advance) begin
      position <= position_next;
      first_half <= !position_next[HALF_BIT];
      rotate <= ROTATE && position_next[HALF_BIT] && position_next[HALF_BIT + 1];
      inverse <= !frame_forward[position_next[9:8]];
    end
  end

  // SUM AND DIFFERENCE
  logic signed [19:0] b_re;
  logic signed [19:0] b_im;
  logic [20:0]        re_plus;
  logic [20:0]        re_minus;
  logic [20:0]        im_plus;
  logic [20:0]        im_minus;
  logic signed [19:0] re_plus_scaled;
  logic signed [19:0] re_minus_scaled;
  logic signed [19:0] im_plus_scaled;
  logic signed [19:0] im_minus_scaled;
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [19:0] diff_re;
  logic signed [19:0] diff_im;

  // Rotation by -j turns b into (b_im, -b_re), so the imaginary sum and difference swap
  assign b_re = rotate ? x_im : x_re;
  assign b_im = rotate ? x_re : x_im;

  // Inverse frames are halved, rounding half up
  assign re_plus = {feedback_re[19], feedback_re} + {b_re[19], b_re} + {20'd0, inverse};
  assign re_minus = {feedback_re[19], feedback_re} - {b_re[19], b_re} + {20'd0, inverse};
  assign im_plus = {feedback_im[19], feedback_im} + {b_im[19], b_im} + {20'd0, inverse};
  assign im_minus = {feedback_im[19], feedback_im} - {b_im[19], b_im} + {20'd0, inverse};

  assign re_plus_scaled = inverse ? re_plus[20:1] : re_plus[19:0];
  assign re_minus_scaled = inverse ? re_minus[20:1] : re_minus[19:0];
  assign im_plus_scaled = inverse ? im_plus[20:1] : im_plus[19:0];
  assign im_minus_scaled = inverse ? im_minus[20:1] : im_minus[19:0];

  assign sum_re = re_plus_scaled;
  assign diff_re = re_minus_scaled;
  assign sum_im = rotate ? im_minus_scaled : im_plus_scaled;
  assign diff_im = rotate ? im_plus_scaled : im_minus_scaled;

  // FIRST HALF FILLS THE DELAY LINE, SECOND HALF COMBINES
  assign store_re = first_half ? x_re : diff_re;
  assign store_im = first_half ? x_im : diff_im;

  always_ff @(posedge clk_gated) begin
    if (first_half) begin
      y_re <= feedback_re;
      y_im <= feedback_im;
    end else begin
      y_re <= sum_re;
      y_im <= sum_im;
    end
  end

endmodule
