// End-of-occasion processing: snapshot, local maxima, sorting, the threshold test and sidelobe rejection.
module chest_detect_finish
  import chest_pkg::*;
#(
  parameter int SUM_W = 35,
  parameter int NOISE_SUM_W = 42,
  parameter int NOISE_COUNT_W = 11,
  parameter int LIMIT_W = 36
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          load,
  input  logic [WINDOW-1:0][SUM_W-1:0]  load_window,
  input  logic [NOISE_SUM_W-1:0]        load_noise_sum,
  input  logic [NOISE_COUNT_W-1:0]      load_noise_count,
  input  logic [7:0]                    load_threshold,
  input  logic [COUNT_W-1:0]            load_count,
  input  logic [1:0]                    load_occasion,

  output logic                          result_valid,
  output logic [1:0]                    result_occasion,
  output logic [TRACKS-1:0]             result_pass,
  output logic [TRACKS-1:0][BIN_W-1:0]  result_bin,
  input  logic                          result_take
);

  // The limit is ready at step 28, when bin 0 reaches the candidate test. The
  // last candidate settles in the sorter four steps after the last window read,
  // and the sidelobe walk starts then. The step count stops one step later.
  localparam int SCAN_START = 26;
  localparam int SCAN_END = SCAN_START + WINDOW;
  localparam int WALK_START = SCAN_END + 4;

  // SNAPSHOT
  // A load that finds the snapshot full is dropped. The admission rules keep
  // at most one result waiting here, so this does not occur in operation.
  // The window part loads one cycle after the rest, from a registered select
  // that fans out to every bit; the window sums hold for that cycle. It then
  // shifts towards bin 0 as it is read.
  logic                     full;
  logic                     accept;
  logic                     accept_window;
  logic                     read_valid;
  logic                     snapshot_clock;
  logic                     noise_clock;
  logic [WINDOW-1:0][SUM_W-1:0] window;
  logic [NOISE_SUM_W-1:0]   noise_sum;
  logic [NOISE_COUNT_W-1:0] noise_count;
  logic [7:0]               threshold;
  logic [COUNT_W-1:0]       count;
  logic [1:0]               occasion;

  assign accept = load && !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_window <= 1'b0;
    end else begin
      accept_window <= accept;
    end
  end

  chest_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (accept_window || read_valid),
    .test_enable (test_enable),
    .clk_gated   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (accept_window) begin
      window <= load_window;
    end else begin
      window <= {SUM_W'(0), window[WINDOW-1:1]};
    end
  end

  chest_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_gated   (noise_clock)
  );

  always_ff @(posedge noise_clock) begin
    noise_sum <= load_noise_sum;
    noise_count <= load_noise_count;
    threshold <= load_threshold;
    count <= load_count;
    occasion <= load_occasion;
  end

  // SEQUENCE
  logic       running;
  logic [5:0] step;
  logic       run_start;
  logic       run_end;

  assign run_start = full && !running && !result_valid;
  assign read_valid = running && (step >= 6'(SCAN_START)) && (step < 6'(SCAN_END));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      running <= 1'b0;
      step <= '0;
    end else begin
      if (accept) begin
        full <= 1'b1;
      end else if (run_end) begin
        full <= 1'b0;
      end
      if (run_start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        running <= !run_end;
        if (step != 6'(WALK_START + 1)) begin
          step <= step + 6'd1;
        end
      end
    end
  end

  // POWER LIMIT
  logic [LIMIT_W-1:0] limit;

  chest_detect_limit #(
    .NOISE_SUM_W   (NOISE_SUM_W),
    .NOISE_COUNT_W (NOISE_COUNT_W),
    .LIMIT_W       (LIMIT_W)
  ) u_limit (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (run_start),
    .noise_sum   (noise_sum),
    .noise_count (noise_count),
    .threshold   (threshold),
    .limit       (limit)
  );

  // CANDIDATES
  // One window bin is read a cycle. A bin rises when it is above its lower
  // neighbour, and is a local maximum when the next bin does not rise above it.
  // The taps above the limit are a prefix of the sorted candidates, so the
  // threshold test is applied before sorting.
  logic                 first_valid;
  logic                 second_valid;
  logic                 candidate_valid;
  logic                 second_rising;
  logic                 greater;
  logic                 peak;
  logic                 above_limit;
  logic [SUM_W-1:0]     first_power;
  logic [SUM_W-1:0]     second_power;
  logic [SUM_W-1:0]     candidate_power;
  logic [BIN_W-1:0]     read_bin;
  logic [BIN_W-1:0]     first_bin;
  logic [BIN_W-1:0]     second_bin;
  logic [BIN_W-1:0]     candidate_bin;

  assign read_bin = BIN_W'(step - 6'(SCAN_START));
  assign greater = first_power > second_power;
  assign above_limit = LIMIT_W'(second_power) > limit;
  assign peak = second_valid && second_rising && ((second_bin == BIN_W'(WINDOW - 1)) || !greater);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      first_valid <= read_valid;
      second_valid <= first_valid;
      candidate_valid <= peak && above_limit;
    end
  end

  logic scan_clock;

  chest_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (test_enable),
    .clk_gated   (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    first_power <= window[0];
    first_bin <= read_bin;
    second_power <= first_power;
    second_bin <= first_bin;
    second_rising <= (first_bin == '0) || greater;
    candidate_power <= second_power;
    candidate_bin <= second_bin;
  end

  // SORTER
  logic                 pop;
  logic                 head_valid;
  logic [SUM_W-1:0]     head_power;
  logic [BIN_W-1:0]     head_bin;

  chest_detect_sort #(
    .SUM_W (SUM_W),
    .DEPTH (TRACKS)
  ) u_sort (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .clear        (run_start),
    .insert       (candidate_valid),
    .insert_power (candidate_power),
    .insert_bin   (candidate_bin),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_power   (head_power),
    .head_bin     (head_bin)
  );

  // SIDELOBE REJECTION
  logic walk_start;

  assign walk_start = running && (step == 6'(WALK_START));

  chest_detect_sidelobe #(
    .SUM_W (SUM_W)
  ) u_sidelobe (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (walk_start),
    .count       (count),
    .done        (run_end),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_power  (head_power),
    .head_bin    (head_bin),
    .kept_valid  (result_pass),
    .kept_bin    (result_bin)
  );

  // RESULT
  // The kept list holds the result until it is taken, since the next run waits for that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_occasion <= '0;
    end else if (run_end) begin
      result_valid <= 1'b1;
      result_occasion <= occasion;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

endmodule
