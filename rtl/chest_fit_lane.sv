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

  always_ff @(posedge clk) begin
    first_multiplicand <= b_real;
    first_multiplier <= 17'(a_real) + 17'(a_imag);
    second_multiplicand <= a_real;
    second_multiplier <= derotate ? b_difference : b_sum;
    third_multiplicand <= a_imag;
    third_multiplier <= derotate ? b_sum : b_difference;
  end

  // PARTIAL PRODUCTS
  // Each product is split on its 17-bit operand, so the products and their sum take one stage each.
  logic signed [24:0] first_low;
  logic signed [24:0] first_high;
  logic signed [24:0] second_low;
  logic signed [24:0] second_high;
  logic signed [24:0] third_low;
  logic signed [24:0] third_high;

  always_ff @(posedge clk) begin
    first_low <= first_multiplicand * $signed({1'b0, first_multiplier[7:0]});
    first_high <= first_multiplicand * $signed(first_multiplier[16:8]);
    second_low <= second_multiplicand * $signed({1'b0, second_multiplier[7:0]});
    second_high <= second_multiplicand * $signed(second_multiplier[16:8]);
    third_low <= third_multiplicand * $signed({1'b0, third_multiplier[7:0]});
    third_high <= third_multiplicand * $signed(third_multiplier[16:8]);
  end

  // CONTROL DELAY
  logic [1:0] delay_valid;
  logic [1:0] delay_clear;
  logic [1:0] delay_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_clear <= {delay_clear[0], clear};
    delay_add <= {delay_add[0], add};
  end

  // ACCUMULATE
  logic signed [36:0] first_product;
  logic signed [36:0] second_product;
  logic signed [36:0] third_product;
  logic signed [36:0] base_real;
  logic signed [36:0] base_imag;

  assign first_product = (37'(first_high) <<< 8) + 37'(first_low);
  assign second_product = (37'(second_high) <<< 8) + 37'(second_low);
  assign third_product = (37'(third_high) <<< 8) + 37'(third_low);
  assign base_real = delay_clear[1] ? 37'sd0 : sum_real;
  assign base_imag = delay_clear[1] ? 37'sd0 : sum_imag;

  always_ff @(posedge clk) begin
    if (delay_valid[1]) begin
      sum_real <= delay_add[1] ? base_real + first_product - third_product : base_real;
      sum_imag <= delay_add[1] ? base_imag + first_product - second_product : base_imag;
    end
  end

endmodule
