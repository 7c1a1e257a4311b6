// Carry-select adder: every segment adds for both carries, and the carries then pick one sum per segment.
module chest_fit_adder #(
  parameter int WIDTH = 38,
  parameter int SEGMENT = 13                    // bits per segment
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int SEGMENTS = (WIDTH + SEGMENT - 1) / SEGMENT;

  logic [SEGMENTS:0] carry;

  assign carry[0] = carry_in;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LOW = segment * SEGMENT;
    localparam int SIZE = (WIDTH - LOW < SEGMENT) ? WIDTH - LOW : SEGMENT;

    logic [SIZE:0]   sum_zero;
    logic [SIZE+1:0] sum_one;

    // A set low bit on both operands carries the +1, so the two sums share no adder.
    assign sum_zero = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
    assign sum_one = {1'b0, a[LOW +: SIZE], 1'b1} + {1'b0, b[LOW +: SIZE], 1'b1};

    assign sum[LOW +: SIZE] = carry[segment] ? sum_one[SIZE:1] : sum_zero[SIZE-1:0];
    assign carry[segment + 1] = carry[segment] ? sum_one[SIZE + 1] : sum_zero[SIZE];
  end

endmodule
