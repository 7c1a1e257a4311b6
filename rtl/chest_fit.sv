// Least-squares fit of each track's phase slope and per-antenna gain over the profile history.
module chest_fit
  import chest_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic                                 profile_write_valid,
  input  logic [2:0]                           profile_write_slot,
  input  logic                                 profile_write_half,
  input  logic [7:0]                           profile_write_address,
  input  logic [63:0]                          profile_write_data,

  input  occasion_t [3:0]                      occasion_table,

  input  logic                                 fit_list_valid,
  input  logic [1:0]                           fit_list_occasion,
  input  logic [TAP_COUNT_W-1:0]               fit_list_count,
  input  logic [TRACKS-1:0][TRACK_INDEX_W-1:0] fit_list_track,
  input  logic [TRACKS-1:0][BIN_W-1:0]         fit_list_bin,
  input  logic [TRACKS-1:0][7:0]               fit_list_presence,
  input  logic                                 tap_table_free,

  output logic                                 fit_done,
  output logic [1:0]                           fit_done_occasion,
  output logic                                 tap_write,
  output logic [TRACK_INDEX_W-1:0]             tap_write_entry,
  output logic [BIN_W-1:0]                     tap_write_bin,
  output logic [ANTENNAS-1:0][2*GAIN_W-1:0]    tap_write_gains,
  output logic [TAP_COUNT_W-1:0]               tap_count,

  input  logic                                 track_clear_valid,
  input  logic [1:0]                           track_clear_context,

  input  logic                                 track_read_valid,
  input  logic [6:0]                           track_read_word,
  input  logic [2:0]                           track_read_chunk,
  output logic                                 track_read_done,
  output logic [31:0]                          track_read_data
);

  localparam int READ_LATENCY = 5;              // issue to the fitter-level profile register
  localparam int EVENT_LATENCY = 10;            // issue to the lane sums
  localparam int STEP_W = $clog2(TRACKS + 2);

  typedef enum logic [1:0] {IDLE, SETUP, RUN, FINISH} state_t;

  typedef struct packed {
    logic       valid;
    logic       derotate;
    logic       clear;
    logic       add;
    logic       antenna_end;
    logic       phase_end;
    logic [1:0] antenna;
  } slot_tag_t;

  state_t state;

  // START
  logic start;
  logic repeat_block;                           // the list just fitted is still offered
  occasion_t record;

  assign start = (state == IDLE) && fit_list_valid && tap_table_free
                 && !(repeat_block && (fit_list_occasion == fit_done_occasion));
  assign record = occasion_table[fit_list_occasion];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_block <= 1'b0;
    end else if (state == FINISH) begin
      repeat_block <= 1'b1;
    end else if (!fit_list_valid) begin
      repeat_block <= 1'b0;
    end
  end

  // OCCASION REGISTERS
  logic       record_enable;
  logic       clk_record;
  logic [1:0] occasion;
  logic       bundled;
  logic [1:0] context_id;
  logic [1:0] region_context;
  logic [2:0] region_slot;
  logic [7:0] history_mask;
  logic [3:0] frames;
  logic [TAP_COUNT_W-1:0] track_count;
  logic [7:0] history_window;

  assign record_enable = start;

  chest_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_record)
  );

  always_comb begin
    case (record.history)
      4'd0: history_window = 8'h00;
      4'd1: history_window = 8'h01;
      4'd2: history_window = 8'h03;
      4'd3: history_window = 8'h07;
      4'd4: history_window = 8'h0F;
      4'd5: history_window = 8'h1F;
      4'd6: history_window = 8'h3F;
      4'd7: history_window = 8'h7F;
      default: history_window = 8'hFF;
    endcase
  end

  always_ff @(posedge clk_record) begin
    if (start) begin
      occasion <= fit_list_occasion;
      bundled <= record.bundled;
      context_id <= record.context_id;
      region_context <= record.region_context;
      region_slot <= record.region_slot;
      history_mask <= record.bundled ? history_window : 8'h01;
      frames <= record.frames;
      track_count <= fit_list_count;
    end
  end

  // COUNT RECIPROCALS
  // The eight frames' counts are looked up one a cycle after the start, and their reciprocals kept for the whole fit,
  // so the table is off the scaler's request path. The record stays stable until its forward frames are done.
  occasion_t        loaded_record;
  logic [3:0]       fill_frame;                 // 8 when the table is full
  logic [8:0]       frame_count;
  logic             frame_write;
  logic [2:0]       frame_index;
  logic [8:0]       fill_count;
  logic             fill_write;
  logic [2:0]       fill_index;
  logic [16:0]      count_value;
  logic [7:0][16:0] count_table;
  logic [2:0]       count_frame;
  logic [16:0]      count_reciprocal;

  assign loaded_record = occasion_table[occasion];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_frame <= 4'd8;
      frame_write <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      frame_write <= (fill_frame != 4'd8);
      fill_write <= frame_write;
      if (start) begin
        fill_frame <= 4'd0;
      end else if (fill_frame != 4'd8) begin
        fill_frame <= fill_frame + 4'd1;
      end
    end
  end

  // The count passes two registers before the table, since synthesis folds the last one into the table's output.
  always_ff @(posedge clk) begin
    frame_count <= ({1'b0, fill_frame[2:0]} < frames) ? loaded_record.frame_info[fill_frame[2:0]].count : 9'd0;
    frame_index <= fill_frame[2:0];
    fill_count <= frame_count;
    fill_index <= frame_index;
  end

  chest_fit_count_reciprocal u_count_reciprocal (
    .count      (fill_count),
    .reciprocal (count_value)
  );

  always_ff @(posedge clk) begin
    if (fill_write) begin
      count_table[fill_index] <= count_value;
    end
  end

  assign count_reciprocal = count_table[count_frame];

  // PHASE LOOKAHEAD
  // Pass A of a track sums the correlation and pass B the de-rotated samples, in the order A0, A1, B0, A2, B1, and so
  // on up to B(N-1), so a slope has a whole pass to settle. The next phase's list entry is looked up while a phase runs.
  logic [STEP_W-1:0]        next_step;
  logic                     next_derotate;
  logic                     next_end;
  logic [STEP_W-1:0]        follow_step;
  logic                     follow_derotate;
  logic                     follow_end;
  logic [TRACK_INDEX_W-1:0] next_position;
  logic [BIN_W-1:0]         next_bin;
  logic [7:0]               next_used;
  logic [3:0]               next_count;
  logic                     phase_load;
  logic [3:0]               next_used_count;

  always_comb begin
    follow_end = 1'b0;
    follow_step = next_step;
    follow_derotate = 1'b1;
    if (!next_derotate && (next_step != 0)) begin
      follow_step = next_step;
      follow_derotate = 1'b1;
    end else if (STEP_W'(next_step + 1) < STEP_W'(track_count)) begin
      follow_step = next_step + 1'b1;
      follow_derotate = 1'b0;
    end else if (STEP_W'(next_step + 1) == STEP_W'(track_count)) begin
      follow_step = next_step + 1'b1;
      follow_derotate = 1'b1;
    end else begin
      follow_end = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_step <= '0;
      next_derotate <= 1'b0;
      next_end <= 1'b1;
    end else if (start) begin
      next_step <= '0;
      next_derotate <= 1'b0;
      next_end <= (fit_list_count == '0);
    end else if (phase_load) begin
      next_step <= follow_step;
      next_derotate <= follow_derotate;
      next_end <= follow_end;
    end
  end

  assign next_used_count = 4'(next_used[0]) + 4'(next_used[1]) + 4'(next_used[2]) + 4'(next_used[3])
                         + 4'(next_used[4]) + 4'(next_used[5]) + 4'(next_used[6]) + 4'(next_used[7]);

  always_ff @(posedge clk) begin
    next_position <= TRACK_INDEX_W'(next_derotate ? next_step - 1'b1 : next_step);
    next_bin <= fit_list_bin[next_position];
    next_used <= fit_list_presence[next_position] & history_mask;
    next_count <= next_used_count;
  end

  // CONTROL
  localparam int SETUP_CYCLES = 4;

  logic [2:0]  setup_count;
  logic        phase_active;
  logic        phase_derotate;
  logic [TRACK_INDEX_W-1:0] phase_position;
  logic [BIN_W-1:0]         phase_bin;
  logic [7:0]               phase_used;
  logic [3:0]               phase_count;
  logic [4:0]               phase_slot;
  logic [TAP_COUNT_W-1:0]   taps_written;
  logic                     advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      setup_count <= '0;
      fit_done <= 1'b0;
      fit_done_occasion <= '0;
      tap_count <= '0;
    end else begin
      fit_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            setup_count <= '0;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 3'd1;
          if ((setup_count == 3'(SETUP_CYCLES - 1)) && next_end) begin
            state <= FINISH;
          end else if (setup_count == 3'(SETUP_CYCLES - 1)) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!phase_active && (taps_written == track_count)) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          fit_done <= 1'b1;
          fit_done_occasion <= occasion;
          tap_count <= track_count;
        end
      endcase
    end
  end

  assign phase_load = ((state == SETUP) && (setup_count == 3'(SETUP_CYCLES - 1)) && !next_end)
                      || (advance && (phase_slot == 5'd31) && !next_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      phase_slot <= '0;
    end else if (phase_load) begin
      phase_active <= 1'b1;
      phase_slot <= '0;
    end else if (advance) begin
      phase_slot <= phase_slot + 5'd1;
      if (phase_slot == 5'd31) begin
        phase_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_load) begin
      phase_derotate <= next_derotate;
      phase_position <= next_position;
      phase_bin <= next_bin;
      phase_used <= next_used;
      phase_count <= next_count;
    end
  end

  // SLOPE HANDOVER
  logic        slope_valid;
  logic [15:0] slope_result;
  logic        slope_loaded;
  logic [15:0] phase_slope;
  logic [15:0] slope_now;
  logic        slope_ready;
  logic        slope_take;
  logic [15:0] theta;
  logic [2:0]  occasion_back;
  logic [1:0]  antenna;

  assign occasion_back = phase_slot[2:0];
  assign antenna = phase_slot[4:3];
  assign slope_ready = !phase_derotate || slope_loaded || slope_valid;
  assign slope_now = slope_loaded ? phase_slope : slope_result;
  assign slope_take = advance && phase_derotate && !slope_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_loaded <= 1'b0;
    end else if (phase_load) begin
      slope_loaded <= 1'b0;
    end else if (slope_take) begin
      slope_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slope_take) begin
      phase_slope <= slope_result;
    end
    // Every pass ends on a slot that clears the phase, so a new pass starts from 0 without a load.
    if (advance) begin
      theta <= (!phase_derotate || (occasion_back == 3'd7)) ? 16'd0 : theta + slope_now;
    end
  end

  // PROFILE READ
  logic             read_valid;
  logic             read_grant;
  logic [1:0][31:0] read_data;
  logic             issue;

  assign issue = phase_active && slope_ready;
  assign read_valid = issue && phase_used[occasion_back];
  assign advance = issue && read_grant;

  chest_profile_store u_profile_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (profile_write_valid),
    .write_slot    (profile_write_slot),
    .write_half    (profile_write_half),
    .write_address (profile_write_address),
    .write_data    (profile_write_data),
    .read_valid    (read_valid),
    .read_slot     (region_slot - occasion_back),
    .read_address  ({region_context, antenna, phase_bin[3:0]}),
    .read_upper    (phase_bin[4]),
    .read_grant    (read_grant),
    .read_data     (read_data)
  );

  // SLOT TAGS
  slot_tag_t issue_tag;
  slot_tag_t [EVENT_LATENCY:1] tag;

  always_comb begin
    issue_tag.valid = advance;
    issue_tag.derotate = phase_derotate;
    issue_tag.clear = phase_derotate ? (occasion_back == 3'd0) : (phase_slot == 5'd0);
    if (phase_derotate) begin
      issue_tag.add = phase_used[occasion_back];
    end else begin
      issue_tag.add = (occasion_back != 3'd0) && phase_used[occasion_back] && phase_used[occasion_back - 3'd1];
    end
    issue_tag.antenna_end = (occasion_back == 3'd7);
    issue_tag.phase_end = (phase_slot == 5'd31);
    issue_tag.antenna = antenna;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= {tag[EVENT_LATENCY-1:1], issue_tag};
    end
  end

  // DE-ROTATION COEFFICIENT
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imag;

  chest_fit_rotation u_rotation (
    .clk         (clk),
    .phase       (theta),
    .weight_real (weight_real),
    .weight_imag (weight_imag)
  );

  // LANES
  logic signed [1:0][36:0] sum_real;
  logic signed [1:0][36:0] sum_imag;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    chest_fit_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .valid       (tag[READ_LATENCY].valid),
      .derotate    (tag[READ_LATENCY].derotate),
      .clear       (tag[READ_LATENCY].clear),
      .add         (tag[READ_LATENCY].add),
      .sample      (read_data[lane]),
      .weight_real (weight_real),
      .weight_imag (weight_imag),
      .sum_real    (sum_real[lane]),
      .sum_imag    (sum_imag[lane])
    );
  end

  // CORRELATION AND SLOPE
  logic               correlation_capture;
  logic               correlation_pending;
  logic signed [37:0] correlation_real;
  logic signed [37:0] correlation_imag;
  logic               cordic_start;
  logic               cordic_busy;
  logic               cordic_done;
  logic [15:0]        cordic_angle;

  assign correlation_capture = tag[EVENT_LATENCY].valid && !tag[EVENT_LATENCY].derotate && tag[EVENT_LATENCY].phase_end;
  assign cordic_start = correlation_pending && !cordic_busy && !slope_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlation_pending <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      if (correlation_capture) begin
        correlation_pending <= 1'b1;
      end else if (cordic_start) begin
        correlation_pending <= 1'b0;
      end
      if (cordic_done) begin
        slope_valid <= 1'b1;
      end else if (slope_take) begin
        slope_valid <= 1'b0;
      end
    end
  end

  logic [37:0] lane_total_real;
  logic [37:0] lane_total_imag;

  chest_fit_adder #(.WIDTH(38), .SEGMENT(13)) u_correlation_real (
    .a        (38'($signed(sum_real[0]))),
    .b        (38'($signed(sum_real[1]))),
    .carry_in (1'b0),
    .sum      (lane_total_real)
  );

  chest_fit_adder #(.WIDTH(38), .SEGMENT(13)) u_correlation_imag (
    .a        (38'($signed(sum_imag[0]))),
    .b        (38'($signed(sum_imag[1]))),
    .carry_in (1'b0),
    .sum      (lane_total_imag)
  );

  always_ff @(posedge clk) begin
    if (correlation_capture) begin
      correlation_real <= $signed(lane_total_real);
      correlation_imag <= $signed(lane_total_imag);
    end
    if (cordic_done) begin
      slope_result <= cordic_angle;
    end
  end

  chest_fit_cordic u_cordic (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (cordic_start),
    .correlation_real (correlation_real),
    .correlation_imag (correlation_imag),
    .busy             (cordic_busy),
    .done             (cordic_done),
    .angle            (cordic_angle)
  );

  // GAIN SCALING
  logic        scale_prepare;
  logic        antenna_capture;
  logic        gain_valid;
  logic [2:0]  gain_frame;
  logic        gain_imag;
  logic [11:0] gain_value;

  assign scale_prepare = tag[EVENT_LATENCY].valid && tag[EVENT_LATENCY].derotate && tag[EVENT_LATENCY].clear;
  assign antenna_capture = tag[EVENT_LATENCY].valid && tag[EVENT_LATENCY].derotate && tag[EVENT_LATENCY].antenna_end;

  chest_fit_scale u_scale (
    .clk              (clk),
    .rst_n            (rst_n),
    .prepare          (scale_prepare),
    .prepare_antenna  (tag[EVENT_LATENCY].antenna),
    .used_count       (phase_count),
    .count_frame      (count_frame),
    .count_reciprocal (count_reciprocal),
    .capture          (antenna_capture),
    .capture_antenna  (tag[EVENT_LATENCY].antenna),
    .lower_real       (sum_real[0]),
    .lower_imag       (sum_imag[0]),
    .upper_real       (sum_real[1]),
    .upper_imag       (sum_imag[1]),
    .gain_valid       (gain_valid),
    .gain_frame       (gain_frame),
    .gain_imag        (gain_imag),
    .gain_value       (gain_value)
  );

  // TRACK RESULT
  // The first gain of a track is frame 0 I, written while the issue side is still in the track's pass.
  logic                     clk_result;
  logic [TRACK_INDEX_W-1:0] result_track;
  logic [7:0]               result_presence;
  logic [15:0]              result_slope;

  chest_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (gain_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (gain_valid && gain_imag) begin
      tap_write_gains[gain_frame][GAIN_W-1:0] <= gain_value;
    end
    if (gain_valid && !gain_imag) begin
      tap_write_gains[gain_frame][2*GAIN_W-1:GAIN_W] <= gain_value;
    end
    if (gain_valid && !gain_imag && (gain_frame == 3'd0)) begin
      tap_write_entry <= phase_position;
      tap_write_bin <= phase_bin;
      result_track <= fit_list_track[phase_position];
      result_presence <= fit_list_presence[phase_position];
      result_slope <= phase_slope;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
      taps_written <= '0;
    end else begin
      tap_write <= gain_valid && gain_imag && (gain_frame == 3'd7);
      if (start) begin
        taps_written <= '0;
      end else if (tap_write) begin
        taps_written <= taps_written + 1'b1;
      end
    end
  end

  // TRACK STORE
  logic         track_write_valid;
  logic [6:0]   track_write_word;
  logic [255:0] track_write_data;

  assign track_write_valid = tap_write && bundled;
  assign track_write_word = 7'(context_id * TRACKS + result_track);

  always_comb begin
    track_write_data = '0;
    track_write_data[TW_VALID] = 1'b1;
    track_write_data[TW_DELAY +: BIN_W] = tap_write_bin;
    track_write_data[TW_PRESENCE +: 8] = result_presence;
    track_write_data[TW_SLOPE +: PHASE_W] = result_slope;
    for (int frame = 0; frame < ANTENNAS; frame++) begin
      track_write_data[TW_GAINS + 2 * GAIN_W * frame +: 2 * GAIN_W] = tap_write_gains[frame];
    end
  end

  chest_track_store u_track_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write_valid   (track_write_valid),
    .write_word    (track_write_word),
    .write_data    (track_write_data),
    .clear_valid   (track_clear_valid),
    .clear_context (track_clear_context),
    .read_valid    (track_read_valid),
    .read_word     (track_read_word),
    .read_chunk    (track_read_chunk),
    .read_done     (track_read_done),
    .read_data     (track_read_data)
  );

endmodule
