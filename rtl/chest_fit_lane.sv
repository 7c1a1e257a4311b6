// Complex multiply-accumulate lane: lag-one correlation or de-rotated sum of one antenna half.
module chest_fit_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               derotate,      // 0: newer times conjugate of current sample
  input  logic               clear,
  input  logic               add,
  input  logic [31:0]        sample,
  input  logic signed [15:0] weight_real,
  input  logic signed [15:0] weight_imag,
  output logic signed [36:0] sum_real,
  output logic signed [36:0] sum_imag
);

  // OPERANDS
  logic signed [15:0] previous_real;
  logic signed [15:0] previous_imag;
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  always_ff @(posedge clk) begin
    if (valid) begin
      previous_real <= sample[31:16];
      previous_imag <= sample[15:0];
    end
  end

  assign a_real = derotate ? sample[31:16] : previous_real;
  assign a_imag = derotate ? sample[15:0] : previous_imag;
  assign b_real = derotate ? weight_real : sample[31:16];
  assign b_imag = derotate ? weight_imag : sample[15:0];

  // PRE-ADDITION
  // Three products per complex multiply: m1 = br (ar + ai), m2 = ar (br -/+ bi), m3 = ai (br +/- bi), so that
  // the real part is m1 - m3 and the imaginary part m1 - m2. The correlation takes a times the conjugate of b,
  // which swaps the two pre-sums of b.
  logic signed [16:0] b_sum;
  logic signed [16:0] b_difference;
  logic signed [15:0] first_multiplicand;
  logic signed [16:0] first_multiplier;
  logic signed [15:0] second_multiplicand;
  logic signed [16:0] second_multiplier;
  logic signed [15:0] third_multiplicand;
  logic signed [16:0] third_multiplier;

  assign b_sum = 17'(b_real) + 17'(b_imag);
  assign b_difference = 17'(b_real) - 17'(b_imag);

  // A slot without a term clears the multiplicands, so its products are zero and the accumulator adds nothing.
  always_ff @(posedge clk) begin
    first_multiplicand <= add ? b_real : 16'sd0;
    first_multiplier <= 17'(a_real) + 17'(a_imag);
    second_multiplicand <= add ? a_real : 16'sd0;
    second_multiplier <= derotate ? b_difference : b_sum;
    third_multiplicand <= add ? a_imag : 16'sd0;
    third_multiplier <= derotate ? b_sum : b_difference;
  end

  // PARTIAL PRODUCTS
  // Each product is split into six partial products: the 16-bit operand at bit 8 and the 17-bit operand at bits
  // 6 and 12. Partial product 3 j + k carries weight 2^(8 j + 6 k) and is at most 16 bits wide.
  logic [5:0][15:0] first_partial;
  logic [5:0][15:0] second_partial;
  logic [5:0][15:0] third_partial;

  function automatic logic [5:0][15:0] partial_products(input logic [15:0] multiplicand,
                                                        input logic [16:0] multiplier);
    logic signed [1:0][8:0] part_a;
    logic signed [2:0][6:0] part_b;
    logic [5:0][15:0]       result;
    part_a[0] = {1'b0, multiplicand[7:0]};
    part_a[1] = 9'($signed(multiplicand[15:8]));
    part_b[0] = {1'b0, multiplier[5:0]};
    part_b[1] = {1'b0, multiplier[11:6]};
    part_b[2] = 7'($signed(multiplier[16:12]));
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 3; k++) begin
        result[3 * j + k] = $signed(part_a[j]) * $signed(part_b[k]);
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    first_partial <= partial_products(first_multiplicand, first_multiplier);
    second_partial <= partial_products(second_multiplicand, second_multiplier);
    third_partial <= partial_products(third_multiplicand, third_multiplier);
  end

  // TERMS
  // The real term is m1 - m3 and the imaginary term m1 - m2, each over twelve partial products. A subtracted
  // partial product enters inverted, and the constant 6 restores the six missing ones. Both terms are kept as a
  // sum and a carry vector.
  logic [12:0][36:0] real_operand;
  logic [12:0][36:0] imag_operand;
  logic [36:0]       real_sum;
  logic [36:0]       real_carry;
  logic [36:0]       imag_sum;
  logic [36:0]       imag_carry;
  logic [36:0]       term_real_sum;
  logic [36:0]       term_real_carry;
  logic [36:0]       term_imag_sum;
  logic [36:0]       term_imag_carry;

  for (genvar j = 0; j < 2; j++) begin : g_part_a
    for (genvar k = 0; k < 3; k++) begin : g_part_b
      localparam int INDEX = 3 * j + k;
      localparam int WEIGHT = 8 * j + 6 * k;
      logic [36:0] first_term;
      logic [36:0] second_term;
      logic [36:0] third_term;

      assign first_term = 37'($signed(first_partial[INDEX])) << WEIGHT;
      assign second_term = 37'($signed(second_partial[INDEX])) << WEIGHT;
      assign third_term = 37'($signed(third_partial[INDEX])) << WEIGHT;
      assign real_operand[INDEX] = first_term;
      assign real_operand[6 + INDEX] = ~third_term;
      assign imag_operand[INDEX] = first_term;
      assign imag_operand[6 + INDEX] = ~second_term;
    end
  end

  assign real_operand[12] = 37'd6;
  assign imag_operand[12] = 37'd6;

  chest_fit_compress #(.WIDTH(37), .COUNT(13)) u_real_compress (
    .operand (real_operand),
    .sum     (real_sum),
    .carry   (real_carry)
  );

  chest_fit_compress #(.WIDTH(37), .COUNT(13)) u_imag_compress (
    .operand (imag_operand),
    .sum     (imag_sum),
    .carry   (imag_carry)
  );

  always_ff @(posedge clk) begin
    term_real_sum <= real_sum;
    term_real_carry <= real_carry;
    term_imag_sum <= imag_sum;
    term_imag_carry <= imag_carry;
  end

  // CONTROL DELAY
  logic [3:0] delay_valid;
  logic [3:0] delay_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_clear <= {delay_clear[2:0], clear};
  end

  // ACCUMULATE
  // The accumulator adds bits 17:0 of a term in one cycle and bits 36:18, with the carry of the lower part, in the
  // next, so no carry runs through all 37 bits in one cycle. The sum is read once both parts of a term are in.
  logic [17:0] lower_real;
  logic [17:0] lower_imag;
  logic [1:0]  lower_carry_real;
  logic [1:0]  lower_carry_imag;
  logic [18:0] upper_real;
  logic [18:0] upper_imag;
  logic [17:0] lower_real_done;
  logic [17:0] lower_imag_done;
  logic [18:0] upper_term_real_sum;
  logic [18:0] upper_term_real_carry;
  logic [18:0] upper_term_imag_sum;
  logic [18:0] upper_term_imag_carry;
  logic [19:0] lower_real_next;
  logic [19:0] lower_imag_next;
  logic [18:0] upper_real_next;
  logic [18:0] upper_imag_next;

  assign lower_real_next = 20'(delay_clear[2] ? 18'd0 : lower_real) + 20'(term_real_sum[17:0])
                         + 20'(term_real_carry[17:0]);
  assign lower_imag_next = 20'(delay_clear[2] ? 18'd0 : lower_imag) + 20'(term_imag_sum[17:0])
                         + 20'(term_imag_carry[17:0]);

  always_ff @(posedge clk) begin
    if (delay_valid[2]) begin
      lower_real <= lower_real_next[17:0];
      lower_imag <= lower_imag_next[17:0];
      lower_carry_real <= lower_real_next[19:18];
      lower_carry_imag <= lower_imag_next[19:18];
      upper_term_real_sum <= term_real_sum[36:18];
      upper_term_real_carry <= term_real_carry[36:18];
      upper_term_imag_sum <= term_imag_sum[36:18];
      upper_term_imag_carry <= term_imag_carry[36:18];
    end
  end

  assign upper_real_next = (delay_clear[3] ? 19'd0 : upper_real) + upper_term_real_sum + upper_term_real_carry
                         + 19'(lower_carry_real);
  assign upper_imag_next = (delay_clear[3] ? 19'd0 : upper_imag) + upper_term_imag_sum + upper_term_imag_carry
                         + 19'(lower_carry_imag);

  always_ff @(posedge clk) begin
    if (delay_valid[3]) begin
      upper_real <= upper_real_next;
      upper_imag <= upper_imag_next;
      lower_real_done <= lower_real;
      lower_imag_done <= lower_imag;
    end
  end

  assign sum_real = $signed({upper_real, lower_real_done});
  assign sum_imag = $signed({upper_imag, lower_imag_done});

endmodule
