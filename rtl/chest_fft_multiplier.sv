// Twiddle multiplier between two radix-2^2 pairs, three real products in three pipeline stages.
module chest_fft_multiplier #(
  parameter int PAIR = 0,                // 0 or 1: after butterfly stage 2 or 4
  parameter int OFFSET = 198             // advances from a sample's pop to its arrival at x
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_gated,
  input  logic               advance,

  input  logic signed [19:0] x_re,
  input  logic signed [19:0] x_im,
  output logic signed [19:0] y_re,
  output logic signed [19:0] y_im
);

  localparam int QUARTER_W = 6 - 2 * PAIR;
  localparam int FRACTION = 12;          // twiddles are 14-bit two's complement, 1.0 = 2^12
  localparam int WIDTH = 20 + FRACTION;  // products modulo 2^32 keep the 20 result bits and the fraction
  localparam int DIGITS = 7;

  // TWIDDLE EXPONENT
  // The position runs one advance ahead of x, to cover the exponent and coefficient registers.
  localparam logic [7:0] POSITION_START = 8'(256 - ((OFFSET - 1) % 256));

  logic [7:0]           position;
  logic [QUARTER_W-1:0] n3;
  logic [1:0]           quarter;
  logic [1:0]           factor;
  logic [QUARTER_W+1:0] product;
  logic [7:0]           exponent;
  logic [7:0]           exponent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= POSITION_START;
    end else if (advance) begin
      position <= position + 8'd1;
    end
  end

  assign n3 = position[QUARTER_W-1:0];
  assign quarter = position[QUARTER_W+1:QUARTER_W];
  assign factor = {quarter[0], quarter[1]};
  assign product = n3 * factor;
  assign exponent = 8'(product) << (2 * PAIR);

  always_ff @(posedge clk_gated) begin
    exponent_q <= exponent;
  end

  // TWIDDLE COEFFICIENTS
  // Both sums stay within 5792 in magnitude, so they fit 14 bits.
  logic signed [13:0] weight_re;
  logic signed [13:0] weight_im;
  logic signed [13:0] coefficient_sum;   // multiplies x_re + x_im
  logic signed [13:0] coefficient_real;  // multiplies x_re
  logic signed [13:0] coefficient_imag;  // multiplies x_im

  chest_fft_twiddle u_twiddle (
    .exponent  (exponent_q),
    .weight_re (weight_re),
    .weight_im (weight_im)
  );

  always_ff @(posedge clk_gated) begin
    coefficient_sum <= weight_re;
    coefficient_real <= weight_im - weight_re;
    coefficient_imag <= 14'sd0 - weight_re - weight_im;
  end

  // STAGE 1: DATA SUM
  logic signed [20:0] x_sum;
  logic signed [19:0] x_re_q;
  logic signed [19:0] x_im_q;

  always_ff @(posedge clk_gated) begin
    x_sum <= 21'(x_re) + 21'(x_im);
    x_re_q <= x_re;
    x_im_q <= x_im;
  end

  // STAGE 2: PARTIAL PRODUCTS AND COMPRESSION
  // With k1 = w_re (x_re + x_im), k2 = x_re (w_im - w_re) and k3 = x_im (-w_re - w_im), the real
  // part is k1 + k3 and the imaginary part k1 + k2.
  localparam int SUM_WIDTH = 21;
  localparam int PART_WIDTH = 20;

  // Constant of the Booth rows' inverted sign bits, added back with the rounding half
  function automatic logic [WIDTH-1:0] correction(int first_width, int second_width);
    logic [WIDTH-1:0] value;
    value = WIDTH'(1) << (FRACTION - 1);
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (WIDTH'(1) << (first_width + 2 * i)) - (WIDTH'(1) << (second_width + 2 * i));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction(SUM_WIDTH, PART_WIDTH);

  logic [WIDTH-1:0] sum_rows [DIGITS];
  logic [WIDTH-1:0] real_rows [DIGITS];
  logic [WIDTH-1:0] imag_rows [DIGITS];
  logic             sum_last;
  logic             real_last;
  logic             imag_last;

  chest_fft_booth #(
    .X_WIDTH (21),
    .Y_WIDTH (14),
    .WIDTH   (WIDTH)
  ) u_booth_sum (
    .x             (x_sum),
    .y             (coefficient_sum),
    .rows          (sum_rows),
    .negative_last (sum_last)
  );

  chest_fft_booth #(
    .X_WIDTH (20),
    .Y_WIDTH (14),
    .WIDTH   (WIDTH)
  ) u_booth_real (
    .x             (x_re_q),
    .y             (coefficient_real),
    .rows          (real_rows),
    .negative_last (real_last)
  );

  chest_fft_booth #(
    .X_WIDTH (20),
    .Y_WIDTH (14),
    .WIDTH   (WIDTH)
  ) u_booth_imag (
    .x             (x_im_q),
    .y             (coefficient_imag),
    .rows          (imag_rows),
    .negative_last (imag_last)
  );

  // The two last-row negation bits share weight 2^12, so they enter the correction row as their
  // sum, in bits 12 and 13, which the constant leaves free.
  logic [WIDTH-1:0] real_tree [2 * DIGITS + 1];
  logic [WIDTH-1:0] imag_tree [2 * DIGITS + 1];
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  for (genvar i = 0; i < DIGITS; i++) begin : g_rows
    assign real_tree[i] = sum_rows[i];
    assign real_tree[DIGITS + i] = imag_rows[i];
    assign imag_tree[i] = sum_rows[i];
    assign imag_tree[DIGITS + i] = real_rows[i];
  end

  assign real_tree[2 * DIGITS] = CORRECTION | (WIDTH'(sum_last ^ imag_last) << 12) | (WIDTH'(sum_last && imag_last) << 13);
  assign imag_tree[2 * DIGITS] = CORRECTION | (WIDTH'(sum_last ^ real_last) << 12) | (WIDTH'(sum_last && real_last) << 13);

  chest_fft_compress #(
    .ROWS  (2 * DIGITS + 1),
    .WIDTH (WIDTH)
  ) u_compress_real (
    .rows  (real_tree),
    .sum   (real_sum),
    .carry (real_carry)
  );

  chest_fft_compress #(
    .ROWS  (2 * DIGITS + 1),
    .WIDTH (WIDTH)
  ) u_compress_imag (
    .rows  (imag_tree),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // The low bits of the two rows are added here, so that only their carry moves on.
  logic [FRACTION:0]       real_low;
  logic [FRACTION:0]       imag_low;
  logic [WIDTH-1:FRACTION] real_sum_q;
  logic [WIDTH-1:FRACTION] real_carry_q;
  logic [WIDTH-1:FRACTION] imag_sum_q;
  logic [WIDTH-1:FRACTION] imag_carry_q;
  logic                    real_low_carry_q;
  logic                    imag_low_carry_q;

  assign real_low = (FRACTION + 1)'(real_sum[FRACTION-1:0]) + (FRACTION + 1)'(real_carry[FRACTION-1:0]);
  assign imag_low = (FRACTION + 1)'(imag_sum[FRACTION-1:0]) + (FRACTION + 1)'(imag_carry[FRACTION-1:0]);

  always_ff @(posedge clk_gated) begin
    real_sum_q <= real_sum[WIDTH-1:FRACTION];
    real_carry_q <= real_carry[WIDTH-1:FRACTION];
    imag_sum_q <= imag_sum[WIDTH-1:FRACTION];
    imag_carry_q <= imag_carry[WIDTH-1:FRACTION];
    real_low_carry_q <= real_low[FRACTION];
    imag_low_carry_q <= imag_low[FRACTION];
  end

  // STAGE 3: FINAL ADDER
  // The rounding half is already in the rows, so the result is the sum of the upper parts.
  always_ff @(posedge clk_gated) begin
    y_re <= real_sum_q + real_carry_q + 20'(real_low_carry_q);
    y_im <= imag_sum_q + imag_carry_q + 20'(imag_low_carry_q);
  end

endmodule
