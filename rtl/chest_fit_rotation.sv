// De-rotation weight: unit phasor of a phase by octant table look-up.
module chest_fit_rotation (
  input  logic               clk,
  input  logic [15:0]        phase,
  output logic signed [15:0] weight_real,
  output logic signed [15:0] weight_imag
);

  // PHASE DELAY
  // The weight meets the profile sample five cycles after the read is issued, and the look-up takes three.
  logic [15:0] delayed_phase;
  logic [15:0] aligned_phase;

  always_ff @(posedge clk) begin
    delayed_phase <= phase;
    aligned_phase <= delayed_phase;
  end

  // OCTANT FOLD
  logic [9:0]  step;
  logic [1:0]  fold_quadrant;
  logic        fold_swap;
  logic [7:0]  fold_index;

  assign step = aligned_phase[15:6] + 10'(aligned_phase[5]);

  always_ff @(posedge clk) begin
    fold_quadrant <= step[9:8];
    fold_swap <= step[7:0] > 8'd128;
    fold_index <= (step[7:0] > 8'd128) ? 8'd0 - step[7:0] : step[7:0];
  end

  // TABLE
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [14:0] lookup_cosine;
  logic [14:0] lookup_sine;
  logic [1:0]  lookup_quadrant;
  logic        lookup_swap;

  chest_fit_sine_table u_table (
    .index  (fold_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    lookup_cosine <= table_cosine;
    lookup_sine <= table_sine;
    lookup_quadrant <= fold_quadrant;
    lookup_swap <= fold_swap;
  end

  // QUADRANT
  logic signed [15:0] octant_cosine;
  logic signed [15:0] octant_sine;

  assign octant_cosine = 16'(lookup_swap ? lookup_sine : lookup_cosine);
  assign octant_sine = 16'(lookup_swap ? lookup_cosine : lookup_sine);

  always_ff @(posedge clk) begin
    case (lookup_quadrant)
      2'd0: begin
        weight_real <= octant_cosine;
        weight_imag <= octant_sine;
      end
      2'd1: begin
        weight_real <= -octant_sine;
        weight_imag <= octant_cosine;
      end
      2'd2: begin
        weight_real <= -octant_cosine;
        weight_imag <= -octant_sine;
      end
      default: begin
        weight_real <= octant_sine;
        weight_imag <= -octant_cosine;
      end
    endcase
  end

endmodule
