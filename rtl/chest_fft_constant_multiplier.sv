// Twiddle multiplier after the third radix-2^2 pair, W16 powers by constant shifts and adds, in three stages.
module chest_fft_constant_multiplier #(
  parameter int OFFSET = 266             // advances from a sample's pop to its arrival at x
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

  localparam int FRACTION = 12;          // constants in units of 2^-12
  localparam int WIDTH = 20 + FRACTION;

  // TWIDDLE INDEX
  // The sample at x gets W256^(16 m) = W16^m with m = n3 e, n3 = p mod 4 and e the swapped
  // bits of (p div 4) mod 4, so m is one of 0, 1, 2, 3, 4, 6 and 9.
  localparam logic [3:0] POSITION_START = 4'(16 - (OFFSET % 16));

  logic [3:0] position;
  logic [3:0] index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= POSITION_START;
    end else if (advance) begin
      position <= position + 4'd1;
    end
  end

  assign index = position[1:0] * {position[2], position[3]};

  // STAGE 1: OPERANDS AND CONTROLS
  // With cosine C, sine S and R = 1/sqrt(2) of pi/8, the products are
  //   m = 1: (x_re C + x_im S,  x_im C - x_re S)     m = 2: ((x_re + x_im) R,  (x_im - x_re) R)
  //   m = 3: (x_im C + x_re S,  x_im S - x_re C)     m = 6: ((x_im - x_re) R,  -(x_re + x_im) R)
  //   m = 9: -(x_re C + x_im S, x_im C - x_re S)     m = 0: (x_re, x_im), m = 4: (x_im, -x_re)
  // so with first = x_im for m = 3 and 4, else x_re, and second the other part, the real part
  // takes C or 1 on first and S on second, and the imaginary part C or 1 on second and S on first.
  logic               swap;
  logic signed [19:0] first;
  logic signed [19:0] second;
  logic signed [20:0] part_sum;
  logic signed [20:0] part_difference;
  logic signed [20:0] root_operand_re;
  logic signed [20:0] root_operand_im;
  logic               class_root;        // m = 2 or 6
  logic               class_unit;        // m = 0 or 4
  logic               negate_first_re;
  logic               negate_second_re;
  logic               negate_first_im;
  logic               negate_second_im;

  assign swap = (index == 4'd3) || (index == 4'd4);
  assign part_sum = 21'(x_re) + 21'(x_im);
  assign part_difference = 21'(x_im) - 21'(x_re);

  always_ff @(posedge clk_gated) begin
    first <= swap ? x_im : x_re;
    second <= swap ? x_re : x_im;
    root_operand_re <= (index == 4'd2) ? part_sum : part_difference;
    root_operand_im <= (index == 4'd2) ? part_difference : part_sum;
    class_root <= (index == 4'd2) || (index == 4'd6);
    class_unit <= (index == 4'd0) || (index == 4'd4);
    negate_first_re <= (index == 4'd9);
    negate_second_re <= (index == 4'd9);
    negate_first_im <= (index == 4'd3) || (index == 4'd9) || (index == 4'd4) || (index == 4'd6);
    negate_second_im <= (index == 4'd1) || (index == 4'd6);
  end

  // STAGE 2: SHIFTED ROWS AND COMPRESSION
  logic [WIDTH-1:0] real_rows [10];
  logic [WIDTH-1:0] imag_rows [10];
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  chest_fft_constant_rows #(
    .WIDTH (WIDTH)
  ) u_rows_real (
    .first           (first),
    .second          (second),
    .root_operand    (root_operand_re),
    .class_root      (class_root),
    .class_unit      (class_unit),
    .negate_first    (negate_first_re),
    .negate_second   (negate_second_re),
    .rows            (real_rows)
  );

  chest_fft_constant_rows #(
    .WIDTH (WIDTH)
  ) u_rows_imag (
    .first           (second),
    .second          (first),
    .root_operand    (root_operand_im),
    .class_root      (class_root),
    .class_unit      (class_unit),
    .negate_first    (negate_first_im),
    .negate_second   (negate_second_im),
    .rows            (imag_rows)
  );

  chest_fft_compress #(
    .ROWS  (10),
    .WIDTH (WIDTH)
  ) u_compress_real (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  chest_fft_compress #(
    .ROWS  (10),
    .WIDTH (WIDTH)
  ) u_compress_imag (
    .rows  (imag_rows),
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
