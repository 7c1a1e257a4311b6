// Power of a complex sample, I^2 + Q^2, in three pipeline stages.
module chest_detect_square (
  input  logic        clk,
  input  logic [31:0] sample,
  output logic [31:0] power
);

  // Each part x splits into a signed upper byte u and an unsigned lower byte v,
  // x^2 = u^2 * 2^16 + u * v * 2^9 + v^2. Every byte product is formed from two
  // 8x4 products, so the first stage holds no full 8x8 multiplier.

  // PRODUCTS, 8 BY 4 BITS
  logic signed [7:0] i_upper;
  logic signed [7:0] q_upper;
  logic        [7:0] i_lower;
  logic        [7:0] q_lower;

  assign i_upper = sample[31:24];
  assign i_lower = sample[23:16];
  assign q_upper = sample[15:8];
  assign q_lower = sample[7:0];

  logic signed [11:0] i_upper_high;       // u * u[7:4], u[7:4] signed
  logic signed [11:0] i_upper_low;        // u * u[3:0]
  logic signed [11:0] i_cross_high;       // u * v[7:4]
  logic signed [11:0] i_cross_low;        // u * v[3:0]
  logic        [11:0] i_lower_high;       // v * v[7:4]
  logic        [11:0] i_lower_low;        // v * v[3:0]
  logic signed [11:0] q_upper_high;
  logic signed [11:0] q_upper_low;
  logic signed [11:0] q_cross_high;
  logic signed [11:0] q_cross_low;
  logic        [11:0] q_lower_high;
  logic        [11:0] q_lower_low;

  always_ff @(posedge clk) begin
    i_upper_high <= i_upper * $signed(i_upper[7:4]);
    i_upper_low <= i_upper * $signed({1'b0, i_upper[3:0]});
    i_cross_high <= i_upper * $signed({1'b0, i_lower[7:4]});
    i_cross_low <= i_upper * $signed({1'b0, i_lower[3:0]});
    i_lower_high <= i_lower * i_lower[7:4];
    i_lower_low <= i_lower * i_lower[3:0];
    q_upper_high <= q_upper * $signed(q_upper[7:4]);
    q_upper_low <= q_upper * $signed({1'b0, q_upper[3:0]});
    q_cross_high <= q_upper * $signed({1'b0, q_lower[7:4]});
    q_cross_low <= q_upper * $signed({1'b0, q_lower[3:0]});
    q_lower_high <= q_lower * q_lower[7:4];
    q_lower_low <= q_lower * q_lower[3:0];
  end

  // PARTIAL SUMS
  logic signed [17:0] upper_sum;
  logic signed [17:0] cross_sum;
  logic        [17:0] lower_sum;

  always_ff @(posedge clk) begin
    upper_sum <= (18'(i_upper_high) <<< 4) + 18'(i_upper_low) + (18'(q_upper_high) <<< 4) + 18'(q_upper_low);
    cross_sum <= (18'(i_cross_high) <<< 4) + 18'(i_cross_low) + (18'(q_cross_high) <<< 4) + 18'(q_cross_low);
    lower_sum <= (18'(i_lower_high) << 4) + 18'(i_lower_low) + (18'(q_lower_high) << 4) + 18'(q_lower_low);
  end

  // TOTAL
  // The sum is taken modulo 2^32, which is exact because the power lies in 0..2^31.
  logic [31:0] upper_term;
  logic [31:0] cross_term;

  assign upper_term = 32'(upper_sum) << 16;
  assign cross_term = 32'(cross_sum) << 9;

  always_ff @(posedge clk) begin
    power <= upper_term + cross_term + 32'(lower_sum);
  end

endmodule
