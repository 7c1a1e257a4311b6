// Radix-4 Booth partial products of a signed multiplicand and a signed multiplier.
module chest_fft_booth #(
  parameter int X_WIDTH = 20,            // multiplicand width
  parameter int Y_WIDTH = 14,            // multiplier width
  parameter int WIDTH = 32,              // products are formed modulo 2^WIDTH
  localparam int DIGITS = (Y_WIDTH + 1) / 2
) (
  input  logic signed [X_WIDTH-1:0] x,
  input  logic signed [Y_WIDTH-1:0] y,
  output logic [WIDTH-1:0]          rows [DIGITS],
  output logic                      negative_last  // weight 2^(2 DIGITS - 2), left for the caller
);

  // Row i holds digit i times x as an (X_WIDTH + 1)-bit vector with its sign bit inverted, at 2^(2i).
  // Each inverted sign stands for the value less 2^(X_WIDTH + 2i), which the caller adds back as a
  // constant. A negative digit inverts the vector, and its +1 rides in the free low bits of the
  // next row.
  logic signed [2*DIGITS-1:0] y_extended;
  logic [2*DIGITS:0]          digits_y;  // y with a zero below

  assign y_extended = y;
  assign digits_y = {y_extended, 1'b0};

  logic [DIGITS-1:0] negative;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic             one;
    logic             two;
    logic [X_WIDTH:0] magnitude;
    logic [X_WIDTH:0] product;
    logic [WIDTH-1:0] placed;

    assign one = digits_y[2 * i + 1] ^ digits_y[2 * i];
    assign two = (digits_y[2 * i + 2] && !digits_y[2 * i + 1] && !digits_y[2 * i])
              || (!digits_y[2 * i + 2] && digits_y[2 * i + 1] && digits_y[2 * i]);
    assign negative[i] = digits_y[2 * i + 2];

    assign magnitude = ({(X_WIDTH + 1){one}} & {x[X_WIDTH-1], x}) | ({(X_WIDTH + 1){two}} & {x, 1'b0});
    assign product = magnitude ^ {(X_WIDTH + 1){negative[i]}};
    assign placed = WIDTH'({!product[X_WIDTH], product[X_WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = placed;
    end else begin : g_next
      assign rows[i] = placed | (WIDTH'(negative[i - 1]) << (2 * i - 2));
    end
  end

  assign negative_last = negative[DIGITS - 1];

endmodule
