// Unit bench of the transform against vectors from the model.
module chest_fft_tb;
  import chest_pkg::*;

  localparam int POINTS = 256;
  localparam int FRAME_WORDS = 2 + 2 * POINTS;
  localparam int MAX_FRAMES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        inv_valid = 1'b0;
  logic        inv_ready;
  logic [31:0] inv_data = '0;
  logic        inv_frame_end = 1'b0;
  frame_tag_t  inv_tag = '0;
  logic        fwd_valid = 1'b0;
  logic        fwd_ready;
  logic [31:0] fwd_data = '0;
  logic        fwd_frame_end = 1'b0;
  frame_tag_t  fwd_tag = '0;
  logic        out_valid;
  logic [7:0]  out_index;
  logic [31:0] out_data;
  frame_tag_t  out_tag;
  logic        out_hold = 1'b0;

  chest_fft dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_data      (inv_data),
    .inv_frame_end (inv_frame_end),
    .inv_tag       (inv_tag),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_data      (fwd_data),
    .fwd_frame_end (fwd_frame_end),
    .fwd_tag       (fwd_tag),
    .out_valid     (out_valid),
    .out_index     (out_index),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_hold      (out_hold)
  );

  always #0.5 clk = !clk;

  // VECTORS
  logic [31:0] words [1 + MAX_FRAMES * FRAME_WORDS];
  int frames;
  int inverse_list [$];
  int forward_list [$];

  function automatic int word_index(int frame, int offset);
    return 1 + frame * FRAME_WORDS + offset;
  endfunction

  // SETTINGS
  int seed;
  int gap_percent;
  int hold_percent;
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // FEED DRIVERS
  // Inputs change on the falling edge, so ready is read where it is stable.
  task automatic drive_frame(input bit forward, input int frame, input bit gaps);
    for (int n = 0; n < POINTS; n++) begin
      while (gaps && ($urandom % 100) < gap_percent) begin
        if (forward) fwd_valid = 1'b0;
        else inv_valid = 1'b0;
        @(negedge clk);
      end
      if (forward) begin
        fwd_valid = 1'b1;
        fwd_data = words[word_index(frame, 2 + n)];
        fwd_frame_end = (n == POINTS - 1);
        fwd_tag = words[word_index(frame, 1)][25:0];
        while (!fwd_ready) @(negedge clk);
      end else begin
        inv_valid = 1'b1;
        inv_data = words[word_index(frame, 2 + n)];
        inv_frame_end = (n == POINTS - 1);
        inv_tag = words[word_index(frame, 1)][25:0];
        while (!inv_ready) @(negedge clk);
      end
      @(negedge clk);
    end
    if (forward) fwd_valid = 1'b0;
    else inv_valid = 1'b0;
  endtask

  task automatic idle_between_frames();
    int choice;
    choice = $urandom % 10;
    if (choice < 6) return;
    repeat (choice < 9 ? ($urandom % 40) : (300 + $urandom % 400)) @(negedge clk);
  endtask

  longint first_accept = -1;
  longint first_output = -1;

  always @(posedge clk) begin
    if (first_accept < 0 && inv_valid && inv_ready) first_accept = cycle;
  end

  initial begin : inverse_driver
    wait (rst_n);
    @(negedge clk);
    foreach (inverse_list[k]) begin
      drive_frame(1'b0, inverse_list[k], k != 0);
      // The first frame runs alone, for the latency figure
      if (k == 0) begin
        wait (first_output >= 0);
        @(negedge clk);
      end
      idle_between_frames();
    end
  end

  initial begin : forward_driver
    wait (first_output >= 0);
    @(negedge clk);
    foreach (forward_list[k]) begin
      drive_frame(1'b1, forward_list[k], 1'b1);
      idle_between_frames();
    end
  end

  // OUTPUT HOLD
  // Registered, as in the reorder; pulses start only after the first frame's output has begun.
  initial begin : hold_driver
    wait (first_output >= 0);
    forever begin
      @(negedge clk);
      if (($urandom % 1000) < hold_percent) begin
        out_hold = 1'b1;
        repeat (1 + $urandom % 12) @(negedge clk);
        out_hold = 1'b0;
      end
    end
  end

  // HOLD RULE
  logic hold_before = 1'b0;
  int   after_hold = 0;
  int   most_after_hold = 0;

  always @(posedge clk) begin
    hold_before <= out_hold;
    if (out_hold && !hold_before) begin
      after_hold = 0;
    end else if (out_hold && out_valid) begin
      after_hold = after_hold + 1;
      if (after_hold > most_after_hold) most_after_hold = after_hold;
      if (after_hold > 3) begin
        $display("ERROR: sample %0d after out_hold rose", after_hold);
        errors++;
      end
    end
  end

  // PRIORITY AND STALL COUNTS
  // Forward frames go first: an inverse frame never starts while a forward sample waits.
  int stall_cycles = 0;
  int hold_pulses = 0;
  int bubble_frames = 0;
  int forward_first = 0;

  always @(posedge clk) begin
    if (rst_n && dut.advance && dut.u_control.input_count[7:0] == 8'd0) begin
      if (dut.take_inverse && dut.u_forward_feed.count != 2'd0) begin
        $display("ERROR: cycle %0d inverse frame started ahead of a waiting forward frame", cycle);
        errors++;
      end
      if (!dut.take_inverse && !dut.take_forward) bubble_frames++;
      if (dut.take_forward && dut.u_inverse_feed.count != 2'd0) forward_first++;
    end
    if (rst_n && !dut.advance && dut.u_control.input_count[7:0] != 8'd0) stall_cycles++;
    if (out_hold && !hold_before) hold_pulses++;
  end

  // OUTPUT CHECK
  int next_index [MAX_FRAMES];
  int done_frames = 0;
  int last_inverse = -1;
  int last_forward = -1;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      automatic int frame = int'(out_tag[13:0]);
      automatic logic [31:0] expected;
      if (first_output < 0) first_output = cycle;
      if (frame >= frames || words[word_index(frame, 1)][25:0] != out_tag) begin
        $display("ERROR: cycle %0d unknown tag %h", cycle, out_tag);
        errors++;
      end else begin
        expected = words[word_index(frame, 2 + POINTS + next_index[frame])];
        if (out_index != 8'(next_index[frame])) begin
          $display("ERROR: frame %0d index %0d, expected %0d", frame, out_index, next_index[frame]);
          errors++;
        end else if (out_data !== expected) begin
          if (errors < 10) begin
            $display("ERROR: frame %0d forward %0d position %0d data %h expected %h", frame,
                     out_tag.forward, out_index, out_data, expected);
          end
          errors++;
        end
        if (next_index[frame] == 0) begin
          if (out_tag.forward) begin
            if (frame < last_forward) errors++;
            last_forward = frame;
          end else begin
            if (frame < last_inverse) errors++;
            last_inverse = frame;
          end
        end
        next_index[frame]++;
        if (next_index[frame] == POINTS) done_frames++;
      end
    end
  end

  // RUN
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.hex";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 3;
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 20;
    void'($urandom(seed));
    $readmemh(path, words);
    frames = int'(words[0]);
    for (int f = 0; f < frames; f++) begin
      next_index[f] = 0;
      if (words[word_index(f, 0)][0]) forward_list.push_back(f);
      else inverse_list.push_back(f);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    fork
      wait (done_frames == frames);
      begin
        repeat (frames * 2000 + 5000) @(posedge clk);
        $display("ERROR: watchdog, %0d of %0d frames done", done_frames, frames);
        errors++;
      end
    join_any
    repeat (400) @(posedge clk);
    if (out_valid) errors++;

    $display("LATENCY %0d cycles from the first accepted sample to the first output", first_output - first_accept);
    $display("FRAMES %0d inverse %0d forward %0d bubble, %0d cycles, %0d mid-frame stall cycles, %0d hold pulses",
             inverse_list.size(), forward_list.size(), bubble_frames, cycle, stall_cycles, hold_pulses);
    $display("HOLD at most %0d samples after out_hold rose", most_after_hold);
    $display("PRIORITY %0d forward frames started while an inverse frame waited", forward_first);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
