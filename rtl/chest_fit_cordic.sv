// Angle of the lag-one correlation by CORDIC vectoring, one iteration a cycle; full turn = 2^16.
module chest_fit_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [37:0] correlation_real,  // held from start until done
  input  logic signed [37:0] correlation_imag,
  output logic               busy,
  output logic               done,
  output logic [15:0]        angle
);

  localparam int ITERATIONS = 14;

  typedef enum logic [1:0] {IDLE, SHIFT, PREPARE, ROTATE} state_t;

  state_t state;
  logic [3:0] iteration;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SHIFT;
          end
        end
        SHIFT: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state <= ROTATE;
          iteration <= '0;
        end
        default: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'(ITERATIONS - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // NORMALIZATION
  // The correlation is shifted right until it fits 19 signed bits, so weak paths keep their full resolution.
  logic [37:0]        magnitude;
  logic [4:0]         shift_next;
  logic [4:0]         shift;

  assign magnitude = (correlation_real ^ {38{correlation_real[37]}}) | (correlation_imag ^ {38{correlation_imag[37]}});

  always_comb begin
    shift_next = 5'd0;
    for (int bit_index = 18; bit_index < 38; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift_next = 5'(bit_index - 17);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && (state == IDLE)) begin
      shift <= shift_next;
    end
  end

  logic signed [37:0] shifted_real;
  logic signed [37:0] shifted_imag;
  logic signed [18:0] normal_real;
  logic signed [18:0] normal_imag;

  assign shifted_real = correlation_real >>> shift;
  assign shifted_imag = correlation_imag >>> shift;

  always_ff @(posedge clk) begin
    if (state == SHIFT) begin
      normal_real <= shifted_real[18:0];
      normal_imag <= shifted_imag[18:0];
    end
  end

  // VECTORING
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic [15:0]        z;
  logic               zero;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic [15:0]        step_angle;

  always_comb begin
    case (iteration)
      4'd0: step_angle = 16'd8192;
      4'd1: step_angle = 16'd4836;
      4'd2: step_angle = 16'd2555;
      4'd3: step_angle = 16'd1297;
      4'd4: step_angle = 16'd651;
      4'd5: step_angle = 16'd326;
      4'd6: step_angle = 16'd163;
      4'd7: step_angle = 16'd81;
      4'd8: step_angle = 16'd41;
      4'd9: step_angle = 16'd20;
      4'd10: step_angle = 16'd10;
      4'd11: step_angle = 16'd5;
      4'd12: step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Both directions are added, and the sign of y only picks the results, so it drives no adder input.
  logic [20:0] x_plus;
  logic [20:0] x_minus;
  logic [20:0] y_plus;
  logic [20:0] y_minus;

  chest_fit_adder #(.WIDTH(21), .SEGMENT(11)) u_x_plus (
    .a        (x),
    .b        (y_shifted),
    .carry_in (1'b0),
    .sum      (x_plus)
  );

  chest_fit_adder #(.WIDTH(21), .SEGMENT(11)) u_x_minus (
    .a        (x),
    .b        (~y_shifted),
    .carry_in (1'b1),
    .sum      (x_minus)
  );

  chest_fit_adder #(.WIDTH(21), .SEGMENT(11)) u_y_plus (
    .a        (y),
    .b        (x_shifted),
    .carry_in (1'b0),
    .sum      (y_plus)
  );

  chest_fit_adder #(.WIDTH(21), .SEGMENT(11)) u_y_minus (
    .a        (y),
    .b        (~x_shifted),
    .carry_in (1'b1),
    .sum      (y_minus)
  );

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      zero <= (normal_real == 19'sd0) && (normal_imag == 19'sd0);
      if (normal_real < 0) begin
        x <= -21'(normal_real);
        y <= -21'(normal_imag);
        z <= 16'h8000;
      end else begin
        x <= 21'(normal_real);
        y <= 21'(normal_imag);
        z <= 16'h0000;
      end
    end else if (state == ROTATE) begin
      if (y >= 0) begin
        x <= $signed(x_plus);
        y <= $signed(y_minus);
        z <= z + step_angle;
      end else begin
        x <= $signed(x_minus);
        y <= $signed(y_plus);
        z <= z - step_angle;
      end
    end
  end

  assign angle = zero ? 16'd0 : z;

endmodule
