// Four-state check that the detector's control outputs are known after reset.
module detect_reset_tb;
  import chest_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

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

  int errors = 0;
  int latency;

  // Each output is checked alone: Icarus misjudges $isunknown on a concatenation here.
  task automatic check_known(input string when);
    if ($isunknown(profile_write_valid) || $isunknown(profile_write_slot) || $isunknown(profile_write_half)
        || $isunknown(profile_write_address) || $isunknown(taps_valid) || $isunknown(taps_occasion)
        || $isunknown(taps_count) || $isunknown(taps_bin)) begin
      $display("ERROR control output unknown %s", when);
      errors++;
    end
  endtask

  // Inputs are unknown during reset; one frame with a count of 2 and an end marker follow.
  initial begin
    in_valid = 1'bx;
    in_index = 'x;
    in_data = 'x;
    in_tag = 'x;
    occasion_table = 'x;
    taps_release = 1'bx;
    repeat (3) @(negedge clk);
    in_valid = 1'b0;
    taps_release = 1'b0;
    occasion_table[1].threshold = 8'h40;
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge clk);
      check_known("after reset");
    end
    for (int frame = 0; frame < 2; frame++) begin
      for (int p = 0; p < 256; p++) begin
        in_valid = 1'b1;
        in_index = 8'(p);
        in_data = (frame == 0 && p == 0) ? 32'h1000_0000 : 32'h0001_0001;
        in_tag = '0;
        in_tag.occasion = 2'd1;
        in_tag.frame = 3'(frame);
        in_tag.last_frame = (frame == 1);
        in_tag.count = (frame == 0) ? 9'd2 : 9'd0;
        @(negedge clk);
        check_known("during the occasion");
      end
    end
    in_valid = 1'b0;
    in_index = 'x;
    in_data = 'x;
    in_tag = 'x;
    latency = 1;
    while (!taps_valid) begin
      @(negedge clk);
      latency++;
      check_known("before the tap list");
    end
    $display("latency from the last sample to taps_valid: %0d cycles", latency);
    if (latency != 74) begin
      $display("ERROR latency %0d, specified 74", latency);
      errors++;
    end
    if (taps_count !== 5'd1 || taps_bin[0] !== 5'd0 || taps_occasion !== 2'd1) begin
      $display("ERROR tap list count %0d bin %0d occasion %0d", taps_count, taps_bin[0], taps_occasion);
      errors++;
    end
    taps_release = 1'b1;
    @(negedge clk);
    taps_release = 1'b0;
    repeat (5) begin
      @(negedge clk);
      check_known("after the release");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
