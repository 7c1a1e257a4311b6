// Carry-save reduction of any number of operands to a sum and a carry vector with the same total.
module chest_fit_compress #(
  parameter int WIDTH = 37,
  parameter int COUNT = 7
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Each level turns every group of three vectors into two.
  function automatic int remaining(input int level);
    int count;
    count = COUNT;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (remaining(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][COUNT-1:0][WIDTH-1:0] vector;

  assign vector[0] = operand;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = remaining(level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      chest_fit_carry_save #(.WIDTH(WIDTH)) u_stage (
        .a     (vector[level][3 * group]),
        .b     (vector[level][3 * group + 1]),
        .c     (vector[level][3 * group + 2]),
        .sum   (vector[level + 1][2 * group]),
        .carry (vector[level + 1][2 * group + 1])
      );
    end

    for (genvar index = 3 * GROUPS; index < INPUTS; index++) begin : g_pass
      assign vector[level + 1][index - GROUPS] = vector[level][index];
    end

    for (genvar index = INPUTS - GROUPS; index < COUNT; index++) begin : g_unused
      assign vector[level + 1][index] = '0;
    end
  end

  assign sum = vector[LEVELS][0];
  assign carry = (COUNT > 1) ? vector[LEVELS][1] : '0;

endmodule
