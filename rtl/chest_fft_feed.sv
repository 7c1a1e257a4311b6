// Two-entry input queue of one transform feed.
module chest_fft_feed (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  input  logic        pop,
  output logic [31:0] head_data,
  output logic        available_next   // a sample is queued in the next cycle
);

  logic [31:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        push;

  // Ready depends on the count alone, never on in_valid.
  assign in_ready = (count != 2'd2);
  assign push = in_valid && in_ready;
  assign head_data = entry[read_pointer];
  assign available_next = (count > 2'd1) || (count == 2'd1 && !pop) || push;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
