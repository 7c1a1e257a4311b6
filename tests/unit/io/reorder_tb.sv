// Reorder unit bench: transform output from a file, hold honoured with the largest allowed overrun.
module reorder_tb;
  import chest_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT
  logic        in_valid = 1'b0;
  logic [7:0]  in_index = '0;
  logic [31:0] in_data = '0;
  frame_tag_t  in_tag = '0;
  logic        hold;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [31:0] rec_data;
  logic [2:0]  rec_antenna;
  logic [1:0]  rec_context;
  logic        rec_last;

  chest_reorder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_index    (in_index),
    .in_data     (in_data),
    .in_tag      (in_tag),
    .hold        (hold),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_antenna (rec_antenna),
    .rec_context (rec_context),
    .rec_last    (rec_last)
  );

  // STIMULUS
  logic [31:0] memory [131072];
  int words;
  int gap;
  int ready_percent;
  int stall;
  int seed;
  int cycle = 0;
  int quiet = 0;

  initial begin
    string path;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("words=%d", words)) words = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("dir=%s", path)) path = ".";
    $readmemh({path, "/reorder.hex"}, memory);
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // TRANSFORM SIDE
  // Up to three samples follow the cycle in which hold is first seen.
  int pointer = 0;
  int position = 256;
  int credit = 3;
  frame_tag_t tag;

  always @(posedge clk) begin
    int word_pointer;
    in_valid <= 1'b0;
    if (!hold) begin
      credit <= 3;
    end
    if (rst_n && (!hold || credit > 0) && $urandom_range(99) >= gap) begin
      word_pointer = pointer;
      if (position == 256 && word_pointer < words) begin
        tag = '0;
        tag.forward = memory[word_pointer][30];
        tag.last_frame = memory[word_pointer][16];
        tag.antenna = memory[word_pointer][15:13];
        tag.context_tag = memory[word_pointer][12:11];
        tag.count = memory[word_pointer][8:0];
        word_pointer = word_pointer + 1;
        position = 0;
      end
      if (position < 256) begin
        in_valid <= 1'b1;
        in_index <= 8'(position);
        in_data <= memory[word_pointer];
        in_tag <= tag;
        position = position + 1;
        word_pointer = word_pointer + 1;
        if (hold) begin
          credit <= credit - 1;
        end
      end
      pointer <= word_pointer;
    end
  end

  // OUTPUT SIDE
  int stall_left = 0;
  int hold_cycles = 0;
  int skid_peak = 0;
  logic        previous_stuck = 1'b0;
  logic [37:0] previous_word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      rec_ready <= 1'b0;
    end else if (stall != 0 && $urandom_range(999) == 0) begin
      stall_left <= 300 + $urandom_range(600);
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= $urandom_range(99) < ready_percent;
    end
    quiet <= (rec_valid && rec_ready) ? 0 : quiet + 1;
    if (rst_n && rec_valid && rec_ready) begin
      $display("REC %08x %x %x %x", rec_data, rec_antenna, rec_context, rec_last);
    end
    if (previous_stuck && (!rec_valid || {rec_last, rec_context, rec_antenna, rec_data} != previous_word)) begin
      $display("ERROR output changed while not accepted");
    end
    previous_stuck <= rec_valid && !rec_ready;
    previous_word <= {rec_last, rec_context, rec_antenna, rec_data};
    if (hold) begin
      hold_cycles <= hold_cycles + 1;
    end
    if (int'(dut.skid_count) > skid_peak) begin
      skid_peak <= int'(dut.skid_count);
    end
    if (!rst_n && rec_valid && cycle > 1) begin
      $display("ERROR valid in reset");
    end
    if (rst_n && pointer >= words && quiet > 3000) begin
      $display("HOLDS %0d cycles, skid peak %0d", hold_cycles, skid_peak);
      $display("DONE %0d", cycle);
      $finish;
    end
    if (cycle > 4000000) begin
      $display("ERROR watchdog");
      $finish;
    end
  end

endmodule
