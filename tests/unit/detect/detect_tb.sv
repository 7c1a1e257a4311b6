// Unit testbench of the tap detector against vectors from the model.
module detect_tb;
  import chest_pkg::*;

  localparam int MAX_FRAMES = 4096;
  localparam int MAX_WRITES = 65536;
  localparam int MAX_OCCASIONS = 512;
  localparam int TAP_W = 2 + TAP_COUNT_W + TRACKS * BIN_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT
  logic                         in_valid;
  logic [7:0]                   in_index;
  logic [31:0]                  in_data;
  frame_tag_t                   in_tag;
  occasion_t [3:0]              occasion_table;
  logic                         profile_write_valid;
  logic [2:0]                   profile_write_slot;
  logic                         profile_write_half;
  logic [7:0]                   profile_write_address;
  logic [63:0]                  profile_write_data;
  logic                         taps_valid;
  logic [1:0]                   taps_occasion;
  logic [TAP_COUNT_W-1:0]       taps_count;
  logic [TRACKS-1:0][BIN_W-1:0] taps_bin;
  logic                         taps_release;

  chest_detect dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .in_valid              (in_valid),
    .in_index              (in_index),
    .in_data               (in_data),
    .in_tag                (in_tag),
    .occasion_table        (occasion_table),
    .occasion_complete     (4'b0),
    .profile_write_valid   (profile_write_valid),
    .profile_write_slot    (profile_write_slot),
    .profile_write_half    (profile_write_half),
    .profile_write_address (profile_write_address),
    .profile_write_data    (profile_write_data),
    .taps_valid            (taps_valid),
    .taps_occasion         (taps_occasion),
    .taps_count            (taps_count),
    .taps_bin              (taps_bin),
    .taps_release          (taps_release)
  );

  // VECTORS
  // Frame header: [47:32] occasion number, [31:0] the frame tag.
  logic [63:0]    frame_header [MAX_FRAMES];
  logic [31:0]    frame_data [MAX_FRAMES * 256];
  logic [75:0]    expected_write [MAX_WRITES];
  logic [TAP_W-1:0] expected_taps [MAX_OCCASIONS];
  logic [7:0]     thresholds [MAX_OCCASIONS];
  logic [31:0]    sizes [4];

  int frames;
  int writes;
  int occasions;
  int seed;
  int gap_percent;
  int long_hold_percent;
  int errors = 0;
  int write_index = 0;
  int tap_index = 0;
  int released = 0;
  int held_lists = 0;

  string vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/detect/vectors";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 10;
    if (!$value$plusargs("hold=%d", long_hold_percent)) long_hold_percent = 20;
    $readmemh({vector_dir, "/sizes.hex"}, sizes);
    $readmemh({vector_dir, "/headers.hex"}, frame_header);
    $readmemh({vector_dir, "/data.hex"}, frame_data);
    $readmemh({vector_dir, "/writes.hex"}, expected_write);
    $readmemh({vector_dir, "/taps.hex"}, expected_taps);
    $readmemh({vector_dir, "/thresholds.hex"}, thresholds);
    frames = sizes[0];
    writes = sizes[1];
    occasions = sizes[2];
    void'($urandom(seed));
  end

  // STIMULUS
  function automatic logic [31:0] noise_word();
    return $urandom();
  endfunction

  task automatic idle_cycle();
    in_valid <= 1'b0;
    in_index <= 8'($urandom());
    in_data <= noise_word();
    in_tag <= frame_tag_t'($urandom());
    @(negedge clk);
  endtask

  initial begin
    occasion_table = '0;
    in_valid = 1'b0;
    in_index = '0;
    in_data = '0;
    in_tag = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int f = 0; f < frames; f++) begin
      frame_tag_t tag;
      int number;
      tag = frame_tag_t'(frame_header[f][31:0]);
      number = int'(frame_header[f][47:32]);

      // Admission: occasion k starts once the list of occasion k-2 is released
      if (!tag.forward && tag.frame == 3'd0) begin
        while (released < number - 1) idle_cycle();
        occasion_table[tag.occasion].threshold = thresholds[number];
      end

      if ($urandom_range(99) < 15) begin
        repeat ($urandom_range(20)) idle_cycle();
      end

      for (int p = 0; p < 256; p++) begin
        while ($urandom_range(99) < gap_percent) idle_cycle();
        in_valid <= 1'b1;
        in_index <= 8'(p);
        in_data <= tag.forward ? noise_word() : frame_data[f * 256 + p];
        in_tag <= tag;
        @(negedge clk);
      end
    end
    in_valid <= 1'b0;
  end

  // PROFILE WRITES
  always @(negedge clk) begin
    if (rst_n && profile_write_valid) begin
      if (write_index >= writes) begin
        $display("ERROR extra profile write address %h", profile_write_address);
        errors++;
      end else if ({profile_write_slot, profile_write_half, profile_write_address, profile_write_data} !== expected_write[write_index]) begin
        $display("ERROR profile write %0d: slot %0d half %0d address %h data %h, expected %h",
                 write_index, profile_write_slot, profile_write_half, profile_write_address,
                 profile_write_data, expected_write[write_index]);
        errors++;
      end
      write_index++;
    end
  end

  // TAP LISTS
  logic                   shown = 1'b0;
  logic [TAP_W-1:0]       shown_list;
  int                     release_wait;

  initial begin
    taps_release = 1'b0;
    forever begin
      @(negedge clk);
      taps_release <= 1'b0;
      if (rst_n && taps_valid) begin
        if (!shown) begin
          shown = 1'b1;
          shown_list = {taps_occasion, taps_count, taps_bin};
          if (tap_index >= occasions) begin
            $display("ERROR extra tap list");
            errors++;
          end else if (shown_list !== expected_taps[tap_index]) begin
            $display("ERROR tap list %0d: occasion %0d count %0d bins %h, expected %h",
                     tap_index, taps_occasion, taps_count, taps_bin, expected_taps[tap_index]);
            errors++;
          end
          tap_index++;
          if ($urandom_range(99) < long_hold_percent) begin
            release_wait = $urandom_range(900, 300);
          end else begin
            release_wait = $urandom_range(12);
          end
        end else if ({taps_occasion, taps_count, taps_bin} !== shown_list) begin
          $display("ERROR tap list changed while shown");
          errors++;
        end
        if (release_wait == 0) begin
          if (dut.result_valid) held_lists++;
          taps_release <= 1'b1;
          shown = 1'b0;
          released++;
        end else begin
          release_wait--;
        end
      end
    end
  end

  // END
  initial begin
    int cycles;
    cycles = 0;
    @(posedge rst_n);
    while ((tap_index < occasions || write_index < writes) && cycles < 4000000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (200) @(negedge clk);
    $display("detect seed %0d: %0d frames, %0d writes, %0d tap lists (%0d with a list held behind), %0d errors",
             seed, frames, write_index, tap_index, held_lists, errors);
    if (errors == 0 && tap_index == occasions && write_index == writes) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
