// Port capture register and queue with a ready taken from a flop.
module chest_intake_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [WIDTH-1:0]            in_data,

  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data,
  input  logic                        pop,
  output logic                        behind_valid,     // the entry after the head
  output logic [WIDTH-1:0]            behind_data,

  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [$clog2(DEPTH)-1:0]    head_pointer
);

  localparam int PTR_W = $clog2(DEPTH);

  // PORT CAPTURE
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= in_data;
  end

  // STORAGE
  logic [PTR_W-1:0] read_pointer;
  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic [PTR_W+1:0] committed;
  logic             pop_taken;

  assign head_valid = count != '0;
  assign head_pointer = read_pointer;
  assign head_data = entries[read_pointer];
  assign pop_taken = pop & head_valid;

  // With one entry stored, the capture register holds the next one.
  assign behind_valid = (count > (PTR_W + 1)'(1)) || ((count == (PTR_W + 1)'(1)) && capture_valid);
  assign behind_data = (count > (PTR_W + 1)'(1)) ? entries[read_pointer + PTR_W'(1)] : capture_data;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      entries[write_pointer] <= capture_data;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [PTR_W-1:0] offset;
      offset = PTR_W'(i) - read_pointer;
      entry_valid[i] = {1'b0, offset} < count;
    end
  end

  // POINTERS
  assign count_next = count + (PTR_W + 1)'(capture_valid) - (PTR_W + 1)'(pop_taken);

  // The sample accepted in this cycle and one more in the next cycle must both find room.
  assign committed = {1'b0, count_next} + (PTR_W + 2)'(in_ready) + (PTR_W + 2)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (pop_taken) begin
        read_pointer <= read_pointer + PTR_W'(1);
      end
      if (capture_valid) begin
        write_pointer <= write_pointer + PTR_W'(1);
      end
      count <= count_next;
      in_ready <= committed <= (PTR_W + 2)'(DEPTH);
    end
  end

endmodule
