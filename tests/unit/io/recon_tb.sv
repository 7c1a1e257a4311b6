// Reconstruction unit bench: tap tables and records from a file, random forward-feed acceptance.
module recon_tb;
  import chest_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT
  occasion_t [3:0]                   occasion_table;
  logic                              tap_write = 1'b0;
  logic [TRACK_INDEX_W-1:0]          tap_write_entry = '0;
  logic [BIN_W-1:0]                  tap_write_bin = '0;
  logic [ANTENNAS-1:0][2*GAIN_W-1:0] tap_write_gains = '0;
  logic [TAP_COUNT_W-1:0]            tap_count = '0;
  logic                              fit_done = 1'b0;
  logic [1:0]                        fit_done_occasion = '0;
  logic                              tap_table_free;
  logic                              fwd_valid;
  logic                              fwd_ready = 1'b0;
  logic [31:0]                       fwd_data;
  logic                              fwd_frame_end;
  frame_tag_t                        fwd_tag;
  logic                              forward_done;
  logic [1:0]                        forward_done_occasion;

  chest_recon dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .occasion_table        (occasion_table),
    .tap_write             (tap_write),
    .tap_write_entry       (tap_write_entry),
    .tap_write_bin         (tap_write_bin),
    .tap_write_gains       (tap_write_gains),
    .tap_count             (tap_count),
    .fit_done              (fit_done),
    .fit_done_occasion     (fit_done_occasion),
    .tap_table_free        (tap_table_free),
    .fwd_valid             (fwd_valid),
    .fwd_ready             (fwd_ready),
    .fwd_data              (fwd_data),
    .fwd_frame_end         (fwd_frame_end),
    .fwd_tag               (fwd_tag),
    .forward_done          (forward_done),
    .forward_done_occasion (forward_done_occasion)
  );

  // STIMULUS
  // Driven on the falling edge, so that the gated table clocks never race the bench.
  logic [207:0] memory [8192];
  int occasions;
  int ready_percent;
  int seed;
  int cycle = 0;
  int quiet = 0;
  int pointer = 0;
  int done_count = 0;

  initial begin
    string path;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("occasions=%d", occasions)) occasions = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("dir=%s", path)) path = ".";
    $readmemh({path, "/recon.hex"}, memory);
    void'($urandom(seed));
    occasion_table = '0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    for (int k = 0; k < occasions; k++) begin
      int id;
      int writes;
      id = int'(memory[pointer][41:40]);
      writes = int'(memory[pointer][35:28]);
      while (!tap_table_free) @(negedge clk);
      occasion_table[id].frames = memory[pointer][39:36];
      occasion_table[id].region_context = 2'(k);
      for (int f = 0; f < 8; f++) begin
        occasion_table[id].frame_info[f] = memory[pointer + 1 + f][13:0];
      end
      tap_count = memory[pointer][20 +: TAP_COUNT_W];
      pointer = pointer + 9;
      for (int w = 0; w < writes; w++) begin
        repeat ($urandom_range(2)) @(negedge clk);
        tap_write <= 1'b1;
        tap_write_entry <= memory[pointer][200 +: TRACK_INDEX_W];
        tap_write_bin <= memory[pointer][192 +: BIN_W];
        tap_write_gains <= memory[pointer][191:0];
        pointer = pointer + 1;
        @(negedge clk);
        tap_write <= 1'b0;
      end
      repeat ($urandom_range(3)) @(negedge clk);
      fit_done <= 1'b1;
      fit_done_occasion <= 2'(id);

      @(negedge clk);
      fit_done <= 1'b0;
      @(negedge clk);
      if (tap_table_free) begin
        $display("ERROR tap table free after fit_done");
      end
    end
  end

  // TRANSFORM SIDE
  always @(posedge clk) begin
    cycle <= cycle + 1;
    fwd_ready <= $urandom_range(99) < ready_percent;
    quiet <= (fwd_valid && fwd_ready) ? 0 : quiet + 1;
    if (rst_n && fwd_valid && fwd_ready) begin
      $display("SAMPLE %08x %0d %0d %0d %0d %0d %0d %0d", fwd_data, fwd_frame_end, fwd_tag.occasion, fwd_tag.frame,
               fwd_tag.last_frame, fwd_tag.antenna, fwd_tag.context_tag, fwd_tag.count);
      if (!fwd_tag.forward) begin
        $display("ERROR forward flag");
      end
    end
    if (forward_done) begin
      done_count <= done_count + 1;
      $display("FORWARD_DONE %0d", forward_done_occasion);
    end
    if (!rst_n && fwd_valid && cycle > 1) begin
      $display("ERROR valid in reset");
    end
    if (rst_n && done_count == occasions && quiet > 200) begin
      $display("DONE %0d", cycle);
      $finish;
    end
    if (cycle > 1000000) begin
      $display("ERROR watchdog");
      $finish;
    end
  end

endmodule
