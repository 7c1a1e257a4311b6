// Shared 256-point transform, radix-2^2 single-path delay feedback, one sample per cycle.
module chest_fft
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Inverse feed from the intake
  input  logic        inv_valid,
  output logic        inv_ready,
  input  logic [31:0] inv_data,
  input  logic        inv_frame_end,
  input  frame_tag_t  inv_tag,

  // Forward feed from reconstruction
  input  logic        fwd_valid,
  output logic        fwd_ready,
  input  logic [31:0] fwd_data,
  input  logic        fwd_frame_end,
  input  frame_tag_t  fwd_tag,

  // Output in bit-reversed order
  output logic        out_valid,
  output logic [7:0]  out_index,
  output logic [31:0] out_data,
  output frame_tag_t  out_tag,
  input  logic        out_hold
);

  // Advances from a sample's pop to its arrival at the input of butterfly stage 1..8, or at the output
  // stage for 9. Each stage adds its delay and its register, each twiddle multiplier three.
  function automatic int input_offset(int stage);
    int offset;
    offset = 1;
    for (int s = 1; s < stage; s++) begin
      offset = offset + (256 >> s) + 1;
      if (s % 2 == 0 && s < 8) begin
        offset = offset + 3;
      end
    end
    return offset;
  endfunction

  // FEEDS
  logic        advance;
  logic        take_inverse;
  logic        take_forward;
  logic        inverse_pop;
  logic        forward_pop;
  logic        inverse_available_next;
  logic        forward_available_next;
  logic [31:0] inverse_head;
  logic [31:0] forward_head;
  logic [3:0]  frame_forward;

  chest_fft_feed u_inverse_feed (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (inv_valid),
    .in_ready       (inv_ready),
    .in_data        (inv_data),
    .pop            (inverse_pop),
    .head_data      (inverse_head),
    .available_next (inverse_available_next)
  );

  chest_fft_feed u_forward_feed (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (fwd_valid),
    .in_ready       (fwd_ready),
    .in_data        (fwd_data),
    .pop            (forward_pop),
    .head_data      (forward_head),
    .available_next (forward_available_next)
  );

  // CONTROL
  chest_fft_control #(
    .OUTPUT_OFFSET (input_offset(9) + 1)
  ) u_control (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .inverse_available_next (inverse_available_next),
    .forward_available_next (forward_available_next),
    .inverse_tag_write      (inv_valid && inv_ready && inv_frame_end),
    .forward_tag_write      (fwd_valid && fwd_ready && fwd_frame_end),
    .inverse_tag            (inv_tag),
    .forward_tag            (fwd_tag),
    .out_hold               (out_hold),
    .advance                (advance),
    .take_inverse           (take_inverse),
    .take_forward           (take_forward),
    .inverse_pop            (inverse_pop),
    .forward_pop            (forward_pop),
    .frame_forward          (frame_forward),
    .out_valid              (out_valid),
    .out_index              (out_index),
    .out_tag                (out_tag)
  );

  // CLOCK GATES
  // One gate per register group, all on the stall enable. Registers that need a reset or count
  // advances stay on clk with the enable.
  localparam int GATES = 13;             // input, 8 stages, 3 multipliers, output

  logic [GATES-1:0] clk_gated;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    chest_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (test_enable),
      .clk_gated   (clk_gated[g])
    );
  end

  // INPUT REGISTER
  logic signed [19:0] stage_re [9];      // index 0 is the input register, s the output of stage s
  logic signed [19:0] stage_im [9];

  chest_fft_input u_input (
    .clk_gated    (clk_gated[0]),
    .take_inverse (take_inverse),
    .take_forward (take_forward),
    .inverse_data (inverse_head),
    .forward_data (forward_head),
    .x_re         (stage_re[0]),
    .x_im         (stage_im[0])
  );

  // BUTTERFLY STAGES AND TWIDDLE MULTIPLIERS
  logic signed [19:0] rotated_re [3];
  logic signed [19:0] rotated_im [3];

  for (genvar s = 1; s <= 8; s++) begin : g_stage
    localparam int DELAY = 256 >> s;

    logic signed [19:0] x_re;
    logic signed [19:0] x_im;
    logic signed [19:0] store_re;
    logic signed [19:0] store_im;
    logic signed [19:0] feedback_re;
    logic signed [19:0] feedback_im;

    if (s == 3 || s == 5 || s == 7) begin : g_after_multiplier
      assign x_re = rotated_re[(s - 3) / 2];
      assign x_im = rotated_im[(s - 3) / 2];
    end else begin : g_after_stage
      assign x_re = stage_re[s - 1];
      assign x_im = stage_im[s - 1];
    end

    chest_fft_butterfly #(
      .DELAY  (DELAY),
      .ROTATE (s % 2 == 0),
      .OFFSET (input_offset(s))
    ) u_butterfly (
      .clk           (clk),
      .rst_n         (rst_n),
      .clk_gated     (clk_gated[s]),
      .advance       (advance),
      .frame_forward (frame_forward),
      .x_re          (x_re),
      .x_im          (x_im),
      .feedback_re   (feedback_re),
      .feedback_im   (feedback_im),
      .store_re      (store_re),
      .store_im      (store_im),
      .y_re          (stage_re[s]),
      .y_im          (stage_im[s])
    );

    if (DELAY >= 64) begin : g_macro
      chest_fft_ram_delay #(
        .DELAY (DELAY)
      ) u_delay (
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_gated   (clk_gated[s]),
        .advance     (advance),
        .store_re    (store_re),
        .store_im    (store_im),
        .feedback_re (feedback_re),
        .feedback_im (feedback_im)
      );
    end else begin : g_flops
      chest_fft_delay #(
        .DELAY (DELAY)
      ) u_delay (
        .clk_gated   (clk_gated[s]),
        .store_re    (store_re),
        .store_im    (store_im),
        .feedback_re (feedback_re),
        .feedback_im (feedback_im)
      );
    end

    if (s == 2 || s == 4) begin : g_multiplier
      chest_fft_multiplier #(
        .PAIR   (s / 2 - 1),
        .OFFSET (input_offset(s + 1) - 3)
      ) u_multiplier (
        .clk       (clk),
        .rst_n     (rst_n),
        .clk_gated (clk_gated[8 + s / 2]),
        .advance   (advance),
        .x_re      (stage_re[s]),
        .x_im      (stage_im[s]),
        .y_re      (rotated_re[s / 2 - 1]),
        .y_im      (rotated_im[s / 2 - 1])
      );
    end

    if (s == 6) begin : g_constant_multiplier
      chest_fft_constant_multiplier #(
        .OFFSET (input_offset(s + 1) - 3)
      ) u_multiplier (
        .clk       (clk),
        .rst_n     (rst_n),
        .clk_gated (clk_gated[11]),
        .advance   (advance),
        .x_re      (stage_re[s]),
        .x_im      (stage_im[s]),
        .y_re      (rotated_re[2]),
        .y_im      (rotated_im[2])
      );
    end
  end

  // OUTPUT STAGE
  chest_fft_output #(
    .OFFSET (input_offset(9))
  ) u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_gated     (clk_gated[12]),
    .advance       (advance),
    .frame_forward (frame_forward),
    .x_re          (stage_re[8]),
    .x_im          (stage_im[8]),
    .out_data      (out_data)
  );

endmodule
