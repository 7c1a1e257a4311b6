// Carry-save adder tree that reduces rows to a sum and a carry row, modulo 2^WIDTH.
module chest_fft_compress #(
  parameter int ROWS = 18,
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows left after a number of full-adder levels
  function automatic int remaining(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (remaining(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level [LEVELS + 1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level[0][r] = rows[r];
  end

  // FULL-ADDER LEVELS
  // Each group of three rows becomes a sum row and a carry row; rows left over pass to the next level.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = remaining(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = remaining(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[l][3 * g];
      assign b = level[l][3 * g + 1];
      assign c = level[l][3 * g + 2];
      assign level[l + 1][2 * g] = a ^ b ^ c;
      assign level[l + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign level[l + 1][r - GROUPS] = level[l][r];
    end

    for (genvar r = OUT; r < ROWS; r++) begin : g_unused
      assign level[l + 1][r] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = (ROWS > 1) ? level[LEVELS][1] : '0;

endmodule
