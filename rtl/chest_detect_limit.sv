// Power limit of an occasion, floor(threshold * noise sum / (16 * noise count)), over 28 cycles.
module chest_detect_limit #(
  parameter int NOISE_SUM_W = 42,
  parameter int NOISE_COUNT_W = 11,
  parameter int LIMIT_W = 36
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     start,
  input  logic [NOISE_SUM_W-1:0]   noise_sum,
  input  logic [NOISE_COUNT_W-1:0] noise_count,
  input  logic [7:0]               threshold,

  output logic [LIMIT_W-1:0]       limit
);

  // A tap passes when power * 16 * count > threshold * sum, which for integers is
  // power > floor(threshold * sum / (16 * count)), so one division serves every tap.
  // The sum covers up to 8 frames and the count one frame, so the quotient can pass LIMIT_W bits. It then saturates,
  // which changes no result, because no window power reaches 2^(LIMIT_W-1).
  localparam int PRODUCT_W = NOISE_SUM_W + 8;
  localparam int DIVISOR_W = NOISE_COUNT_W + 4;
  localparam int SPLIT = PRODUCT_W / 2;
  localparam int HEAD_W = PRODUCT_W - LIMIT_W;
  localparam int DIGITS = LIMIT_W / 2;
  localparam int MULTIPLY_END = 8;
  localparam int RESOLVE_END = MULTIPLY_END + 2;
  localparam int LAST_STEP = RESOLVE_END + DIGITS - 1;

  // SEQUENCE
  logic       busy;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 5'(LAST_STEP));
      step <= step + 5'd1;
    end
  end

  logic multiply_step;
  logic resolve_low;
  logic resolve_high;
  logic divide_step;

  assign multiply_step = busy && (step < 5'(MULTIPLY_END));
  assign resolve_low = busy && (step == 5'(MULTIPLY_END));
  assign resolve_high = busy && (step == 5'(MULTIPLY_END + 1));
  assign divide_step = busy && (step >= 5'(RESOLVE_END));

  logic data_clock;

  chest_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (test_enable),
    .clk_gated   (data_clock)
  );

  // PRODUCT IN CARRY-SAVE FORM
  // One threshold bit a cycle, most significant first. The two vectors wrap
  // modulo 2^PRODUCT_W, which is exact because the product fits.
  logic [PRODUCT_W-1:0] partial_sum;
  logic [PRODUCT_W-1:0] partial_carry;
  logic [PRODUCT_W-1:0] doubled_sum;
  logic [PRODUCT_W-1:0] doubled_carry;
  logic [PRODUCT_W-1:0] addend;
  logic [2:0]           bit_index;

  assign bit_index = 3'd7 - step[2:0];
  assign doubled_sum = partial_sum << 1;
  assign doubled_carry = partial_carry << 1;
  assign addend = threshold[bit_index] ? PRODUCT_W'(noise_sum) : '0;

  always_ff @(posedge data_clock) begin
    if (start) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else if (multiply_step) begin
      partial_sum <= doubled_sum ^ doubled_carry ^ addend;
      partial_carry <= ((doubled_sum & doubled_carry) | (doubled_sum & addend) | (doubled_carry & addend)) << 1;
    end
  end

  // DIVISOR MULTIPLES
  logic [DIVISOR_W-1:0] divisor;
  logic [DIVISOR_W:0]   divisor_double;
  logic [DIVISOR_W+1:0] divisor_triple;

  assign divisor = {noise_count, 4'b0};
  assign divisor_double = {divisor, 1'b0};

  always_ff @(posedge data_clock) begin
    if (start) begin
      divisor_triple <= (DIVISOR_W + 2)'(divisor) + (DIVISOR_W + 2)'(divisor_double);
    end
  end

  // RADIX-4 RESTORING DIVISION
  // The quotient register first holds the low dividend bits, which leave at the
  // top as the quotient digits enter at the bottom. A noise count of 0 gives
  // digit 3 throughout, so the limit is all ones and no tap passes.
  logic [DIVISOR_W-1:0]   remainder;
  logic [LIMIT_W-1:0]     quotient;
  logic                   low_carry;
  logic [SPLIT:0]         low_sum;
  logic [PRODUCT_W-SPLIT-1:0] high_sum;
  logic [DIVISOR_W+1:0]   partial;
  logic [DIVISOR_W+2:0]   less_one;
  logic [DIVISOR_W+2:0]   less_two;
  logic [DIVISOR_W+2:0]   less_three;
  logic [1:0]             digit;
  logic [DIVISOR_W-1:0]   remainder_next;

  assign low_sum = (SPLIT + 1)'(partial_sum[SPLIT-1:0]) + (SPLIT + 1)'(partial_carry[SPLIT-1:0]);
  assign high_sum = partial_sum[PRODUCT_W-1:SPLIT] + partial_carry[PRODUCT_W-1:SPLIT] + (PRODUCT_W - SPLIT)'(low_carry);

  assign partial = {remainder, quotient[LIMIT_W-1 -: 2]};
  assign less_one = (DIVISOR_W + 3)'(partial) - (DIVISOR_W + 3)'(divisor);
  assign less_two = (DIVISOR_W + 3)'(partial) - (DIVISOR_W + 3)'(divisor_double);
  assign less_three = (DIVISOR_W + 3)'(partial) - (DIVISOR_W + 3)'(divisor_triple);

  always_comb begin
    if (!less_three[DIVISOR_W+2]) begin
      digit = 2'd3;
      remainder_next = less_three[DIVISOR_W-1:0];
    end else if (!less_two[DIVISOR_W+2]) begin
      digit = 2'd2;
      remainder_next = less_two[DIVISOR_W-1:0];
    end else if (!less_one[DIVISOR_W+2]) begin
      digit = 2'd1;
      remainder_next = less_one[DIVISOR_W-1:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[DIVISOR_W-1:0];
    end
  end

  logic overflow;

  always_ff @(posedge data_clock) begin
    if (resolve_high) begin
      overflow <= (PRODUCT_W - SPLIT)'(high_sum[PRODUCT_W-SPLIT-1 -: HEAD_W]) >= (PRODUCT_W - SPLIT)'(divisor);
    end
  end

  always_ff @(posedge data_clock) begin
    if (resolve_low) begin
      low_carry <= low_sum[SPLIT];
      quotient[SPLIT-1:0] <= low_sum[SPLIT-1:0];
    end else if (resolve_high) begin
      remainder <= DIVISOR_W'(high_sum[PRODUCT_W-SPLIT-1 -: HEAD_W]);
      quotient[LIMIT_W-1:SPLIT] <= high_sum[LIMIT_W-SPLIT-1:0];
    end else if (divide_step) begin
      remainder <= remainder_next;
      quotient <= {quotient[LIMIT_W-3:0], digit};
    end
  end

  assign limit = overflow ? '1 : quotient;

endmodule
