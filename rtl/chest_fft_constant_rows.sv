// Shifted rows of one part of a W16 product, for the carry-save tree.
module chest_fft_constant_rows #(
  parameter int WIDTH = 32
) (
  input  logic signed [19:0] first,      // takes C, or 1 for m = 0 and 4
  input  logic signed [19:0] second,     // takes S
  input  logic signed [20:0] root_operand, // takes R for m = 2 and 6
  input  logic               class_root,
  input  logic               class_unit,
  input  logic               negate_first,
  input  logic               negate_second,
  output logic [WIDTH-1:0]   rows [10]
);

  // DIGITS
  // C = 3784 = 2^12 - 2^8 - 2^6 + 2^3 in slots 0 to 3, S = 1567 = 2^10 + 2^9 + 2^5 - 2^0 in slots
  // 4 to 7, R = 2896 = 2^11 - 2^8 + 2^6 + 2^4 + 2^10 in slots 0 to 4, and 1 = 2^12 in slot 0. All
  // are in units of 2^-12.
  localparam int         CS_SHIFT [8] = '{12, 8, 6, 3, 10, 9, 5, 0};
  localparam logic [7:0] CS_NEGATIVE = 8'b1000_0110;          // bit j for slot j
  localparam int         ROOT_SHIFT [8] = '{11, 8, 6, 4, 10, 9, 5, 0};
  localparam logic [7:0] ROOT_USED = 8'b0001_1111;
  localparam logic [7:0] ROOT_NEGATIVE = 8'b0000_0010;

  // Row j holds its 21-bit operand, inverted when negative, with the sign bit inverted, at its
  // shift. Each inverted sign stands for the value less 2^(20 + shift), and each inversion for the
  // value less 2^shift, so the correction row adds 2^shift for every negative slot and the
  // constant row adds back the sign terms and the rounding half.
  function automatic logic [WIDTH-1:0] sign_terms(bit root);
    logic [WIDTH-1:0] value;
    value = WIDTH'(1) << 11;
    for (int j = 0; j < 8; j++) begin
      value = value - (WIDTH'(1) << (20 + (root ? ROOT_SHIFT[j] : CS_SHIFT[j])));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CS_CONSTANT = sign_terms(1'b0);
  localparam logic [WIDTH-1:0] ROOT_CONSTANT = sign_terms(1'b1);

  logic [7:0]       negative;
  logic [WIDTH-1:0] correction;

  for (genvar j = 0; j < 8; j++) begin : g_slot
    logic signed [20:0] product_operand;
    logic signed [20:0] root_term;
    logic               product_used;
    logic [20:0]        inverted;
    logic [20:0]        flipped;

    if (j < 4) begin : g_first
      assign product_operand = 21'(first);
      assign negative[j] = (class_root ? ROOT_NEGATIVE[j] : CS_NEGATIVE[j]) ^ negate_first;
    end else begin : g_second
      assign product_operand = 21'(second);
      assign negative[j] = (class_root ? ROOT_NEGATIVE[j] : CS_NEGATIVE[j]) ^ negate_second;
    end

    // Slot 0 alone carries the unit product
    assign product_used = !class_root && (j == 0 || !class_unit);
    assign root_term = (class_root && ROOT_USED[j]) ? root_operand : 21'sd0;

    if (CS_SHIFT[j] == ROOT_SHIFT[j]) begin : g_same_shift
      logic signed [20:0] operand;

      assign operand = product_used ? product_operand : root_term;
      assign inverted = operand ^ {21{negative[j]}};
      assign flipped = {!inverted[20], inverted[19:0]};
      assign rows[j] = WIDTH'(flipped) << CS_SHIFT[j];
    end else begin : g_two_shifts
      logic [20:0] product_inverted;
      logic [20:0] root_inverted;
      logic [20:0] product_flipped;
      logic [20:0] root_flipped;

      assign product_inverted = (product_used ? product_operand : 21'sd0) ^ {21{negative[j]}};
      assign root_inverted = root_term ^ {21{negative[j]}};
      assign product_flipped = {!product_inverted[20], product_inverted[19:0]};
      assign root_flipped = {!root_inverted[20], root_inverted[19:0]};
      assign rows[j] = class_root ? (WIDTH'(root_flipped) << ROOT_SHIFT[j]) : (WIDTH'(product_flipped) << CS_SHIFT[j]);
    end
  end

  // CORRECTION AND CONSTANT ROWS
  always_comb begin
    correction = '0;
    for (int j = 0; j < 8; j++) begin
      if (class_root) begin
        correction[ROOT_SHIFT[j]] = negative[j];
      end else begin
        correction[CS_SHIFT[j]] = negative[j];
      end
    end
  end

  assign rows[8] = correction;
  assign rows[9] = class_root ? ROOT_CONSTANT : CS_CONSTANT;

endmodule
