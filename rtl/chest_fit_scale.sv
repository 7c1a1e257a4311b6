// Gain scaling by the mean and count reciprocals on one shared multiplier, rounded and saturated to Q1.11.
module chest_fit_scale (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               prepare,       // a de-rotation pass starts an antenna
  input  logic [1:0]         prepare_antenna,
  input  logic [3:0]         used_count,    // used occasions of the pass, taken with antenna 0
  output logic [2:0]         count_frame,
  input  logic [16:0]        count_reciprocal,

  input  logic               capture,       // both lanes end an antenna
  input  logic [1:0]         capture_antenna,
  input  logic signed [36:0] lower_real,    // lane 0, frames 0 to 3
  input  logic signed [36:0] lower_imag,
  input  logic signed [36:0] upper_real,    // lane 1, frames 4 to 7
  input  logic signed [36:0] upper_imag,

  output logic               gain_valid,
  output logic [2:0]         gain_frame,
  output logic               gain_imag,     // 0: I, 1: Q
  output logic [11:0]        gain_value
);

  // MEAN RECIPROCAL
  logic [3:0]  pass_count;
  logic [14:0] mean_reciprocal;

  always_ff @(posedge clk) begin
    if (prepare && (prepare_antenna == 2'd0)) begin
      pass_count <= used_count;
    end
  end

  always_comb begin
    case (pass_count)
      4'd1: mean_reciprocal = 15'd16384;
      4'd2: mean_reciprocal = 15'd8192;
      4'd3: mean_reciprocal = 15'd5461;
      4'd4: mean_reciprocal = 15'd4096;
      4'd5: mean_reciprocal = 15'd3277;
      4'd6: mean_reciprocal = 15'd2731;
      4'd7: mean_reciprocal = 15'd2341;
      4'd8: mean_reciprocal = 15'd2048;
      default: mean_reciprocal = 15'd0;
    endcase
  end

  // GAIN SEQUENCE
  // An antenna end gives four products on the multiplier: lane 0 I and Q, then lane 1 I and Q.
  logic [1:0]         gain_step;
  logic               gain_busy;
  logic [1:0]         sequence_antenna;
  logic signed [24:0] hold_lower_imag;
  logic signed [24:0] hold_upper_real;
  logic signed [24:0] hold_upper_imag;

  function automatic logic signed [24:0] reduce(input logic signed [36:0] sum);
    logic signed [28:0] dropped;
    dropped = sum[36:8];
    if (dropped > 29'sd16777215) begin
      return 25'sd16777215;
    end else if (dropped < -29'sd16777216) begin
      return {1'b1, 24'd0};
    end else begin
      return dropped[24:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_step <= '0;
    end else if (capture) begin
      gain_step <= 2'd1;
    end else if (gain_step != 2'd0) begin
      gain_step <= gain_step + 2'd1;
    end
  end

  assign gain_busy = capture || (gain_step != 2'd0);

  always_ff @(posedge clk) begin
    if (capture) begin
      sequence_antenna <= capture_antenna;
      hold_lower_imag <= reduce(lower_imag);
      hold_upper_real <= reduce(upper_real);
      hold_upper_imag <= reduce(upper_imag);
    end
  end

  // RECIPROCAL SEQUENCE
  // The combined reciprocals of an antenna's two frames are formed while its lanes still accumulate. A request
  // always follows the previous antenna's end, so its products never overwrite a reciprocal still to be read.
  logic       reciprocal_pending;
  logic       reciprocal_upper;
  logic [1:0] reciprocal_antenna;
  logic       reciprocal_issue;

  assign reciprocal_issue = reciprocal_pending && !gain_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reciprocal_pending <= 1'b0;
      reciprocal_upper <= 1'b0;
    end else if (prepare) begin
      reciprocal_pending <= 1'b1;
      reciprocal_upper <= 1'b0;
    end else if (reciprocal_issue) begin
      reciprocal_upper <= 1'b1;
      if (reciprocal_upper) begin
        reciprocal_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      reciprocal_antenna <= prepare_antenna;
    end
  end

  assign count_frame = {reciprocal_upper, reciprocal_antenna};

  // OPERANDS
  logic               operand_valid;
  logic               operand_gain;
  logic [2:0]         operand_frame;
  logic               operand_imag;
  logic signed [24:0] operand_a;
  logic signed [23:0] operand_b;
  logic [22:0]        lower_reciprocal;
  logic [22:0]        upper_reciprocal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= gain_busy || reciprocal_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_busy) begin
      operand_gain <= 1'b1;
      operand_imag <= gain_step[0];
      if (capture) begin
        operand_frame <= {1'b0, capture_antenna};
        operand_a <= reduce(lower_real);
        operand_b <= 24'(lower_reciprocal);
      end else begin
        operand_frame <= {gain_step[1], sequence_antenna};
        case (gain_step)
          2'd1: operand_a <= hold_lower_imag;
          2'd2: operand_a <= hold_upper_real;
          default: operand_a <= hold_upper_imag;
        endcase
        operand_b <= gain_step[1] ? 24'(upper_reciprocal) : 24'(lower_reciprocal);
      end
    end else if (reciprocal_issue) begin
      operand_gain <= 1'b0;
      operand_imag <= 1'b0;
      operand_frame <= count_frame;
      operand_a <= 25'(count_reciprocal);
      operand_b <= 24'(mean_reciprocal);
    end
  end

  // PARTIAL PRODUCTS
  // The first operand is split at bits 9 and 18 and the second, never negative, every 4 bits. Partial product
  // 6 j + k carries weight 2^(9 j + 4 k) and is at most 14 bits wide.
  logic               partial_valid;
  logic               partial_gain;
  logic [2:0]         partial_frame;
  logic               partial_imag;
  logic [17:0][13:0]  partial;
  logic [2:0][9:0]    part_a;
  logic [5:0][4:0]    part_b;

  assign part_a[0] = {1'b0, operand_a[8:0]};
  assign part_a[1] = {1'b0, operand_a[17:9]};
  assign part_a[2] = 10'($signed(operand_a[24:18]));

  for (genvar k = 0; k < 6; k++) begin : g_part_b
    assign part_b[k] = {1'b0, operand_b[4 * k +: 4]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_gain <= operand_gain;
    partial_frame <= operand_frame;
    partial_imag <= operand_imag;
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 6; k++) begin
        partial[6 * j + k] <= $signed(part_a[j]) * $signed(part_b[k]);
      end
    end
  end

  // CARRY SAVE
  logic               save_valid;
  logic               save_gain;
  logic [2:0]         save_frame;
  logic               save_imag;
  logic [18:0][48:0]  save_operand;
  logic [48:0]        save_sum_next;
  logic [48:0]        save_carry_next;
  logic [48:0]        save_sum;
  logic [48:0]        save_carry;

  for (genvar j = 0; j < 3; j++) begin : g_part_a
    for (genvar k = 0; k < 6; k++) begin : g_operand
      assign save_operand[6 * j + k] = 49'($signed(partial[6 * j + k])) << (9 * j + 4 * k);
    end
  end

  assign save_operand[18] = partial_gain ? 49'd8388608 : 49'd128;

  chest_fit_compress #(.WIDTH(49), .COUNT(19)) u_compress (
    .operand (save_operand),
    .sum     (save_sum_next),
    .carry   (save_carry_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    save_gain <= partial_gain;
    save_frame <= partial_frame;
    save_imag <= partial_imag;
    save_sum <= save_sum_next;
    save_carry <= save_carry_next;
  end

  // PRODUCT
  logic               product_valid;
  logic               product_imag;
  logic [2:0]         product_frame;
  logic [48:0]        product_next;
  logic signed [48:0] product;

  chest_fit_adder #(.WIDTH(49), .SEGMENT(17)) u_adder (
    .a        (save_sum),
    .b        (save_carry),
    .carry_in (1'b0),
    .sum      (product_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= save_valid && save_gain;
    end
  end

  always_ff @(posedge clk) begin
    product_frame <= save_frame;
    product_imag <= save_imag;
    product <= $signed(product_next);
  end

  // COMBINED RECIPROCALS
  // They are taken from the adder in parallel with the product register, which keeps their latency from the
  // request at four cycles, as the reciprocal sequence expects.
  always_ff @(posedge clk) begin
    if (save_valid && !save_gain && !save_frame[2]) begin
      lower_reciprocal <= product_next[30:8];
    end
    if (save_valid && !save_gain && save_frame[2]) begin
      upper_reciprocal <= product_next[30:8];
    end
  end

  // SATURATION
  logic signed [24:0] rounded;

  assign rounded = product[48:24];
  assign gain_valid = product_valid;
  assign gain_frame = product_frame;
  assign gain_imag = product_imag;

  always_comb begin
    if (rounded > 25'sd2047) begin
      gain_value = 12'h7FF;
    end else if (rounded < -25'sd2048) begin
      gain_value = 12'h800;
    end else begin
      gain_value = rounded[11:0];
    end
  end

endmodule
