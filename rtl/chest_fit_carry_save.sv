// Three-to-two carry-save stage: three operands become a sum and a carry vector with the same total.
module chest_fit_carry_save #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
