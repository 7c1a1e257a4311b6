// Tap detector: delay-window profile writes, power sums and the tap list of each occasion.
module chest_detect
  import chest_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // Transform output
  input  logic                         in_valid,
  input  logic [7:0]                   in_index,
  input  logic [31:0]                  in_data,
  input  frame_tag_t                   in_tag,

  input  occasion_t [3:0]              occasion_table,
  input  logic [3:0]                   occasion_complete,

  // Profile store writes
  output logic                         profile_write_valid,
  output logic [2:0]                   profile_write_slot,
  output logic                         profile_write_half,
  output logic [7:0]                   profile_write_address,
  output logic [63:0]                  profile_write_data,

  // Tap list
  output logic                         taps_valid,
  output logic [1:0]                   taps_occasion,
  output logic [TAP_COUNT_W-1:0]       taps_count,
  output logic [TRACKS-1:0][BIN_W-1:0] taps_bin,
  input  logic                         taps_release
);

  localparam int SUM_W = 35;              // window power, 8 frames of up to 2^31
  localparam int NOISE_SUM_W = 42;        // noise power, 8 x 224 samples of up to 2^31
  localparam int NOISE_COUNT_W = 11;      // noise samples, up to 8 x 224
  localparam int LIMIT_W = 36;
  localparam int SPLIT = 24;              // carry split of the wide accumulators

  // INPUT REGISTER
  // Forward frames pass the detector by.
  logic        in1_valid;
  logic        in1_real;
  logic [7:0]  in1_index;
  logic [31:0] in1_data;
  logic [1:0]  in1_occasion;
  logic [2:0]  in1_frame;
  logic        in1_last_frame;
  logic [COUNT_W-1:0] in1_count;
  logic [1:0]  in1_region_context;
  logic [2:0]  in1_region_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in1_valid <= 1'b0;
    end else begin
      in1_valid <= in_valid && !in_tag.forward;
    end
  end

  // Frames with count 0 are end-of-occasion markers
  always_ff @(posedge clk) begin
    in1_real <= (in_tag.count != '0);
  end

  always_ff @(posedge clk) begin
    in1_index <= in_index;
    in1_data <= in_data;
    in1_occasion <= in_tag.occasion;
    in1_frame <= in_tag.frame;
    in1_last_frame <= in_tag.last_frame;
    in1_count <= in_tag.count;
    in1_region_context <= in_tag.region_context;
    in1_region_slot <= in_tag.region_slot;
  end

  // SAMPLE CLASS
  logic [7:0] in1_bin;
  logic       in1_window;
  logic       in1_start;
  logic       in1_finish;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      in1_bin[i] = in1_index[7-i];
    end
  end

  assign in1_window = in1_valid && (in1_index[2:0] == 3'd0);
  assign in1_start = in1_valid && (in1_frame == 3'd0) && (in1_index == 8'd0);
  assign in1_finish = in1_valid && in1_last_frame && (in1_index == 8'd255);

  // GUARD BAND
  // The noise range [32 + g, 256 - g) follows the count n of frame 0, with
  // g = min(ceil(256 / n), 96). The loop bounds are constants, so no divider is built.
  // Bin 0 is never noise, so frame 0's first sample may still see the old range.
  logic [7:0] noise_lower;
  logic [7:0] noise_upper;
  logic [7:0] noise_lower_next;
  logic [7:0] noise_upper_next;

  always_comb begin
    noise_lower_next = 8'd33;
    noise_upper_next = 8'd255;
    for (int k = 1; k < 96; k++) begin
      if (in1_count <= COUNT_W'(255 / k)) begin
        noise_lower_next = 8'(33 + k);
        noise_upper_next = 8'(255 - k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_lower <= 8'd128;
      noise_upper <= 8'd160;
    end else if (in1_start) begin
      noise_lower <= noise_lower_next;
      noise_upper <= noise_upper_next;
    end
  end

  logic in1_noise;

  assign in1_noise = in1_valid && in1_real && (in1_bin >= noise_lower) && (in1_bin < noise_upper);

  // PROFILE WRITES
  // Bin b + 16 comes eight positions after bin b, so bin b waits in a register.
  logic [31:0] window_low;
  logic        in1_profile_write;

  assign in1_profile_write = in1_window && in1_real && in1_index[3];

  always_ff @(posedge clk) begin
    if (in1_window && !in1_index[3]) begin
      window_low <= in1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_write_valid <= 1'b0;
      profile_write_slot <= '0;
      profile_write_half <= 1'b0;
      profile_write_address <= '0;
    end else begin
      profile_write_valid <= in1_profile_write;
      if (in1_profile_write) begin
        profile_write_slot <= in1_region_slot;
        profile_write_half <= in1_frame[2];
        profile_write_address <= {in1_region_context, in1_frame[1:0], in1_bin[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in1_profile_write) begin
      profile_write_data <= {in1_data, window_low};
    end
  end

  // POWER
  logic [31:0] power4;

  chest_detect_square u_square (
    .clk    (clk),
    .sample (in1_data),
    .power  (power4)
  );

  // CONTROL PIPELINE
  typedef struct packed {
    logic             window;     // window bin, written every frame
    logic             real_frame; // frame with samples
    logic             noise;      // noise bin of a frame with samples
    logic             first;      // frame 0 restarts the window sums
    logic             start;      // first sample of frame 0 restarts the noise sums
    logic             finish;     // last sample of the occasion
    logic [BIN_W-1:0] bin;
    logic [1:0]       occasion;
  } stage_t;

  stage_t stage2;
  stage_t stage3;
  stage_t stage4;
  stage_t stage5;
  stage_t stage6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage6 <= '0;
    end else begin
      stage2.window <= in1_window;
      stage2.real_frame <= in1_real;
      stage2.noise <= in1_noise;
      stage2.first <= (in1_frame == 3'd0);
      stage2.start <= in1_start;
      stage2.finish <= in1_finish;
      stage2.bin <= in1_bin[BIN_W-1:0];
      stage2.occasion <= in1_occasion;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6 <= stage5;
    end
  end

  // WINDOW SUMS
  // The window bins come in the same order in every frame, so their sums sit in
  // a ring in order of arrival. The oldest entry is read and the new sum enters
  // at the head as the ring turns, 32 turns a frame. The next window bin comes
  // eight samples after a read, so the three-cycle update needs no bypass.
  logic [WINDOW-1:0][SUM_W-1:0] window_ring;
  logic [SUM_W-1:0]             window_base5;
  logic [31:0]                  power5;

  always_ff @(posedge clk) begin
    window_base5 <= stage4.first ? '0 : window_ring[WINDOW-1];
    power5 <= stage4.real_frame ? power4 : '0;    // markers add nothing
  end

  logic [SPLIT:0]         window_low_sum;
  logic [SPLIT-1:0]       window_low6;
  logic                   window_carry6;
  logic [SUM_W-SPLIT-1:0] window_base_high6;
  logic [31-SPLIT:0]      window_power_high6;
  logic [SUM_W-1:0]       window_value;

  assign window_low_sum = (SPLIT + 1)'(window_base5[SPLIT-1:0]) + (SPLIT + 1)'(power5[SPLIT-1:0]);

  always_ff @(posedge clk) begin
    window_low6 <= window_low_sum[SPLIT-1:0];
    window_carry6 <= window_low_sum[SPLIT];
    window_base_high6 <= window_base5[SUM_W-1:SPLIT];
    window_power_high6 <= power5[31:SPLIT];
  end

  assign window_value[SPLIT-1:0] = window_low6;
  assign window_value[SUM_W-1:SPLIT] = window_base_high6 + (SUM_W - SPLIT)'(window_power_high6) + (SUM_W - SPLIT)'(window_carry6);

  logic ring_clock;

  chest_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (stage6.window),
    .test_enable (test_enable),
    .clk_gated   (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    window_ring <= {window_ring[WINDOW-2:0], window_value};
  end

  // Arrival m carries bin bitreverse5(m) and sits at WINDOW-1-m after the last turn
  logic [WINDOW-1:0][SUM_W-1:0] window_by_bin;

  always_comb begin
    for (int b = 0; b < WINDOW; b++) begin
      window_by_bin[b] = window_ring[WINDOW - 1 - int'({b[0], b[1], b[2], b[3], b[4]})];
    end
  end

  // NOISE SUMS
  // The count covers the noise bins of frame 0 alone, so the sum over antennas divided by it is on the scale of the
  // window power, which is also summed over antennas.
  // The low part adds in stage 5 and the high part, with the carry, in stage 6.
  logic [31:0]                  noise_power5;
  logic [SPLIT:0]               noise_low_sum;
  logic [SPLIT-1:0]             noise_low;
  logic [NOISE_SUM_W-SPLIT-1:0] noise_high;
  logic [NOISE_SUM_W-SPLIT-1:0] noise_high_next;
  logic                         noise_carry6;
  logic [31-SPLIT:0]            noise_power_high6;
  logic [NOISE_COUNT_W-1:0]     noise_count;

  assign noise_power5 = stage5.noise ? power5 : '0;
  assign noise_low_sum = (SPLIT + 1)'(stage5.start ? '0 : noise_low) + (SPLIT + 1)'(noise_power5[SPLIT-1:0]);
  assign noise_high_next = (stage6.start ? '0 : noise_high) + (NOISE_SUM_W - SPLIT)'(noise_power_high6) + (NOISE_SUM_W - SPLIT)'(noise_carry6);

  always_ff @(posedge clk) begin
    noise_low <= noise_low_sum[SPLIT-1:0];
    noise_carry6 <= noise_low_sum[SPLIT];
    noise_power_high6 <= noise_power5[31:SPLIT];
    noise_high <= noise_high_next;
  end

  always_ff @(posedge clk) begin
    if (stage5.start) begin
      noise_count <= '0;
    end else if (stage5.noise && stage5.first) begin
      noise_count <= noise_count + 1'b1;
    end
  end

  // COUNT OF FRAME 0
  // The count follows frame 0's first sample down the pipeline, so the next
  // occasion's frame 0 replaces it only after the snapshot has taken it.
  logic [COUNT_W-1:0] start_count;
  logic [COUNT_W-1:0] occasion_count;

  always_ff @(posedge clk) begin
    if (in1_start) begin
      start_count <= in1_count;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5.start) begin
      occasion_count <= start_count;
    end
  end

  // END OF OCCASION
  // The snapshot is taken as stage 6 holds the last sample. The next occasion
  // may restart the noise sums at that same clock edge, which the snapshot
  // still sees before, and turn the window ring one edge later, as the window
  // part of the snapshot loads.
  logic                         result_valid;
  logic [1:0]                   result_occasion;
  logic [TRACKS-1:0]            result_pass;      // a prefix: taps sorted and above threshold
  logic [TRACKS-1:0][BIN_W-1:0] result_bin;
  logic                         tap_load;

  chest_detect_finish #(
    .SUM_W         (SUM_W),
    .NOISE_SUM_W   (NOISE_SUM_W),
    .NOISE_COUNT_W (NOISE_COUNT_W),
    .LIMIT_W       (LIMIT_W)
  ) u_finish (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .load             (stage6.finish),
    .load_window      (window_by_bin),
    .load_noise_sum   ({noise_high_next, noise_low}),
    .load_noise_count (noise_count),
    .load_threshold   (occasion_table[stage6.occasion].threshold),
    .load_count       (occasion_count),
    .load_occasion    (stage6.occasion),
    .result_valid     (result_valid),
    .result_occasion  (result_occasion),
    .result_pass      (result_pass),
    .result_bin       (result_bin),
    .result_take      (tap_load)
  );

  // TAP LIST
  // A new list loads only while none is shown, so taps_valid is low for at
  // least one cycle after each release.
  logic [TAP_COUNT_W-1:0]       pass_count;
  logic                         tap_clock;

  assign tap_load = result_valid && !taps_valid;

  always_comb begin
    pass_count = '0;
    for (int i = 0; i < TRACKS; i++) begin
      pass_count = pass_count + TAP_COUNT_W'(result_pass[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else if (tap_load) begin
      taps_valid <= 1'b1;
    end else if (taps_release) begin
      taps_valid <= 1'b0;
    end
  end

  chest_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load || !rst_n),
    .test_enable (test_enable),
    .clk_gated   (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    if (!rst_n) begin
      taps_occasion <= '0;
      taps_count <= '0;
      taps_bin <= '0;
    end else begin
      taps_occasion <= result_occasion;
      taps_count <= pass_count;
      for (int i = 0; i < TRACKS; i++) begin
        taps_bin[i] <= result_pass[i] ? result_bin[i] : '0;
      end
    end
  end

endmodule
